"""Hand-off views of one level"""

import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="the level's build folder")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the level's whole sign-off run")
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--constraints", type=pathlib.Path, default=pathlib.Path("constraints"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    level = args.level

    # List every view and where it comes from
    views = {
        f"{level}.odb": args.database,
        f"{level}.def": args.build / "final" / f"{level}.def",
        f"{level}.gds": args.build / "final" / f"{level}.gds",
        f"{level}.v": args.build / "final" / f"{level}.v",
        f"{level}.lef": args.build / "abstract" / f"{level}.lef",
    }
    for corner in ("ss", "tt", "ff"):
        views[f"{level}_{corner}.lib"] = args.build / "abstract" / f"{level}_{corner}.lib"
        views[f"{level}_{corner.upper()}.spef"] = args.signoff / "parasitics" / f"{corner.upper()}.spef"
    for mode in ("func", "shift"):
        views[f"{level}_{mode}.sdc"] = args.constraints / f"{level}_{mode}.sdc"
    views["signoff_report.json"] = args.signoff / "report.json"

    # Refuse a hand-off with any view missing or empty
    missing = [str(path) for path in views.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print("handoff: FAIL, missing or empty: " + ", ".join(missing), flush=True)
        sys.exit(1)

    # Refuse a hand-off from a run that did not sign the level off
    report = json.loads(views["signoff_report.json"].read_text())
    if report.get("verdict") != "PASS" or report.get("name") != level:
        print(f"handoff: FAIL, {views['signoff_report.json']} is {report.get('name')} {report.get('verdict')}, not {level} PASS",
              flush=True)
        sys.exit(1)

    # Copy the views and write their manifest
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    lines = [f"# {args.revision} revision, {level}: view, sha256, source"]
    for name, path in views.items():
        shutil.copyfile(path, args.out / name)
        lines.append(f"{name} {digest(args.out / name)} {path}")
        print(f"handoff: {args.revision} {level}: {name}", flush=True)
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {args.revision} {level}: {len(views)} views in {args.out}", flush=True)


if __name__ == "__main__":
    main()
