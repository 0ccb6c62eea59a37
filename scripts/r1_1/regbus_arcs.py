#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Constraint arcs, which make an input pin an endpoint of the related clock.
CONSTRAINTS = re.compile(r"^(setup|hold|recovery|removal|non_seq_setup|non_seq_hold)_(rising|falling)$")


def groups(text, keyword):
    """Yield (name, body) of every top-level KEYWORD("name") { ... } group in text."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]
        position = index


def pin_arcs(path, cell):
    """Pins of the cell with the set of (related pin, timing type) of their arcs."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    bodies = [body for name, body in groups(text, r"\bcell") if name == cell]
    if len(bodies) != 1:
        raise ValueError(f"{path} has {len(bodies)} cells named {cell}")
    pins = {}

    def read_pins(body):
        for name, pin_body in groups(body, r"\bpin"):
            arcs = set()
            for _, timing in groups(pin_body, r"\btiming"):
                related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                arcs.add((related.group(1) if related else "?", kind.group(1) if kind else "combinational"))
            pins[name] = arcs

    # The search runs through bus groups too, so bus bits are found with the rest.
    read_pins(bodies[0])
    return pins


def bus_clocks_of(pins, name):
    """Clocks of the constraint arcs of the other bits of a pin's bus."""
    if "[" not in name:
        return set()
    bus = name.split("[")[0]
    return {related for other, arcs in pins.items() if other != name and other.split("[")[0] == bus
            for related, kind in arcs if CONSTRAINTS.match(kind)}


def main():
    parser = argparse.ArgumentParser(description="register-bus pin arcs of a new view against the old one")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cell", default="dfe_lane")
    parser.add_argument("--pins", nargs="+", required=True, help="pin names, * allowed")
    args = parser.parse_args()

    try:
        old = pin_arcs(args.old, args.cell)
        new = pin_arcs(args.new, args.cell)
    except (OSError, ValueError) as error:
        print(f"FAIL register-bus arcs: {error}")
        return 1

    print(f"register-bus arcs: {args.new} against {args.old}")
    failures = 0
    checked = 0
    clocks = {}
    for pattern in args.pins:
        names = sorted(name for name in set(old) | set(new) if fnmatch.fnmatchcase(name, pattern))
        if not names:
            print(f"FAIL {pattern}: no such pin in either view")
            failures += 1
        for name in names:
            if name not in new or name not in old:
                print(f"FAIL {name}: only in {args.old if name in old else args.new}")
                failures += 1
                continue
            checked += 1
            old_clocks = {related for related, kind in old[name] if CONSTRAINTS.match(kind)}
            # A bit that 1.0 left unread may be timed as the other bits of its bus were in 1.0.
            bus_clocks = bus_clocks_of(old, name) if not old_clocks else set()
            for related, kind in sorted(new[name]):
                if CONSTRAINTS.match(kind) and related in bus_clocks:
                    print(f"NOTE {name}: {kind} arc to {related}, unread in 1.0 and now timed as the rest of its bus")
                elif CONSTRAINTS.match(kind) and related not in old_clocks:
                    print(f"FAIL {name}: {kind} arc to {related}, a clock that 1.0 does not time it against")
                    failures += 1
                elif (related, kind) not in old[name]:
                    print(f"NOTE {name}: new {kind} arc from {related}")
            for related, kind in sorted(old[name] - new[name]):
                print(f"NOTE {name}: {kind} arc to {related} of 1.0 is gone")
            for related in {related for related, kind in new[name] if CONSTRAINTS.match(kind)}:
                clocks[related] = clocks.get(related, 0) + 1
    summary = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
    if failures:
        print(f"FAIL register-bus arcs: {failures} failures on {checked} pins")
        return 1
    print(f"PASS register-bus arcs: {checked} pins, no new related clock (pins by clock: {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
