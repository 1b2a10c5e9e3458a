"""Read-back of a level's hand-off constraints"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

RESULT = re.compile(r"^readback: result (\S+) (\S+) (\S+) setup (-?[0-9.]+) ps hold (-?[0-9.]+) ps, (\d+) endpoints$")
WARNING = re.compile(r"^(Warning|\[WARNING)")


def check_log(lines):
    """Verdict of one session's log: the result, or the reasons it failed"""
    problems = [line for line in lines if line.startswith("readback: FAIL") or line.startswith("Error")]

    # Any warning after the libraries counts, a name that matches nothing first among them
    try:
        start = lines.index("readback: libraries read")
    except ValueError:
        return None, problems + ["the libraries were never read"]
    problems += [line for line in lines[start:] if WARNING.match(line) or "not found" in line]

    results = [RESULT.match(line) for line in lines]
    results = [match for match in results if match]
    if len(results) != 1:
        problems.append(f"{len(results)} result lines instead of 1")
        return None, problems
    return results[0], problems


def run(args, mode, corner, sdc):
    """One plain timing session: a mode at a corner"""
    views = args.views
    log = args.work / f"{mode}_{corner}.log"
    env = {
        "DESIGN": args.level,
        "MODE": mode,
        "CORNER": corner,
        "SDC": str(sdc),
        "NETLIST": str(views / f"{args.level}.v"),
        "SPEF": str(views / f"{args.level}_{corner}.spef"),
        "LIBS": args.libs_ss if corner == "SS" else args.libs_ff,
    }
    start = time.time()
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(args.script)]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return mode, corner, None, [f"{command[0]}: {error}"], time.time() - start, log
    lines = log.read_text(errors="replace").splitlines()
    result, problems = check_log(lines)
    if code != 0:
        problems.insert(0, f"exit code {code}")
    return mode, corner, result, problems, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True,
                        help="folder with LEVEL.v, LEVEL_SS.spef, LEVEL_FF.spef and LEVEL_MODE.sdc")
    parser.add_argument("--label", default="", help="revision or run, for the printout")
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read this file for the mode instead of the hand-off's")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent / "handoff_readback.tcl")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    label = f"{args.label} {args.level}".strip()
    args.work.mkdir(parents=True, exist_ok=True)

    # Pick each mode's constraints
    chosen = {mode: args.views / f"{args.level}_{mode}.sdc" for mode in args.modes}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in chosen or not path:
            print(f"readback: FAIL, --sdc {item} names no mode of {' '.join(args.modes)}", flush=True)
            sys.exit(1)
        chosen[mode] = pathlib.Path(path)

    # Time every mode at SS and FF, side by side
    runs = [(mode, corner) for mode in args.modes for corner in ("SS", "FF")]
    print(f"readback: {label}, {len(runs)} sessions in {args.work}", flush=True)
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run, args, mode, corner, chosen[mode]) for mode, corner in runs]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, result, problems, seconds, log = future.result()
            outcomes[mode, corner] = (result, problems)
            if problems:
                print(f"readback: {label} {mode} {corner}: FAIL after {seconds:.0f} s, log {log}", flush=True)
                for problem in problems[:10]:
                    print(f"    {problem}", flush=True)
            else:
                print(f"readback: {label} {mode} {corner}: setup {float(result[4]):+.2f} ps, "
                      f"hold {float(result[5]):+.2f} ps ({seconds:.0f} s)", flush=True)

    # Tabulate the worst slacks
    print(f"\n{'mode':6} {'corner':6} {'setup (ps)':>11} {'hold (ps)':>10} {'endpoints':>10}")
    failed = 0
    for mode, corner in runs:
        result, problems = outcomes[mode, corner]
        if problems or result is None:
            failed += 1
            print(f"{mode:6} {corner:6} {'FAIL':>11} {'FAIL':>10}")
        else:
            print(f"{mode:6} {corner:6} {float(result[4]):>+11.2f} {float(result[5]):>+10.2f} {result[6]:>10}")
    if failed:
        print(f"readback: {label}: FAIL, {failed} of {len(runs)} sessions failed", flush=True)
        sys.exit(1)
    print(f"readback: {label}: PASS, {len(runs)} sessions", flush=True)


if __name__ == "__main__":
    main()
