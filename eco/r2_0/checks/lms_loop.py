#!/usr/bin/env python3
"""Checks the LMS loop figure of every bench run against its bound."""
import argparse
import pathlib
import re
import sys

LOOP = re.compile(r"^LMS loop (\d+) clk_smp cycles from lane input to coefficient register")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=int, required=True, help="the longest loop allowed, in clk_smp cycles")
    parser.add_argument("--runs", required=True, help="the bench's plusargs file, one run a line")
    parser.add_argument("--logs", required=True, help="the folder of the runs' logs")
    args = parser.parse_args()

    failures = 0

    def item(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += not passed

    try:
        runs = [line.split() for line in open(args.runs) if line.strip()]
    except OSError as error:
        print(f"FAIL loop: {args.runs} cannot be read ({error.strerror})")
        return 1
    if not runs:
        item(False, f"loop: {args.runs} names no run")
    worst = 0
    for words in runs:
        name = ",".join(word.lstrip("+") for word in words)
        label = ",".join(word.lstrip("+") for word in words if not word.startswith("+period_ns="))
        log = pathlib.Path(args.logs) / f"{name}.log"
        if not log.is_file():
            item(False, f"{label}: no log {log}")
            continue
        figures = [int(match.group(1)) for match in map(LOOP.match, log.read_text(errors="replace").splitlines())
                   if match]
        if len(figures) != 1:
            item(False, f"{label}: {len(figures)} LMS loop lines in {log}, not one")
            continue
        worst = max(worst, figures[0])
        item(0 < figures[0] <= args.bound,
             f"{label}: LMS loop {figures[0]} clk_smp cycles (at most {args.bound}, and an update seen)")
    print(f"loop: longest {worst} clk_smp cycles over {len(runs)} runs, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
