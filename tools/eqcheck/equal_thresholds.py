#!/usr/bin/env python3
# ECO lane with equal thresholds against the base lane

import argparse
import importlib.util
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "ebe_lane"
WRAPPER = "ebe_lane_no_solder_read"
SOLDER_WORD = 0x103
UNUSED_WORD = 0x1FF
RESET_CYCLES = 2
BROKEN_CELL = ("eco_solder_compare_0", "OA22x2_ASAP7_75t_L", "AO22x2_ASAP7_75t_L")


def load_check():
    spec = importlib.util.spec_from_file_location("eqcheck_run", Path(__file__).with_name("run.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


check = load_check()
say = check.say


def wrapper(netlist_text):
    # Take the lane's ports from the netlist, less the scan outputs
    header = check.module_header(netlist_text, TOP)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != check.SCAN_OUTPUT]
    declarations = []
    for name in names:
        found = [line.strip() for line in netlist_text[header.end():].splitlines()
                 if line.strip().startswith(("input", "output")) and line.strip().rstrip(";").split()[-1] == name]
        if len(found) != 1:
            raise check.CheckError(f"no single declaration of port {name}")
        declarations.append(f"  {found[0]}")

    # Turn a read of the solder word into a read of an unused word
    # The base lane reads 0 there and the tied ECO lane reads MIN_SPACE, which is the one
    # difference that the tie leaves. Only bits 7:2 differ between the two words, and the
    # netlist reader takes cells, not expressions.
    address = [f"cfg_addr[{bit}]" for bit in range(10)]
    low = [bit for bit in range(10) if not (SOLDER_WORD >> bit) & 1]
    high = [bit for bit in range(10) if (SOLDER_WORD >> bit) & 1]
    forced = [bit for bit in range(10) if ((SOLDER_WORD ^ UNUSED_WORD) >> bit) & 1]
    if len(low) != 7 or len(high) != 3:
        raise check.CheckError("the solder word's decode no longer fits the wrapper's cells")
    cells = [
        f"  OR4x1_ASAP7_75t_L u_low_0 (.A({address[low[0]]}), .B({address[low[1]]}), .C({address[low[2]]}), .D({address[low[3]]}), .Y(low_0));",
        f"  OR4x1_ASAP7_75t_L u_low_1 (.A({address[low[4]]}), .B({address[low[5]]}), .C({address[low[6]]}), .D(cfg_write), .Y(low_1));",
        "  NOR2x1_ASAP7_75t_L u_low (.A(low_0), .B(low_1), .Y(low_clear));",
        f"  AND4x1_ASAP7_75t_L u_read (.A(low_clear), .B({address[high[0]]}), .C({address[high[1]]}), .D({address[high[2]]}), .Y(solder_read));",
    ]
    for bit in range(10):
        if bit in forced:
            cells.append(f"  OR2x2_ASAP7_75t_L u_address_{bit} (.A({address[bit]}), .B(solder_read), .Y(lane_addr[{bit}]));")
        else:
            cells.append(f"  BUFx2_ASAP7_75t_L u_address_{bit} (.A({address[bit]}), .Y(lane_addr[{bit}]));")
    connections = [f"    .{name}({'lane_addr' if name == 'cfg_addr' else name})" for name in names]
    return "\n".join([
        f"module {WRAPPER} ({', '.join(names)});",
        *declarations,
        "  wire [9:0] lane_addr;",
        "  wire low_0, low_1, low_clear, solder_read;",
        *cells,
        f"  {TOP} u_lane (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description="Prove the ECO lane netlist, its solder threshold tied to MIN_SPACE, equal to the base lane netlist.")
    parser.add_argument("--base", default="build/ebe_lane/final/ebe_lane.v")
    parser.add_argument("--eco", default="build/eco_lane/final/ebe_lane.v")
    parser.add_argument("--broken", action="store_true", help=f"swap {BROKEN_CELL[0]} in the tied copy, and pass only if the proof fails")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall time of the proof in seconds")
    args = parser.parse_args()

    start = time.monotonic()
    name = "equal_thresholds_broken" if args.broken else "equal_thresholds"
    work = (ROOT / "build").resolve() / "eqcheck" / name
    lines = []
    verdict = "FAIL"
    code = None
    try:
        base = check.real_path(ROOT / args.base)
        eco = check.real_path(ROOT / args.eco)
        settings = check.level_settings(TOP)
        libraries = [str(check.real_path(library)) for library in settings["CELL_LIBS"]]
        design = json.loads((ROOT / "designs" / f"{TOP}.json").read_text())
        clocks = [clock["port"] for clock in design["clocks"]]
        macros = design.get("macros", [])
        say(f"base {base}, ECO {eco}")

        # Make a clean work folder on the real path
        shutil.rmtree(work, ignore_errors=True)
        (work / "in").mkdir(parents=True)

        # Tie the solder threshold in a copy of the ECO netlist
        tied = work / "tied.v"
        result = subprocess.run([sys.executable, str(ROOT / "eco" / "tie_solder.py"), str(eco), str(tied)],
                                capture_output=True, text=True)
        print(result.stdout, end="", flush=True)
        if result.returncode != 0:
            raise check.CheckError(f"the tie failed: {result.stderr.strip()}")
        tied_text = tied.read_text()

        # Swap one gate of the solder compare for the broken run
        if args.broken:
            cell, master, other = BROKEN_CELL
            old = f" {master} {cell} ("
            if tied_text.count(old) != 1:
                raise check.CheckError(f"no single {master} {cell} in the ECO netlist")
            tied_text = tied_text.replace(old, f" {other} {cell} (")
            say(f"broken copy: {cell} from {master} to {other}")

        # Copy both netlists without scan outputs and pinless cells, each under the wrapper
        ports = clocks + [check.SCAN_ENABLE]
        gold_text, gold_macros, gold_dropped = check.netlist_copy(base.read_text(), TOP, ports, macros)
        net_text, net_macros, net_dropped = check.netlist_copy(tied_text, TOP, ports, macros)
        if gold_macros != net_macros:
            raise check.CheckError(f"{gold_macros} macros in the base netlist against {net_macros} in the ECO netlist")
        (work / "in" / "gold.v").write_text(gold_text + "\n" + wrapper(gold_text))
        (work / "in" / "net.v").write_text(net_text + "\n" + wrapper(net_text))
        say(f"copies: {gold_macros} macros each, pinless instances left out: base {gold_dropped}, ECO {net_dropped}")
        lines.append(f"pinless instances left out: base {gold_dropped}, ECO {net_dropped}")

        # Prove from the reset, registers free
        # The ECO's registers keep their base names, and the solder flops and SOLDER_LIMIT
        # have no twin by name, so pairing is left to the checker.
        job = [
            "input_paths:",
            "  - ['in/gold.v']",
            "  - ['in/net.v']",
            f"verilog_design1_top: '{WRAPPER}'",
            f"verilog_design2_top: '{WRAPPER}'",
            "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
            "mode: replace",
            "no_guess: true",
            "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
            f"reset: {{{design['reset']['port']}: {0 if design['reset']['active'] == 'low' else 1}}}",
            f"reset_cycles: {RESET_CYCLES}",
            f"constants: {{{check.SCAN_ENABLE}: 0}}",
            f"threads: {args.threads}",
            f"budget_wall_s: {args.budget}",
            "report_json: 'report.json'",
            "log_file: 'eqcheck.log'",
        ]
        (work / "job.yaml").write_text("\n".join(job) + "\n")
        say(f"proof with {args.threads} threads, budget {args.budget} s")
        step = time.monotonic()
        code = check.run_logged(["eqcheck", "--config", "job.yaml"], work / "run.log", work,
                                timeout=args.budget + 300, echo=True)
        seconds = time.monotonic() - step
        report_path = work / "report.json"
        report = json.loads(report_path.read_text()) if report_path.is_file() else {}
        lines += [
            f"exit: {code} ({check.EXIT_MEANING.get(code, 'unknown')})",
            f"verdict: {report.get('verdict', 'none')}",
            f"claim: {report.get('claim', 'none')}",
            f"outputs compared: {report.get('counted', {}).get('outputs_compared')}",
            f"boxes compared: {check.boxes_compared(report)}",
            f"time proof: {seconds:.1f} s",
        ]

        # Judge the verdict
        # Only a difference fails the broken copy, and only a full proof passes the tied one.
        if args.broken:
            if code != 1 or report.get("verdict") != "NOT-EQUIVALENT":
                raise check.CheckError(f"the broken copy ended with exit {code}, not with a difference")
            say("broken copy: NOT-EQUIVALENT, as it must be")
        else:
            if code != 0 or report.get("verdict") != "EQUIVALENT":
                raise check.CheckError(f"the proof ended with exit {code}: {check.EXIT_MEANING.get(code, 'unknown')}")
            if check.boxes_compared(report) != net_macros:
                raise check.CheckError(f"{check.boxes_compared(report)} boxes compared, against {net_macros} macros")
        verdict = "PASS"

    except (check.CheckError, OSError, KeyError, ValueError) as error:
        lines.append(f"error: {error}")
        say(f"error: {error}")

    # Write the summary
    total = time.monotonic() - start
    summary = [
        f"run: {'broken copy' if args.broken else 'tied copy'}",
        f"base: {args.base}",
        f"ECO: {args.eco}",
        f"tie: MIN_SPACE_SOLDER loads MIN_SPACE's data; reads of 0x{SOLDER_WORD:03x} go to 0x{UNUSED_WORD:03x} in both",
        *lines,
        f"time total: {total:.1f} s",
        f"result: {verdict}",
    ]
    if work.is_dir():
        (work / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        print(f"  {line}")
    say(f"{name}: {verdict} in {total:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
