#!/usr/bin/env python3
import argparse
import re
import sys

LANES = [f"u_lane{lane}" for lane in range(8)]
FAMILY = ["clk_smp", "clk_h", "clk_q"]
SKEW_MAX_PS = 100.0
CROSSING_MAX_PS = 100.0


def read_results(path):
    with open(path) as results:
        lines = [line.split() for line in results if line.strip()]
    header = {words[0]: words[1] for words in lines if len(words) == 2 and words[0] in ("corner", "mode")}
    complete = bool(lines) and lines[-1] == ["end"]
    return header, lines, complete


def judge_cap(paths):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    for path in paths:
        header, lines, complete = read_results(path)
        name = f"{header.get('corner', '?')} {header.get('mode', '?')}"
        if not complete:
            fail(f"{name}: {path} ends early")
        rows = {words[1]: words for words in lines if words[0] == "cap"}
        for lane in LANES:
            if lane not in rows:
                fail(f"{name} cap {lane}: missing")
                continue
            text = " ".join(rows[lane])
            for kind in ("data", "nb", "scan"):
                part = re.search(rf" {kind} pins (\d+)(.*?)(?= (data|nb|scan) pins |$)", text)
                if part is None:
                    fail(f"{name} cap {lane} {kind}: no figures")
                    continue
                for check in ("setup", "hold"):
                    figure = re.search(rf" {check} (-?[0-9.]+) endpoints (\d+) at (\S+)", part.group(2))
                    if figure is None:
                        fail(f"{name} cap {lane} {kind} {check}: no timed path")
                        continue
                    slack, endpoints, endpoint = float(figure.group(1)), int(figure.group(2)), figure.group(3)
                    line = f"{name} cap {lane} {check} {slack:+.1f} ps at {endpoint} ({kind}, {endpoints} endpoints)"
                    if slack < 0:
                        fail(line)
                    else:
                        print(f"PASS {line}")
    if failures:
        print(f"FAIL lane capture: {len(failures)} failures")
        return 1
    print("lane capture: every lane's u_lms.cap_* registers meet setup and hold")
    return 0


def judge_shift(paths):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    for path in paths:
        header, lines, complete = read_results(path)
        name = f"{header.get('corner', '?')} {header.get('mode', '?')}"
        if not complete:
            fail(f"{name}: {path} ends early")
        skews = {words[1]: words for words in lines if words[0] == "skew"}
        for clock in FAMILY:
            if clock not in skews:
                fail(f"{name} skew {clock}: missing")
                continue
            skew = float(skews[clock][2])
            line = f"{name} skew {clock} {skew:.1f} ps over {skews[clock][4]} sinks, at most {SKEW_MAX_PS:.0f}"
            if skew > SKEW_MAX_PS:
                fail(line)
            else:
                print(f"PASS {line}")
        crossings = {(words[1], words[2]): words for words in lines if words[0] == "crossing"}
        for divided in ("clk_h", "clk_q"):
            for pair in (("clk_smp", divided), (divided, "clk_smp")):
                words = crossings.get(pair)
                if words is None or words[3] == "none":
                    fail(f"{name} crossing {pair[0]} {pair[1]}: no register pair")
                    continue
                difference = float(words[3])
                line = (f"{name} crossing {pair[0]} {pair[1]} {difference:.1f} ps over {words[5]} pairs"
                        f" ({words[7]} to {words[9]}), at most {CROSSING_MAX_PS:.0f}")
                if difference > CROSSING_MAX_PS:
                    fail(line)
                else:
                    print(f"PASS {line}")
    if failures:
        print(f"FAIL clocks in shift: {len(failures)} failures")
        return 1
    print("clocks in shift: skew and crossing difference within their limits")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["cap", "shift"])
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()
    if arguments.check == "cap":
        return judge_cap(arguments.results)
    return judge_shift(arguments.results)


if __name__ == "__main__":
    sys.exit(main())
