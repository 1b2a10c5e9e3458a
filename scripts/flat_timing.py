#!/usr/bin/env python3
# Flat timing of every mode and corner

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import signal
import statistics
import subprocess
import sys
import threading
import time

CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
CLASSES = ("all", "crossing", "inside")
COLUMN_LIMIT = 10.0
SRAM_LEAD = 30.0

printing = threading.Lock()
stopping = threading.Event()
running = {}


def say(text):
    with printing:
        sys.stdout.write(f"flat_timing: {text}\n")
        sys.stdout.flush()


class Failure(Exception):
    pass


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time the top and its lanes flat, one session for each mode and corner.")
    parser.add_argument("--lane-signoff", type=pathlib.Path, help="the lane's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--top-signoff", type=pathlib.Path, help="the top's sign-off folder (layout/final.v, parasitics/CORNER.spef, report.json)")
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="the lane's final netlist")
    parser.add_argument("--lane-spef", help="the lane's parasitics, read below each lane; {corner} stands for SS or FF")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="the top's final netlist")
    parser.add_argument("--top-spef", help="the top's parasitics, with {corner}; 'none' times the top's nets without wires")
    parser.add_argument("--top-def", type=pathlib.Path, help="the top's placed DEF, to group its registers by column; "
                        "without it they are grouped by the column tap they hang on")
    parser.add_argument("--lanes", type=int, help="lane instances the top must hold")
    parser.add_argument("--signoff-report", type=pathlib.Path, help="the top's sign-off report.json to compare with; "
                        "without it the slacks are not compared")
    parser.add_argument("--libs-ss", required=True, help="Liberty files of the slow corner, separated by spaces")
    parser.add_argument("--libs-ff", required=True, help="Liberty files of the fast corner, separated by spaces")
    parser.add_argument("--sdc", default="constraints/ebe_top_{mode}.sdc", help="the top's constraints, with {mode}")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/flat"))
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--sta", default="sta", help="sta, or an openroad binary")
    arguments = parser.parse_args()

    # Fill in the paths of the sign-off folders
    if arguments.lane_signoff:
        arguments.lane_netlist = arguments.lane_netlist or arguments.lane_signoff / "layout/final.v"
        arguments.lane_spef = arguments.lane_spef or str(arguments.lane_signoff / "parasitics/{corner}.spef")
    if arguments.top_signoff:
        arguments.top_netlist = arguments.top_netlist or arguments.top_signoff / "layout/final.v"
        arguments.top_spef = arguments.top_spef or str(arguments.top_signoff / "parasitics/{corner}.spef")
        arguments.signoff_report = arguments.signoff_report or arguments.top_signoff / "report.json"
    for name in ("lane_netlist", "lane_spef", "top_netlist", "top_spef"):
        if not getattr(arguments, name):
            parser.error(f"--{name.replace('_', '-')} or the sign-off folder that holds it is needed")
    arguments.top_netlist_given, arguments.lane_netlist_given = arguments.top_netlist, arguments.lane_netlist
    arguments.top_def_given = arguments.top_def
    if arguments.jobs < 1 or arguments.threads < 1:
        parser.error("--jobs and --threads must be at least 1")
    return arguments


def check_inputs(arguments, runs):
    missing = [path for path in (arguments.top_netlist, arguments.lane_netlist, arguments.top_def, arguments.signoff_report)
               if path and not path.is_file()]
    for mode, corner in runs:
        missing += [pathlib.Path(arguments.sdc.format(mode=mode))]
        missing += [pathlib.Path(arguments.lane_spef.format(corner=corner))]
        if arguments.top_spef != "none":
            missing += [pathlib.Path(arguments.top_spef.format(corner=corner))]
        missing += [pathlib.Path(lib) for lib in libraries(arguments, corner)]
    missing = sorted({str(path) for path in missing if not path.is_file()})
    if missing:
        fail(f"missing input: {', '.join(missing)}")
    for corner in CHECKS:
        if not libraries(arguments, corner):
            fail(f"no Liberty file is given for {corner}")
        if views := [lib for lib in libraries(arguments, corner) if re.search(r"ebe_lane[^/]*\.lib", lib)]:
            fail(f"the lane's Liberty view would stand in for its netlist: {', '.join(views)}")
    if not shutil.which(arguments.sta):
        fail(f"no timer {arguments.sta}")
    if not os.access("/usr/bin/time", os.X_OK):
        fail("no /usr/bin/time to measure the sessions")


