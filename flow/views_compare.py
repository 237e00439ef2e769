#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        clock, port, check, slack = fields[:4]
        slacks[(clock, port, check)] = (None if slack == "none" else float(slack), fields[4] if len(fields) > 4 else "")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="timing models against flat timing, port by port")
    parser.add_argument("--reports", required=True, help="folder with flat_ports_CORNER.txt and model_ports_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = Path(args.reports)
    lines = ["Timing models against flat timing of the final netlist and SPEF, func mode.",
             "Worst slack through each port in ns; the difference is model minus flat.", "",
             f"{'corner':<16} {'clock':<9} {'port':<14} {'check':<5} {'flat':>8} {'model':>8} {'difference':>10}"]
    failures = []
    largest = {}
    for corner in args.corners:
        try:
            flat = read_slacks(reports / f"flat_ports_{corner}.txt")
            model = read_slacks(reports / f"model_ports_{corner}.txt")
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue
        if set(flat) != set(model):
            failures.append(f"{corner}: the flat and model reports list different ports")
        for key in sorted(flat, key=list(flat).index):
            clock, port, check = key
            flat_slack, flat_clock = flat[key]
            model_slack, model_clock = model.get(key, (None, ""))
            if flat_slack is None or model_slack is None:
                failures.append(f"{corner}: no {check} path through {port} in the "
                                f"{'flat timing' if flat_slack is None else 'model'}")
                continue
            if flat_clock != model_clock:
                failures.append(f"{corner}: {port} {check} meets {flat_clock} flat and {model_clock} in the model")
            difference = model_slack - flat_slack
            lines.append(f"{corner:<16} {clock:<9} {port:<14} {check:<5} {flat_slack:8.3f} {model_slack:8.3f} "
                         f"{difference:10.3f}")
            group = (corner, clock)
            if abs(difference) > abs(largest.get(group, (0.0, ""))[0]):
                largest[group] = (difference, f"{port} {check}")
            largest.setdefault(group, (0.0, ""))

    lines += ["", "Largest difference by corner and clock:"]
    for (corner, clock), (difference, where) in largest.items():
        lines.append(f"{corner:<16} {clock:<9} {difference:7.3f} ns {where}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(largest) - 1:]))
    for failure in failures:
        print(f"views compare: error: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
