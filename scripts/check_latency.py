#!/usr/bin/env python3
# ===========================================================================
# check_latency.py: pixel latency figures of the bench logs
# ===========================================================================
import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^INFO (\S+): (\d+) pixels, latency( after the completing beat)? (\d+) to (\d+) cycles\s*$")
SEGMENTS = re.compile(r"^INFO (\S+): \d+ segments, \d+ corr, \d+ bmode, (\d+) color,")
THROUGHPUT = re.compile(r"^FIGURE pixels_per_cycle ([\d.]+)\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
LATENCY_ERROR = re.compile(r"^ERROR .*latency", re.IGNORECASE)


def log_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(os.path.join(path, name) for name in os.listdir(path)
                           if name.startswith("run.") and name.endswith(".log"))
            if not found:
                print(f"check_latency: no run.*.log in {path}")
            files.extend(found)
        else:
            files.append(path)
    return files


def read_log(path):
    run = {"summaries": [], "colors": None, "throughput": None, "verdict": None, "errors": []}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SUMMARY.match(line)
            if match:
                test, pixels, after_beat, low, high = match.groups()
                run["summaries"].append((test, int(pixels), bool(after_beat), int(low), int(high)))
                continue
            match = SEGMENTS.match(line)
            if match:
                run["colors"] = int(match.group(2))
                continue
            match = THROUGHPUT.match(line)
            if match:
                run["throughput"] = float(match.group(1))
                continue
            match = VERDICT.match(line)
            if match and run["verdict"] is None:
                run["verdict"] = match.group(1)
                continue
            if LATENCY_ERROR.match(line):
                run["errors"].append(line)
    return run


def main():
    parser = argparse.ArgumentParser(description="Latency figures of bench logs")
    parser.add_argument("logs", nargs="+", help="bench run logs, or folders of run.*.log")
    parser.add_argument("--latency", type=int, default=21, help="cycles, exact on the continuous stream")
    parser.add_argument("--stream-test", default="workload", help="test of the continuous stream")
    args = parser.parse_args()

    files = log_files(args.logs)
    if not files:
        print("check_latency: no bench logs")
        sys.exit(1)

    failed = False
    stream_checked = False
    for path in files:
        try:
            run = read_log(path)
        except OSError as error:
            print(f"check_latency: cannot read {path}: {error.strerror}")
            failed = True
            continue
        name = os.path.basename(path)

        if run["verdict"] is None:
            print(f"check_latency: {name} has no BENCH PASS or BENCH FAIL line, the run did not finish")
            failed = True
        elif run["verdict"] == "FAIL":
            print(f"check_latency: {name} ends in BENCH FAIL")
            failed = True
        for line in run["errors"][:10]:
            print(f"check_latency: {name}: {line}")
        if run["errors"]:
            failed = True

        for test, pixels, after_beat, low, high in run["summaries"]:
            exact = test == args.stream_test and not after_beat
            verdict = "PASS"
            if pixels == 0 or high > args.latency:
                verdict = "FAIL"
            if exact:
                stream_checked = True
                if low != args.latency or high != args.latency:
                    verdict = "FAIL"
                if run["colors"] is None or run["colors"] != pixels:
                    print(f"check_latency: {name}: {pixels} pixels timed, "
                          f"{run['colors']} expected from its segment line")
                    verdict = "FAIL"
                if run["throughput"] is None or run["throughput"] < 1.0:
                    print(f"check_latency: {name}: pixels_per_cycle {run['throughput']}, "
                          "the stream is not continuous")
                    verdict = "FAIL"
            limit = f"exactly {args.latency}" if exact else f"at most {args.latency}"
            print(f"check_latency {test} pixels {pixels} latency_min {low} latency_max {high} "
                  f"limit {limit} {verdict}")
            failed = failed or verdict == "FAIL"

    if not stream_checked:
        print(f"check_latency: no latency figure of test={args.stream_test} in {' '.join(args.logs)}")
        failed = True

    if failed:
        print("check_latency: FAIL")
        sys.exit(1)
    print(f"check_latency: PASS, {len(files)} log{'s' if len(files) > 1 else ''}")


if __name__ == "__main__":
    main()