def design_inputs(arguments, runs):
    """The design inputs by argument, each with {corner} or {mode} filled in where it has one."""
    found = {"top_netlist": {None: arguments.top_netlist}, "lane_netlist": {None: arguments.lane_netlist},
             "top_def": {None: arguments.top_def}, "lane_spef": {}, "top_spef": {}, "sdc": {}}
    for mode, corner in runs:
        found["sdc"][mode] = arguments.sdc.format(mode=mode)
        found["lane_spef"][corner] = arguments.lane_spef.format(corner=corner)
        if arguments.top_spef != "none":
            found["top_spef"][corner] = arguments.top_spef.format(corner=corner)
    return {name: {key: pathlib.Path(path) for key, path in paths.items() if path} for name, paths in found.items()}


def stamp(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def snapshot(arguments, runs):
    """Copy the design inputs, so that every session reads one version while the flow may rewrite them."""
    inputs = design_inputs(arguments, runs)
    sources = sorted({path for paths in inputs.values() for path in paths.values()})

    # Wait until no input has changed for 20 s
    for _ in range(30):
        newest = max(os.stat(path).st_mtime for path in sources)
        if time.time() - newest >= 20:
            break
        say(f"an input changed {time.time() - newest:.0f} s ago, waiting for it to settle")
        time.sleep(10)
    else:
        fail("the inputs keep changing")

    # Copy each file once and check that it stayed the same meanwhile
    folder = arguments.out / "inputs"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copies, lines = {}, []
    for number, source in enumerate(sources):
        before = stamp(source)
        copies[source] = folder / f"{number}_{source.name}"
        shutil.copyfile(source, copies[source])
        if stamp(source) != before:
            fail(f"{source} was rewritten while it was copied; run again")
        written = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(before[1] / 1e9))
        lines.append(f"{source} (written {written}, {before[0]} bytes)")
    arguments.top_netlist = copies[inputs["top_netlist"][None]]
    arguments.lane_netlist = copies[inputs["lane_netlist"][None]]
    if arguments.top_def:
        arguments.top_def = copies[inputs["top_def"][None]]
    arguments.sdc_copies = {mode: copies[path] for mode, path in inputs["sdc"].items()}
    arguments.lane_spef_copies = {corner: copies[path] for corner, path in inputs["lane_spef"].items()}
    arguments.top_spef_copies = {corner: copies[path] for corner, path in inputs["top_spef"].items()}
    say(f"copied {len(sources)} inputs to {folder}")
    return lines


def libraries(arguments, corner):
    return (arguments.libs_ss if corner == "SS" else arguments.libs_ff).split()


