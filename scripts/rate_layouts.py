#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENTS = ["40_40_20_20", "40_30_40_30", "10_40_40_40", "drawn_2_39"]
FIGURE = re.compile(r"^FIGURE rate_(\S+)_x100 (\d+)$")
RATE_MISS = re.compile(r"^ERROR .*: rate segment \S+: tiles \d+ to \d+ took \d+ cycles, beyond one tile every \d+ cycles$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def read_log(path):
    figures = {}
    problems = []
    verdict = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            elif line.startswith("ERROR") and not RATE_MISS.match(line):
                problems.append(line)
            elif VERDICT.match(line):
                verdict = line
    missing = [segment for segment in SEGMENTS if segment not in figures]
    if missing:
        problems.append(f"no figure for {', '.join(missing)}")
    if verdict is None:
        problems.append("no bench verdict")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="tile intervals of the rate run over several row layouts")
    parser.add_argument("--limit", type=float, default=16.0)
    parser.add_argument("logs", nargs="+", help="LAYOUT=LOG")
    args = parser.parse_args()

    worst = {segment: (0, None) for segment in SEGMENTS}
    broken = False
    print(f"{'layout':<12}" + "".join(f"{segment:>14}" for segment in SEGMENTS))
    for entry in args.logs:
        layout, path = entry.split("=", 1)
        try:
            figures, problems = read_log(path)
        except OSError as error:
            figures, problems = {}, [str(error)]
        for problem in problems:
            print(f"RATE ERROR {layout}: {problem}")
            broken = True
        print(f"{layout:<12}" + "".join(f"{figures.get(segment, 0) / 100:>14.2f}" for segment in SEGMENTS))
        for segment in SEGMENTS:
            if figures.get(segment, 0) > worst[segment][0]:
                worst[segment] = (figures[segment], layout)

    print(f"{'worst':<12}" + "".join(f"{worst[segment][0] / 100:>14.2f}" for segment in SEGMENTS))
    print(f"{'at layout':<12}" + "".join(f"{str(worst[segment][1]):>14}" for segment in SEGMENTS))
    missed = [segment for segment in SEGMENTS if worst[segment][0] > args.limit * 100]
    if broken:
        print("RATE FAIL: a run did not give all its figures")
        return 1
    if missed:
        print(f"RATE FAIL: over {args.limit:g} cycles a tile in {', '.join(missed)}")
        return 1
    print(f"RATE PASS: at most {args.limit:g} cycles a tile in every segment and layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
