#!/usr/bin/env python3
# Equivalence of a level's netlist to its RTL

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
UNKNOWN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
}


class CheckError(Exception):
    pass


def say(text):
    print(f"eqcheck: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_logged(command, log, cwd, env=None, timeout=None, echo=False):
    say(f"run {shlex.join(str(word) for word in command)} (log {log})")
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                stream.write(line)
                if echo:
                    print(f"  | {line.rstrip()}", flush=True)
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckError(f"{command[0]} passed its time limit of {timeout} s")


def level_settings(level):
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "tools/eqcheck/settings.mk",
               f"LEVEL={level}", "eqcheck-settings"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not give the settings of {level}:\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(\w+)=(.*)", line)
        if not match:
            raise CheckError(f"unparsed settings line: {line}")
        settings[match.group(1)] = " ".join(shlex.split(match.group(2))).split()
    for key in ("SYNTH_FILES", "SYNTH_LIBS", "CELL_LIBS", "FLOW_NETLIST", "FINAL_NETLIST"):
        if not settings.get(key):
            raise CheckError(f"make gave no {key} for {level}")
    return settings


def real_path(path):
    resolved = Path(path).resolve()
    if not resolved.is_file():
        raise CheckError(f"missing file: {path}")
    return resolved


# Netlist ports, instances and scan outputs

def module_header(text, top):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise CheckError(f"no module {top} in the netlist")
    return match


def drop_output(text, top, port):
    header = module_header(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise CheckError(f"the netlist's {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
    if count != 1:
        raise CheckError(f"no output declaration of {port} in the netlist")
    return text


def has_input(text, port):
    return re.search(rf"^\s*input(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", text, re.M) is not None


def count_instances(text, cell):
    return len(re.findall(rf"^\s*{re.escape(cell)}\s+(\\\S+|\w+)\s*\(", text, re.M))


def drop_unconnected(text):
    return re.subn(r"^[ \t]*(?!module\b)\w+[ \t]+(\\\S+|[\w$]+)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)


def boxes_compared(report):
    for assumption in report.get("assumes", []):
        match = re.search(r"boxes, compared at their pins alone: (\d+)", assumption)
        if match:
            return int(match.group(1))
    return 0


def netlist_copy(text, top, ports, macros):
    for port in ports:
        if not has_input(text, port):
            raise CheckError(f"the netlist has no input {port}")
    macro_count = sum(count_instances(text, macro) for macro in macros)
    text, unconnected = drop_unconnected(text)
    return drop_output(text, top, SCAN_OUTPUT), macro_count, unconnected


def prove(name, work, job, macro_count, threads, budget, lines, times):
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    step = time.monotonic()
    say(f"{name}: proof with {threads} threads, budget {budget} s")
    code = run_logged(["eqcheck", "--config", "job.yaml"], work / "run.log", work,
                      timeout=budget + 300, echo=True)
    times[name] = time.monotonic() - step
    report_path = work / "report.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    lines += [
        f"{name} exit: {code} ({EXIT_MEANING.get(code, 'unknown')})",
        f"{name} verdict: {report.get('verdict', 'none')}",
        f"{name} claim: {report.get('claim', 'none')}",
    ]
    if code != 0:
        raise CheckError(f"the {name} proof ended with exit {code}: {EXIT_MEANING.get(code, 'unknown')}")
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        raise CheckError(f"the {name} proof gave exit 0 but no EQUIVALENT verdict")

    # Check that every macro was compared at its pins
    boxes = boxes_compared(report)
    if boxes != macro_count:
        raise CheckError(f"{name}: {boxes} boxes compared at their pins, against {macro_count} macro instances")
    counted = report.get("counted", {})
    lines += [
        f"{name} outputs compared: {counted.get('outputs_compared')}",
        f"{name} box pins compared: {counted.get('box_pins_compared')}",
        f"{name} boxes compared: {boxes}",
    ]
    say(f"{name}: EQUIVALENT ({times[name]:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Prove a level's netlist equal to its RTL.")
    parser.add_argument("level", choices=["ebe_lane", "ebe_top"])
    parser.add_argument("--netlist", help="netlist to prove, from the repository root (default: build/LEVEL/final/LEVEL.v)")
    parser.add_argument("--out", help="work folder below build/eqcheck (default: build/eqcheck/LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall time of the proof in seconds")
    args = parser.parse_args()

    start = time.monotonic()
    times = {}
    lines = []
    verdict = "FAIL"
    work = None
    netlist = None
    clocks = []
    golden_x = "none"
    through_synthesis = False
    try:
        os.chdir(ROOT)
        for tool in ("gatesyn", "eqcheck", "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")

        # Read the level's design file and make settings
        design = json.loads((ROOT / "designs" / f"{args.level}.json").read_text())
        clocks = [clock["port"] for clock in design["clocks"]]
        macros = design.get("macros", [])
        settings = level_settings(args.level)
        top = settings["SYNTH_TOP"][0]
        netlist = real_path(args.netlist or settings["FINAL_NETLIST"][0])
        flow_netlist = real_path(settings["FLOW_NETLIST"][0])
        say(f"{args.level}: netlist {netlist}, clocks {' '.join(clocks)}, macros {' '.join(macros)}")

        # Prove another netlist through the synthesis netlist
        # The stage files guide the search only toward netlists that the flow
        # built from this synthesis. Any other netlist, such as an ECO made on
        # an earlier revision's layout, is proved against the synthesis netlist
        # gate to gate, and that netlist against the RTL.
        final_netlist = (ROOT / settings["FINAL_NETLIST"][0]).resolve()
        through_synthesis = netlist != final_netlist
        if through_synthesis:
            say(f"{netlist} is not {final_netlist}: two proofs, RTL to synthesis and synthesis to netlist")

        # Make a clean work folder on the real path
        # The checker refuses paths through links, and build/ is one.
        base = (ROOT / "build").resolve() / "eqcheck"
        work = Path(args.out).resolve() if args.out else base / args.level
        if base not in work.parents:
            raise CheckError(f"the work folder must lie below {base}")
        shutil.rmtree(work, ignore_errors=True)
        (work / "in").mkdir(parents=True)
        (work / "synth" / "reports").mkdir(parents=True)

        # Synthesize again with stage files
        # The flow's synthesis writes no stages, so the level is built again
        # here with the same script and settings, and must give the flow's
        # netlist byte for byte, or the stages would guide the proof of
        # another netlist.
        step = time.monotonic()
        environment = dict(os.environ)
        for key in ("SYNTH_TOP", "SYNTH_FILES", "SYNTH_LIBS", "SYNTH_LEFS", "SYNTH_SDC", "SYNTH_DONT_USE",
                    "SYNTH_BLACKBOXES", "SYNTH_PARAMETERS"):
            environment[key] = " ".join(settings.get(key, []))
        environment["SYNTH_OUT"] = str(work / "synth" / f"{top}.v")
        environment["SYNTH_REPORTS"] = str(work / "synth" / "reports")
        environment["SYNTH_STAGES"] = str(work / "synth" / "stages")
        environment["NUM_CORES"] = str(args.threads)
        say("synthesis with stage files")
        code = run_logged(["gatesyn", "--run-record", work / "synth" / "reports" / "run.json",
                           "tools/eqcheck/synth_stages.tcl"], work / "synth" / "synth.log", ROOT, environment,
                          timeout=900)
        if code != 0:
            raise CheckError(f"synthesis ended with exit {code}, see {work / 'synth' / 'synth.log'}")
        if sha256(work / "synth" / f"{top}.v") != sha256(flow_netlist):
            raise CheckError(f"synthesis now gives another netlist than {flow_netlist}: the flow is stale")
        times["synthesis"] = time.monotonic() - step
        say(f"synthesis matches {flow_netlist} ({times['synthesis']:.0f} s)")

        # Write the reference without the scan outputs
        # The RTL ties scan_out to 0 and the layout stitches the chains onto it.
        step = time.monotonic()
        reference = ["gatesyn", "ref", "--top", top]
        for library in settings["SYNTH_LIBS"]:
            reference += ["--lib", library]
        for box in settings.get("SYNTH_BLACKBOXES", []):
            reference += ["--blackbox", box]
        for parameter in settings.get("SYNTH_PARAMETERS", []):
            reference += ["-G", parameter]
        reference += ["--remove-port", SCAN_OUTPUT, "--findings", work / "in" / "findings.txt",
                      "-o", work / "in" / "ref.v", *settings["SYNTH_FILES"]]
        say("reference from the RTL")
        code = run_logged(reference, work / "ref.log", ROOT, timeout=900)
        if code != 0:
            raise CheckError(f"the reference ended with exit {code}, see {work / 'ref.log'}")
        kinds = {}
        for line in (work / "in" / "findings.txt").read_text().splitlines():
            kind = line.split(" ", 1)[0]
            kinds[kind] = kinds.get(kind, 0) + 1
        if "stop" in kinds or "z" in kinds:
            raise CheckError(f"the reference findings hold stop or z, see {work / 'in' / 'findings.txt'}")

        # Let an x of the RTL take any value where the findings name one
        # The lane's tables read past their last entry, which the RTL gives
        # as x and synthesis fills as it likes.
        unknowns = sorted(UNKNOWN_FINDINGS & kinds.keys())
        golden_x = "dont_care" if unknowns else "free"
        times["reference"] = time.monotonic() - step
        findings = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        lines.append(f"reference findings: {findings}")
        say(f"reference findings: {findings}")

        # Copy the netlists without the scan outputs
        # Fill, tap and decap instances have no pins and are left out of the
        # copies, so that the checker drops nothing by itself.
        ports = clocks + [SCAN_ENABLE]
        text, macro_count, unconnected = netlist_copy(netlist.read_text(), top, ports, macros)
        say(f"netlist copy without {SCAN_OUTPUT}, {macro_count} macro instances, "
            f"{unconnected} unconnected instances left out")
        lines.append(f"netlist instances without pins left out: {unconnected}")
        if through_synthesis:
            gate = work / "gate"
            (gate / "in").mkdir(parents=True)
            (gate / "in" / "net.v").write_text(text)
            text, synthesis_macros, _ = netlist_copy(flow_netlist.read_text(), top, ports, macros)
            (gate / "in" / "gold.v").write_text(text)
            shutil.copy(work / "in" / "ref.v.boxes", gate / "in" / "ref.v.boxes")
            (work / "in" / "net.v").write_text(text)
            say(f"synthesis netlist copy without {SCAN_OUTPUT}, {synthesis_macros} macro instances")
        else:
            (work / "in" / "net.v").write_text(text)
            synthesis_macros = macro_count

        # Write the RTL job
        # Several clocks need the control rule off, which leaves glitches and
        # crossings to the timing checks.
        libraries = [str(real_path(library)) for library in settings["CELL_LIBS"]]
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{top}'",
            f"verilog_design2_top: '{top}'",
            "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
            "mode: replace",
            f"golden_x: {golden_x}",
            "coarse_cells: true",
            "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        ]
        if len(clocks) > 1:
            job.append("control_rule: off")
        common = [
            f"constants: {{{SCAN_ENABLE}: 0}}",
            f"threads: {args.threads}",
            f"budget_wall_s: {args.budget}",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
        ]
        job += ["hints: ['synth/stages']", *common]
        name = "rtl" if through_synthesis else "proof"
        prove(name, work, job, synthesis_macros, args.threads, args.budget, lines, times)

        # Prove the netlist against the synthesis netlist
        # Gate to gate the golden has no word cells and no x, so coarse_cells
        # and golden_x stay at their defaults, and no_guess stops the proof at
        # anything that the checker would drop or guess.
        if through_synthesis:
            job = [
                "input_paths:",
                "  - ['in/gold.v', 'in/ref.v.boxes']",
                "  - ['in/net.v', 'in/ref.v.boxes']",
                f"verilog_design1_top: '{top}'",
                f"verilog_design2_top: '{top}'",
                "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
                "mode: replace",
                "no_guess: true",
                "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
            ]
            if len(clocks) > 1:
                job.append("control_rule: off")
            job += common
            prove("gate", gate, job, macro_count, args.threads, args.budget, lines, times)
        verdict = "PASS"

    except (CheckError, OSError, KeyError, ValueError) as error:
        lines.append(f"error: {error}")
        say(f"error: {error}")

    # Write the summary
    total = time.monotonic() - start
    summary = [
        f"level: {args.level}",
        f"netlist: {netlist}",
        f"netlist sha256: {sha256(netlist) if netlist else 'none'}",
        f"proofs: {'rtl to synthesis netlist, synthesis netlist to netlist' if through_synthesis else 'rtl to netlist'}",
        f"clocks: {' '.join(clocks)}",
        f"scan: {SCAN_ENABLE} held 0, {SCAN_OUTPUT} removed from both designs",
        f"golden_x: {golden_x}",
        *lines,
        *(f"time {name}: {seconds:.1f} s" for name, seconds in times.items()),
        f"time total: {total:.1f} s",
        f"result: {verdict}",
    ]
    if work is not None and work.is_dir():
        (work / "summary.txt").write_text("\n".join(summary) + "\n")
        say(f"summary in {work / 'summary.txt'}")
    for line in summary:
        print(f"  {line}")
    say(f"{args.level}: {verdict} in {total:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
