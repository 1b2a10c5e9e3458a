#!/usr/bin/env python3
# Port cycles of a lane case under another model

import argparse
import os
import sys


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def port_text(entry):
    return "rec_ready %d span_valid %d line_done %d cfg_ack %d span_data %012x" % (
        entry >> 51 & 1, entry >> 50 & 1, entry >> 49 & 1, entry >> 48 & 1, entry & ((1 << 48) - 1))


def main():
    parser = argparse.ArgumentParser(description="Run a lane case's commands through the cycle model of MODEL and "
                                                 "compare every port change with the case's lane_cycles.hex.")
    parser.add_argument("model", help="folder holding ebe_model.py and lane_cycles.py")
    parser.add_argument("case", help="case folder holding lane_commands.hex and lane_cycles.hex")
    options = parser.parse_args()

    sys.path.insert(0, os.path.abspath(options.model))
    from lane_cycles import LaneBench

    # Replay the commands as the generator does, after the setup word
    commands = read_hex(os.path.join(options.case, "lane_commands.hex"))
    limit = commands[0] & 0xFFFFFFFF
    timeline = LaneBench(commands[1:], limit).run()
    replayed = [cycle << 64 | rec_ready << 51 | span_valid << 50 | line_done << 49 | cfg_ack << 48 | span_data
                for cycle, (rec_ready, span_valid, span_data, line_done, cfg_ack) in timeline]
    stored = read_hex(os.path.join(options.case, "lane_cycles.hex"))
    name = os.path.basename(os.path.normpath(options.case))
    print("%s: %d port changes from %s, %d in lane_cycles.hex" % (name, len(replayed), options.model, len(stored)))

    # Report the first cycle where the two disagree
    for index, (mine, theirs) in enumerate(zip(replayed, stored)):
        if mine != theirs:
            print("%s: DIFFERENT from change %d: cycle %d %s, lane_cycles.hex has cycle %d %s" % (
                name, index, mine >> 64, port_text(mine), theirs >> 64, port_text(theirs)))
            return 1
    if len(replayed) != len(stored):
        print("%s: DIFFERENT after change %d: one list ends early" % (name, min(len(replayed), len(stored))))
        return 1
    spans = sum(1 for entry in replayed if entry >> 50 & 1)
    print("%s: SAME in every cycle up to %d, %d changes with span_valid high" % (name, replayed[-1] >> 64, spans))
    return 0


if __name__ == "__main__":
    sys.exit(main())
