#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE slice_cycles (\d+)\s*$")
OBSERVED = re.compile(r"^slice_cycles: decoder 0 (\d+), decoder 1 (\d+); bench bounds (\d+) to (\d+) core cycles\s*$")
# The cycles runs read the largest count after each frame instead, with no bench bounds.
STEP = re.compile(r"^slice_cycles (after [^:]+): decoder 0 (\d+), decoder 1 (\d+)\s*$")


def judge(path, limit):
    """Faults of one bench log, and its figure."""
    text = Path(path).read_text(errors="replace")
    figures = []
    observed = []
    steps = []
    verdict = None
    for line in text.splitlines():
        line = line.strip()
        if match := FIGURE.match(line):
            figures.append(int(match.group(1)))
        elif line.startswith("FIGURE slice_cycles"):
            return [f"{path}: cannot read '{line}'"], None
        if match := OBSERVED.match(line):
            observed.append([int(value) for value in match.groups()])
        elif match := STEP.match(line):
            steps.append((match.group(1), int(match.group(2)), int(match.group(3))))
        elif line.startswith("slice_cycles:") or line.startswith("slice_cycles after"):
            return [f"{path}: cannot read '{line}'"], None
        if line.startswith("BENCH "):
            verdict = line
    if steps and not observed:
        return judge_steps(path, limit, figures, steps, verdict)
    if len(figures) != 1 or len(observed) != 1:
        return [f"{path}: {len(figures)} slice_cycles figures and {len(observed)} observation lines, expected one each"], None

    figure = figures[0]
    decoder0, decoder1, lower, upper = observed[0]
    faults = []
    if figure != max(decoder0, decoder1):
        faults.append(f"{path}: the figure {figure} is not the larger of the decoders' {decoder0} and {decoder1}")
    if not lower <= figure <= upper:
        faults.append(f"{path}: the figure {figure} lies outside the bench's bounds {lower} to {upper}")
    if figure > limit:
        faults.append(f"{path}: {figure} cycles a slice, over the limit of {limit}")
    if verdict != "BENCH PASS":
        faults.append(f"{path}: the run ended '{verdict or 'without a verdict'}'")
    print(f"{path}: {figure} cycles a slice (decoders {decoder0} and {decoder1}, bench bounds {lower} to {upper})")
    return faults, figure


def judge_steps(path, limit, figures, steps, verdict):
    """Faults of a cycles run, which reads the counts after each frame."""
    if len(figures) != 1:
        return [f"{path}: {len(figures)} slice_cycles figures, expected one"], None
    figure = figures[0]
    largest = max(max(decoder0, decoder1) for _, decoder0, decoder1 in steps)
    faults = []
    if figure != largest:
        faults.append(f"{path}: the figure {figure} is not the largest count {largest} of its {len(steps)} readings")
    for when, decoder0, decoder1 in steps:
        if max(decoder0, decoder1) > limit:
            faults.append(f"{path}: {max(decoder0, decoder1)} cycles a slice {when}, over the limit of {limit}")
    if verdict != "BENCH PASS":
        faults.append(f"{path}: the run ended '{verdict or 'without a verdict'}'")
    print(f"{path}: {figure} cycles a slice over {len(steps)} readings")
    return faults, figure


def main():
    parser = argparse.ArgumentParser(description="the slice cycles that the testbench measured, against the limit")
    parser.add_argument("logs", nargs="+", help="testbench logs of runs that print the figure")
    parser.add_argument("--limit", type=int, default=760)
    args = parser.parse_args()

    faults = []
    figures = []
    for path in args.logs:
        try:
            found, figure = judge(path, args.limit)
        except OSError as error:
            found, figure = [f"cannot read {path}: {error.strerror}"], None
        faults.extend(found)
        if figure is not None:
            figures.append(figure)

    for fault in faults:
        print(f"error: {fault}")
    if faults or not figures:
        print("throughput FAIL")
        return 1
    print(f"throughput PASS: at most {max(figures)} cycles a slice, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
