#!/usr/bin/env python3
# ===========================================================================
# check_logs.py: fail a stage on what its logs and reports show
# ===========================================================================
"""Scan the OpenROAD-flow-scripts logs of one stage.

A stage fails on any tool error, on an SDC command that matched nothing or
was not applied (the SDC is read at synthesis and again after the clock
tree), and on placement violations left after legalisation. Unconstrained
endpoints stop the floorplan stage itself (flow/floorplan.tcl).
"""
import glob
import os
import re
import sys

STAGE_LOGS = {
    "synth": ["1_*.log"],
    "floorplan": ["2_*.log"],
    "place": ["3_*.log"],
    "cts": ["4_*.log"],
    "groute": ["5_1_*.log"],
    "route": ["5_2_*.log", "5_3_*.log"],
    "eco": ["5_4_*.log"],
    "eco-names": ["5_5_*.log"],
    "final": ["6_*.log"],
    "probe": ["probe.log"],
}

FATAL = [
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "tool error"),
    (re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects|not allowed)"),
     "SDC command matched nothing"),
    (re.compile(r"Placement violations [1-9]\d*"), "placement violations"),
    (re.compile(r"floorplan_check: FAIL"), "illegal macro or open supply"),
]


# The ECO stage runs the router again after DRT-1231 (a pin without an
# access point), once the net at that pin has lost its wires, and says so
# with FLW-0961 naming the pin. Such an error is handled; any other is not.
NO_ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
RETRIED = re.compile(r"\[INFO FLW-0961\] eco.tcl: \S+ at (\S+) loses its wires")


def main():
    logs, stage = sys.argv[1], sys.argv[3]
    paths = []
    for pattern in STAGE_LOGS[stage]:
        paths += sorted(glob.glob(os.path.join(logs, pattern)))
    if not paths:
        sys.exit(f"check_logs: no {stage} logs in {logs}")
    failures = []
    for path in paths:
        lines = list(open(path, errors="replace"))
        retried = set()
        if stage == "eco":
            retried = {m.group(1) for line in lines for m in [RETRIED.search(line)] if m}
        for number, line in enumerate(lines, start=1):
            no_access = NO_ACCESS.search(line)
            if no_access and no_access.group(1) in retried:
                continue
            for pattern, meaning in FATAL:
                if pattern.search(line):
                    failures.append(f"{os.path.basename(path)}:{number}: {meaning}: {line.strip()}")
    for failure in failures[:40]:
        print(failure)
    if failures:
        sys.exit(f"check_logs: {stage} failed with {len(failures)} findings")
    print(f"check_logs: {stage} clean in {len(paths)} logs")


if __name__ == "__main__":
    main()