def run_session(arguments, mode, corner):
    """One sta session. Returns its figures, paths, wall time and peak memory."""
    if stopping.is_set():
        raise Failure(f"{mode} at {corner}: not started, as another session failed")
    work = arguments.out / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    for name in ("results.tsv", "clock_pins.tsv", "time.txt"):
        (work / name).unlink(missing_ok=True)
    environment = dict(os.environ, MODE=mode, CORNER=corner, WORK=str(work),
                       LIBS=" ".join(libraries(arguments, corner)),
                       TOP_NETLIST=str(arguments.top_netlist), LANE_NETLIST=str(arguments.lane_netlist),
                       TOP_SPEF=str(arguments.top_spef_copies.get(corner, "")),
                       LANE_SPEF=str(arguments.lane_spef_copies[corner]), SDC=str(arguments.sdc_copies[mode]))
    if arguments.lanes:
        environment["LANES"] = str(arguments.lanes)
    command = ["/usr/bin/time", "-v", "-o", str(work / "time.txt"), arguments.sta, "-no_init", "-no_splash",
               "-threads", str(arguments.threads), "-exit", str(pathlib.Path(__file__).with_suffix(".tcl"))]
    say(f"{mode} at {corner}: started, log {work / 'run.log'}")

    # Run the session, passing its progress lines on
    lines = []
    with open(work / "run.log", "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
        running[mode, corner] = process
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("flat_timing:") and " work folder " not in line:
                say(f"[{mode} {corner}]{line[len('flat_timing:'):].rstrip()}")
        status = process.wait()
        del running[mode, corner]
    usage = (work / "time.txt").read_text() if (work / "time.txt").is_file() else ""
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", usage)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", usage)
    seconds = sum(float(part) * 60 ** power for power, part in enumerate(reversed(wall[1].split(":")))) if wall else None
    peak = int(memory[1]) / 1024 ** 2 if memory else None
    if stopping.is_set() and status != 0:
        raise Failure(f"{mode} at {corner}: stopped, as another session failed")
    if status != 0:
        tail = "\n".join(lines[-5:])
        raise Failure(f"{mode} at {corner}: the session ended with status {status}\n{tail}")
    if seconds is None or peak is None:
        raise Failure(f"{mode} at {corner}: no run time or peak memory in {work / 'time.txt'}")
    results = work / "results.tsv"
    if not results.is_file():
        raise Failure(f"{mode} at {corner}: no {results}")

    # Read the figures
    session = {"mode": mode, "corner": corner, "seconds": seconds, "peak_gb": peak, "figures": {}, "paths": [],
               "lanes": [], "worst": {}, "work": work}
    for number, line in enumerate(results.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "figure":
                _, _, _, check, kind, worst, total, failing, count = fields
                if worst == "none":
                    raise ValueError(f"no {check} path of the class {kind}")
                session["figures"][check, kind] = (float(worst), float(total), int(failing), int(count))
            elif fields[0] == "path":
                _, _, _, check, rank, slack, start, end, passed = fields
                session["paths"].append((check, int(rank), float(slack), start, end, passed))
            elif fields[0] == "worst":
                _, _, _, check, slack, start, end, passed = fields
                session["worst"][check] = (float(slack), start, end, passed)
            elif fields[0] == "lane":
                _, _, _, check, lane, worst, total, failing, count = fields
                session["lanes"].append((check, lane, float(worst), float(total), int(failing), int(count)))
            elif fields[0] == "inputs":
                session["inputs"] = fields[1:]
            else:
                raise ValueError(f"unknown record {fields[0]}")
        except ValueError as error:
            raise Failure(f"{results}:{number}: cannot read '{line}' ({error})")
    expected = {(check, kind) for check in CHECKS[corner] for kind in CLASSES}
    if lost := set(CHECKS[corner]) - session["worst"].keys():
        raise Failure(f"{mode} at {corner}: no worst path for {', '.join(sorted(lost))}")
    if lost := expected - session["figures"].keys():
        raise Failure(f"{mode} at {corner}: no figures for {', '.join(' '.join(key) for key in sorted(lost))}")
    for check in CHECKS[corner]:
        lanes = [lane for kind, lane, *_ in session["lanes"] if kind == check]
        if arguments.lanes and len(lanes) != arguments.lanes:
            raise Failure(f"{mode} at {corner}: {check} inside {len(lanes)} lanes, not {arguments.lanes}")
    if mode == "func" and not (work / "clock_pins.tsv").is_file():
        raise Failure(f"{mode} at {corner}: no {work / 'clock_pins.tsv'}")
    say(f"{mode} at {corner}: done in {seconds:.0f} s, peak {peak:.1f} GB")
    return session


def guarded_session(arguments, mode, corner, failures):
    """One session; at the first failure, stop the sessions still running and start no more."""
    try:
        return run_session(arguments, mode, corner)
    except Failure as error:
        with printing:
            first = not stopping.is_set()
            stopping.set()
        if first:
            failures.append(str(error))
            for process in list(running.values()):
                try:
                    os.killpg(process.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        return None


def run_all(arguments, runs):
    """Run the sessions a few side by side."""
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = list(pool.map(lambda run: guarded_session(arguments, *run, failures), runs))
    if failures:
        fail(failures[0])
    return sessions


def signoff_slack(report, check, mode, corner):
    """The top's own sign-off slack in ps, or None where the report lacks it."""
    value = report.get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
    return None if value is None else 1000 * float(value)


def timing_summary(arguments, sessions, report, compared, sources):
    """The summary lines and the problems that fail the run."""
    top_spef = "none, the top's nets are timed without wires" if arguments.top_spef == "none" else arguments.top_spef
    lines = ["Flat timing of ebe_top and its lanes", "",
             f"Top netlist: {arguments.top_netlist_given}", f"Top parasitics: {top_spef}",
             f"Lane netlist: {arguments.lane_netlist_given}", f"Lane parasitics: {arguments.lane_spef} (read_spef -path for each lane)",
             f"Constraints: {arguments.sdc}, with the SRAMs derated by 10% each way", f"Sign-off: {compared}",
             f"Inputs, copied to {arguments.out / 'inputs'} before the sessions:"] + [f"  {line}" for line in sources] + ["",
             f"{'Mode':6} {'Corner':6} {'Check':6} {'Paths':9} {'Worst ps':>9} {'TNS ps':>10} {'Failing':>8} {'Endpoints':>10} {'Sign-off ps':>12} {'Flat - sign-off':>16}"]
    problems = []
    for session in sessions:
        mode, corner = session["mode"], session["corner"]
        for check in CHECKS[corner]:
            for kind in CLASSES:
                worst, total, failing, count = session["figures"][check, kind]
                own, difference = "", ""
                if kind == "all":
                    if report is None:
                        own = "not compared"
                    else:
                        own = signoff_slack(report, check, mode, corner)
                        if own is None:
                            problems.append(f"not compared: the report has no {check}_slack_{mode}_{corner}_ns")
                            own = "not compared"
                        else:
                            difference = f"{worst - own:+.1f}"
                            own = f"{own:+.1f}"
                    if worst < 0:
                        problems.append(f"{mode} {corner} {check}: worst slack {worst:+.1f} ps")
                lines.append(f"{mode:6} {corner:6} {check:6} {kind:9} {worst:>+9.1f} {total:>10.1f} {failing:>8} {count:>10} {own:>12} {difference:>16}")
    for session in sessions:
        for check in CHECKS[session["corner"]]:
            slack, start, end, passed = session["worst"][check]
            lines += ["", f"Worst path, {session['mode']} at {session['corner']}, {check}: {slack:+.1f} ps  {start} -> {end}  "
                      f"[{passed or 'no lane pin'}]"]
            lines += [f"Worst paths through a lane pin, {session['mode']} at {session['corner']}, {check}"]
            lines += [f"{rank:3} {slack:+8.1f} ps  {start} -> {end}  [{passed}]"
                      for kind, rank, slack, start, end, passed in session["paths"] if kind == check] or ["    none"]
            lines += ["Inside each lane: " + ", ".join(f"{lane} {worst:+.1f}" for kind, lane, worst, _, _, _ in session["lanes"] if kind == check)]
    lines += ["", "Sessions:"]
    lines += [f"{session['mode']} at {session['corner']}: {session['seconds']:.0f} s, peak {session['peak_gb']:.1f} GB"
              for session in sessions]
    return lines, problems


def read_columns(path):
    """x of each register and each column tap in the top's DEF, in um."""
    places, taps, units, inside, record = {}, {}, None, False, ""
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                record += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
                record = ""
                if match:
                    name = match[1].replace("\\", "")
                    places[name] = int(match[3])
                    if tap := re.fullmatch(r"clk_tap_(\d+)", name):
                        taps[int(tap[1])] = int(match[3])
    if not units or not taps:
        raise Failure(f"{path}: no units or no clk_tap_ components")
    return {name: x / units for name, x in places.items()}, {column: x / units for column, x in taps.items()}


def figures(values):
    return (min(values), max(values), statistics.fmean(values), max(values) - min(values), len(values))


def row(name, values):
    low, high, mean, spread, count = figures(values)
    return f"{name:28} {count:7} {low:9.1f} {high:9.1f} {mean:9.1f} {spread:8.1f}"


def clock_summary(arguments, sessions):
    """Clock arrival of clk at SS and FF and of hclk, grouped; the lines and the problems."""
    places = taps = None
    if arguments.top_def:
        places, taps = read_columns(arguments.top_def)
    grouping = (f"by x in {arguments.top_def_given}, to the nearest column tap" if places
                else "by the column tap whose clock net they hang on")
    lines = ["Clock arrival across the hierarchy, functional mode", "",
             "Each pin's rising arrival, midway between early and late, in ps from the clock port's edge.",
             f"The top's clk registers are grouped {grouping}.",
             f"Limit: a column's registers within {COLUMN_LIMIT:.0f} ps of its lanes' registers at SS, in mean.",
             f"Aim: the SRAM clock pins about {SRAM_LEAD:.0f} ps ahead of the lane's registers at FF."]
    problems = []
    for session in sessions:
        if session["mode"] != "func":
            continue
        corner = session["corner"]
        path = session["work"] / "clock_pins.tsv"
        lane_tap, pins = {}, []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            try:
                if fields[0] == "lane":
                    _, lane, tap = fields
                    lane_tap[lane] = None if tap == "none" else int(tap)
                elif fields[0] == "pin":
                    _, clock, level, kind, tap, early, late, name = fields
                    pins.append((clock, level, kind, None if tap in ("-", "none") else int(tap),
                                 (float(early) + float(late)) / 2, name))
                else:
                    raise ValueError(f"unknown record {fields[0]}")
            except ValueError as error:
                raise Failure(f"{path}:{number}: cannot read '{line}' ({error})")
        lanes = sorted(lane_tap, key=lambda lane: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", lane)])
        if arguments.lanes and len(lanes) != arguments.lanes:
            raise Failure(f"{path}: {len(lanes)} lanes, not {arguments.lanes}")
        if untapped := [lane for lane in lanes if lane_tap[lane] is None]:
            raise Failure(f"{path}: the clk pins of {', '.join(untapped)} hang on no column tap")

        # Group the pins
        lane_registers = {lane: [] for lane in lanes}
        lane_srams = {lane: {} for lane in lanes}
        columns, hung, hclk, unplaced, moved = {}, {}, [], [], 0
        for clock, level, kind, tap, arrival, name in pins:
            if clock == "hclk":
                hclk.append(arrival)
            elif level != "top":
                if kind == "sram":
                    lane_srams[level][name] = arrival
                else:
                    lane_registers[level].append(arrival)
            elif kind == "register":
                hung.setdefault(tap, []).append(arrival)
                if places is not None:
                    instance = name.rsplit("/", 1)[0].replace("\\", "")
                    if instance not in places:
                        unplaced.append(instance)
                        continue
                    column = min(taps, key=lambda column: abs(places[instance] - taps[column]))
                    moved += tap != column
                else:
                    column = tap
                columns.setdefault(column, []).append(arrival)
            else:
                raise Failure(f"{path}: an SRAM clock pin in the top: {name}")
        if unplaced:
            raise Failure(f"{len(unplaced)} of the top's registers are not in {arguments.top_def_given}: {', '.join(unplaced[:3])}")
        if None in columns or None in hung:
            raise Failure(f"{path}: {len(hung[None])} of the top's clk registers hang on no column tap")
        if empty := [lane for lane in lanes if not lane_registers[lane] or not lane_srams[lane]]:
            raise Failure(f"{path}: no register or no SRAM clock pin in {', '.join(empty)}")
        if not hclk:
            raise Failure(f"{path}: no hclk register")

        # Each lane's registers and SRAMs
        header = f"{'Group':28} {'Pins':>7} {'Min':>9} {'Max':>9} {'Mean':>9} {'Spread':>8}"
        lines += ["", f"clk at {corner}", header]
        everything = []
        for lane in lanes:
            everything += lane_registers[lane]
            lines.append(row(f"{lane} registers", lane_registers[lane]))
            lines.append(row(f"{lane} SRAM clock pins", list(lane_srams[lane].values())))
        lines.append(row("all lane registers", everything))
        low, high, _, skew, _ = figures(everything)
        lines.append(f"Skew over all lane registers: {skew:.1f} ps ({low:.1f} to {high:.1f})")

        # The top's registers by column, against the column's lanes
        lines += ["", header + f" {'Lanes':>12} {'Lanes mean':>10} {'Difference':>10}"]
        for column in sorted(columns):
            own = [lane for lane in lanes if lane_tap[lane] == column]
            if not own:
                raise Failure(f"{path}: no lane hangs on column tap {column}")
            pooled = [arrival for lane in own for arrival in lane_registers[lane]]
            difference = statistics.fmean(columns[column]) - statistics.fmean(pooled)
            place = f" (x {taps[column]:.1f} um)" if taps else ""
            names = "+".join(re.sub(r"\D", "", lane) for lane in own)
            lines.append(row(f"top column {column}{place}", columns[column])
                         + f" {'lanes ' + names:>12} {statistics.fmean(pooled):10.1f} {difference:+10.1f}")
            if corner == "SS" and abs(difference) > COLUMN_LIMIT:
                problems.append(f"clk at SS: column {column}'s registers {difference:+.1f} ps from its lanes' mean, "
                                f"beyond {COLUMN_LIMIT:.0f} ps")
        if places is not None:
            lines.append(f"The top's clk registers whose nearest column tap is not the one they hang on: {moved}; "
                         "by the tap they hang on:")
            for column in sorted(hung):
                pooled = [arrival for lane in lanes if lane_tap[lane] == column for arrival in lane_registers[lane]]
                difference = statistics.fmean(hung[column]) - statistics.fmean(pooled)
                lines.append(row(f"top on clk_tap_{column}", hung[column]) + f" {'':12} {statistics.fmean(pooled):10.1f} {difference:+10.1f}")
        lines.append(row("hclk registers", hclk))

        # The SRAMs' lead on each lane's registers
        lines += ["", f"SRAM clock pins ahead of their lane's register mean at {corner} (ps)",
                  f"{'Lane':10} {'Mean':>7} {'Least':>7} {'Most':>7}"]
        for lane in lanes:
            mean = statistics.fmean(lane_registers[lane])
            leads = [mean - arrival for arrival in lane_srams[lane].values()]
            lines.append(f"{lane:10} {statistics.fmean(leads):7.1f} {min(leads):7.1f} {max(leads):7.1f}")
    return lines, problems


def main():
    arguments = parse_arguments()
    runs = [(mode, corner) for mode in arguments.modes for corner in CHECKS]
    check_inputs(arguments, runs)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in ("summary.txt", "clock_arrival.txt"):
        (arguments.out / name).unlink(missing_ok=True)

    # Read the top's sign-off report
    report, compared = None, "not compared: no sign-off report of the top was given"
    if arguments.signoff_report:
        try:
            report = json.loads(arguments.signoff_report.read_text())
        except (OSError, ValueError) as error:
            fail(f"not compared: cannot read {arguments.signoff_report} ({error})")
        compared = f"compared with {arguments.signoff_report} (verdict {report.get('verdict', 'unknown')})"
    say(compared)

    # Run the sessions
    say(f"{len(runs)} sessions, {arguments.jobs} side by side with {arguments.threads} threads each, in {arguments.out}")
    sources = snapshot(arguments, runs)
    started = time.time()
    sessions = run_all(arguments, runs)
    say(f"all sessions done in {time.time() - started:.0f} s")

    # Write the timing summary and the clock arrivals
    try:
        lines, problems = timing_summary(arguments, sessions, report, compared, sources)
        clock_lines, clock_problems = ([], []) if "func" not in arguments.modes else clock_summary(arguments, sessions)
    except Failure as error:
        fail(str(error))
    summary = arguments.out / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"summary in {summary}")
    if clock_lines:
        clocks = arguments.out / "clock_arrival.txt"
        clocks.write_text("\n".join(clock_lines) + "\n")
        print("\n".join(clock_lines), flush=True)
        say(f"clock arrivals in {clocks}")

    if problems or clock_problems:
        fail("; ".join(problems + clock_problems))
    say("pass")


if __name__ == "__main__":
    main()
