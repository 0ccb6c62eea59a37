"""Checks a spliced DEF against its start: only the listed nets may differ."""

import argparse
import sys

from def_nets import read_def, read_names, tech_via_layers, via_layers, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("new_def")
    parser.add_argument("changed_nets")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that new wiring may use")
    args = parser.parse_args()

    start_lines, start_bounds, start_entries = read_def(args.start_def)
    new_lines, new_bounds, new_entries = read_def(args.new_def)
    changed = read_names(args.changed_nets)
    faults = []

    # SECTIONS
    # Everything outside NETS must match line for line, so each named section is
    # compared first and the remainder after.
    def section(lines, bounds, name):
        start, end = bounds[name]
        return lines[start:end + 1]

    def header_line(lines, bounds, word):
        return [line for line in lines[:bounds["VIAS"][0]] if line.startswith(word + " ")]

    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
        same = section(start_lines, start_bounds, name) == section(new_lines, new_bounds, name)
        print(f"{name:16} {'identical' if same else 'DIFFERENT'}")
        if not same:
            faults.append(f"{name} differs")
    for word in ("DIEAREA", "DESIGN", "UNITS"):
        same = header_line(start_lines, start_bounds, word) == header_line(new_lines, new_bounds, word)
        print(f"{word:16} {'identical' if same else 'DIFFERENT'}")
        if not same:
            faults.append(f"{word} differs")
    start_nets, start_end = start_bounds["NETS"]
    new_nets, new_end = new_bounds["NETS"]
    if start_lines[:start_nets] != new_lines[:new_nets] or start_lines[start_end:] != new_lines[new_end:]:
        faults.append("lines outside NETS differ")
    else:
        print(f"{'outside NETS':16} identical")

    # NETS
    start_by_name = dict(start_entries)
    new_by_name = dict(new_entries)
    changed_set = set(changed)
    unknown = changed_set - set(new_by_name)
    if unknown:
        faults.append(f"listed nets missing from the new DEF: {', '.join(sorted(unknown))}")
    dropped = set(start_by_name) - set(new_by_name)
    if dropped:
        faults.append(f"{len(dropped)} nets dropped, first {sorted(dropped)[0]}")
    extra = set(new_by_name) - set(start_by_name) - changed_set
    if extra:
        faults.append(f"{len(extra)} unlisted nets added, first {sorted(extra)[0]}")
    start_kept = [(name, entry) for name, entry in start_entries if name not in changed_set]
    new_kept = [(name, entry) for name, entry in new_entries if name not in changed_set]
    differing = [name for (name, entry), (other, other_entry) in zip(start_kept, new_kept)
                 if name != other or entry != other_entry]
    if differing or len(start_kept) != len(new_kept):
        faults.append(f"{len(differing)} unchanged nets differ or moved, first {differing[:1]}")
    else:
        print(f"unchanged nets   {len(start_kept)} identical and in order")

    # NEW WIRING
    defined = via_layers(new_lines, new_bounds)
    allowed = set(args.layers)
    layers = set()
    length = old_length = 0
    for name in changed:
        if name not in new_by_name:
            continue
        net_layers, vias, net_length = wiring(new_by_name[name])
        for via in vias:
            via_set = defined.get(via) or tech_via_layers(via)
            if via_set is None:
                faults.append(f"{name}: via {via} is defined nowhere")
                continue
            net_layers |= via_set
        outside = net_layers - allowed
        if outside:
            faults.append(f"{name}: wiring on {', '.join(sorted(outside))}")
        connections = " ".join(new_by_name[name]).split(" + ")[0].count("( ")
        if not net_layers and connections > 1:
            faults.append(f"{name}: no wiring")
        layers |= net_layers
        length += net_length
        if name in start_by_name:
            old_length += wiring(start_by_name[name])[2]

    units = int(next(line for line in new_lines if line.startswith("UNITS DISTANCE MICRONS")).split()[3])
    order = {name: index for index, name in enumerate(["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
                                                       "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"])}
    added = len(changed_set - set(start_by_name))
    print(f"changed nets: {len(changed)} ({added} new)")
    print(f"new wiring layers: {' '.join(sorted(layers, key=lambda layer: order.get(layer, 99)))}")
    print(f"new wire length: {length / units:.1f} um (these nets had {old_length / units:.1f} um)")
    if faults:
        print("DEF check FAILED:\n  " + "\n  ".join(faults))
        sys.exit(1)
    print("DEF check passed")


if __name__ == "__main__":
    main()
