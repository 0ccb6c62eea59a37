"""Copy of the start DEF with the changed nets taken from the routed scratch DEF."""

import argparse
import re
import sys

from def_nets import read_def, read_names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("routed_def")
    parser.add_argument("changed_nets")
    parser.add_argument("out_def")
    parser.add_argument("--drop-rule", default=None)
    args = parser.parse_args()

    lines, bounds, entries = read_def(args.start_def)
    routed_lines, routed_bounds, routed_entries = read_def(args.routed_def)
    changed = set(read_names(args.changed_nets))
    routed = dict(routed_entries)
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"the routed DEF has no entry for {', '.join(missing)}")

    # The routed DEF may name a via that the start DEF does not define.
    via_start, via_end = bounds["VIAS"]
    routed_via_start, routed_via_end = routed_bounds["VIAS"]
    if lines[via_start:via_end + 1] != routed_lines[routed_via_start:routed_via_end + 1]:
        sys.exit("the routed DEF defines other vias than the start DEF")

    # NETS
    # The writer orders nets by name, and a new net takes its place in that order, so
    # that the database read from the result writes the same DEF back.
    start, end = bounds["NETS"]
    names = [name for name, entry in entries]
    start_nets = dict(entries)
    added = [name for name, entry in routed_entries if name in changed and name not in start_nets]
    order = sorted(names + added) if names == sorted(names) else names + added
    nets = []
    # The fix is routed under a wide-spacing rule that the start DEF does not define. Its
    # wires have the default width, so a taper to that rule is dropped.
    taper = re.compile(r" TAPERRULE " + re.escape(args.drop_rule) + r" +") if args.drop_rule else None
    for name in order:
        if name in changed:
            nets.extend(taper.sub(" ", line) if taper else line for line in routed[name])
        else:
            nets.extend(start_nets[name])
    count = f"NETS {len(order)} ;"

    with open(args.out_def, "w", newline="") as file:
        file.write("\n".join(lines[:start] + [count] + nets + lines[end:]))
    print(f"splice: {len(changed) - len(added)} nets replaced, {len(added)} nets added, {count}")


if __name__ == "__main__":
    main()
