#!/usr/bin/env python3
"""Checks the lane constraints' clock arrival against the flat timing."""
import argparse
import re
import sys

DIVIDED = ("clk_h", "clk_q")


def sdc_dict(text, name):
    match = re.search(rf"^set {name} \[dict create (.*)\]\s*$", text, re.M)
    if not match:
        raise ValueError(f"no 'set {name} [dict create ...]' line")
    found = {}
    for corner, body in re.findall(r"(\w+) \{([^}]*)\}", match.group(1)):
        words = body.split()
        found[corner] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    return found


def results(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["corner"], ["mode"]):
                found[words[0]] = words[1]
            elif words[:1] == ["lag"]:
                found[words[1]] = dict(zip(words[2::2], map(float, words[3::2])))
            elif words[:1] == ["end"]:
                found["end"] = True
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    failures = 0

    def item(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += not passed

    texts = {"func": open(args.func_sdc).read(), "shift": open(args.shift_sdc).read()}
    lags = {mode: sdc_dict(text, "pin_lag") for mode, text in texts.items()}
    ranges = {mode: sdc_dict(text, "lag_range") for mode, text in texts.items()}
    for path in args.results:
        session = results(path)
        if not session.get("end") or "corner" not in session or "mode" not in session:
            item(False, f"{path} is incomplete")
            continue
        corner, mode = session["corner"], session["mode"]
        if corner not in lags[mode] or corner not in ranges[mode]:
            item(False, f"{corner} {mode}: the lane constraints give no figure for this corner")
            continue
        window = ranges[mode][corner]
        for clock in DIVIDED:
            measured = session.get(clock)
            if measured is None or clock not in lags[mode][corner]:
                item(False, f"{corner} {mode} {clock}: no lag in {path} or in the constraints")
                continue
            lag = lags[mode][corner][clock]
            low, high = lag - window["setup"], lag + window["hold"]
            item(measured["early"] >= low and measured["late"] <= high,
                 f"{corner} {mode} {clock}: flat lag {measured['early']:.1f} to {measured['late']:.1f} ps "
                 f"(mean {measured['mean']:.1f}), constraints {low:.1f} to {high:.1f} ps")
    print(f"lag: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
