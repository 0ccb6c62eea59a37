#!/usr/bin/env python3
import argparse
import sys


def figures(path):
    """Skew, sink count and insertion of each clock in one flat session's results."""
    found = {}
    corner = mode = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "corner":
            corner = words[1]
        elif len(words) >= 2 and words[0] == "mode":
            mode = words[1]
        elif len(words) >= 5 and words[0] == "skew" and words[3] == "sinks":
            found[(corner, mode, "skew", words[1])] = float(words[2])
            found[(corner, mode, "sinks", words[1])] = int(words[4])
        elif len(words) >= 3 and words[0] == "insertion":
            found[(corner, mode, "insertion", words[1])] = float(words[2])
    if corner is None or mode is None:
        sys.exit(f"FAIL clocks: {path} names no corner or mode")
    if not found:
        sys.exit(f"FAIL clocks: {path} has no skew or insertion line")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the clock figures of flat sessions with a reference.")
    parser.add_argument("results", nargs="+", help="results files of the flat sessions")
    parser.add_argument("--reference", required=True, help="reference figures, one a line")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps that skew and insertion may differ")
    parser.add_argument("--write", action="store_true", help="write the reference from the results instead")
    args = parser.parse_args()

    measured = {}
    for path in args.results:
        measured.update(figures(path))

    if args.write:
        with open(args.reference, "w") as handle:
            for key in sorted(measured):
                handle.write(" ".join(key) + f" {measured[key]}\n")
        print(f"clocks: {len(measured)} figures written to {args.reference}")
        return 0

    reference = {}
    for line in open(args.reference):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5:
            sys.exit(f"FAIL clocks: unread line in {args.reference}: {line.strip()}")
        corner, mode, kind, clock, value = words
        reference[(corner, mode, kind, clock)] = int(value) if kind == "sinks" else float(value)

    failures = 0
    for key in sorted(set(reference) | set(measured)):
        name = " ".join(key)
        if key not in measured:
            failures += 1
            print(f"FAIL {name}: not in the results")
            continue
        if key not in reference:
            failures += 1
            print(f"FAIL {name}: {measured[key]} has no reference")
            continue
        if key[2] == "sinks":
            same = measured[key] == reference[key]
            text = f"{measured[key]} sinks, {reference[key]} in the reference"
        else:
            same = abs(measured[key] - reference[key]) <= args.tolerance
            text = (f"{measured[key]:.1f} ps, {reference[key]:.1f} in the reference, "
                    f"difference {measured[key] - reference[key]:+.1f}")
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} {name}: {text}")
    print(f"clocks: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
