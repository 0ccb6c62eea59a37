#!/usr/bin/env python3
import argparse
import sys


def mask_flops(path):
    """Flops whose D pin the connection list moves to a new net."""
    flops = []
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] == "connect" and words[2] == "D" and words[1].endswith("_flop"):
            flops.append(words[1])
    return flops


def traced(chains, path, top, count):
    modules = chains.parse_netlist(path)
    if top not in modules:
        sys.exit(f"FAIL chains: no module {top} in {path}")
    return [chains.trace(modules[top], f"scan_in[{index}]", f"scan_out[{index}]", {}) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Compares the scan chains of a rewired lane with its start.")
    parser.add_argument("--scan-scripts", required=True, help="folder of chains.py")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--final", required=True, help="netlist of the rewired layout")
    parser.add_argument("--rewire", required=True, help="the connection list")
    parser.add_argument("--top", default="dfe_lane")
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    sys.path.insert(0, args.scan_scripts)
    import chains

    failures = 0
    start = traced(chains, args.start, args.top, args.chains)
    final = traced(chains, args.final, args.top, args.chains)

    # CHAIN ORDER
    for index, (before, after) in enumerate(zip(start, final)):
        if before.error or after.error:
            failures += 1
            print(f"FAIL chain {index}: start {before.error or 'traced'}, final {after.error or 'traced'}")
            continue
        stages = (before.own_flops, before.own_lockups, before.inversions % 2)
        if stages == (after.own_flops, after.own_lockups, after.inversions % 2):
            print(f"PASS chain {index}: {after.length} stages and {after.lockups} lockup latches "
                  f"in the order of the start")
            continue
        failures += 1
        where = next((position for position, pair in enumerate(zip(before.own_flops, after.own_flops))
                      if pair[0] != pair[1]), min(len(before.own_flops), len(after.own_flops)))
        print(f"FAIL chain {index}: {after.length} stages against {before.length} at the start, "
              f"first difference at stage {where + 1}")

    # MASK FLOPS
    flops = mask_flops(args.rewire)
    if not flops:
        failures += 1
        print(f"FAIL chains: {args.rewire} moves the D pin of no flop")
    place = {name: (index, position) for index, chain in enumerate(final)
             for position, name in enumerate(chain.own_flops)}
    for flop in flops:
        if flop in place:
            print(f"PASS {flop}: chain {place[flop][0]} stage {place[flop][1] + 1}")
        else:
            failures += 1
            print(f"FAIL {flop}: on no traced chain of {args.final}")

    print(f"chains: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
