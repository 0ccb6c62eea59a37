"""Reading of a DEF written by the layout tool, by section and by net."""

import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def read_lines(path):
    with open(path, newline="") as file:
        return file.read().split("\n")


def section_bounds(lines, name):
    """First and last line index of a section, its count line and END line included."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;$", line):
            start = index
        elif start is not None and line == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise ValueError(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    """Entries of a NETS section as (name, lines), in file order."""
    entries = []
    index = start + 1
    while index < end:
        match = re.match(r"^    - (\S+)", lines[index])
        if not match:
            raise ValueError(f"line {index + 1}: no net entry starts here: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise ValueError(f"line {first + 1}: net {match.group(1)} does not end")
        entries.append((match.group(1), lines[first:index + 1]))
        index += 1
    return entries


def read_def(path):
    """The lines of a DEF, the bounds of each section and the entries of its NETS."""
    lines = read_lines(path)
    bounds = {name: section_bounds(lines, name) for name in SECTIONS}
    start, end = bounds["NETS"]
    entries = net_entries(lines, start, end)
    count = int(lines[start].split()[1])
    if count != len(entries):
        raise ValueError(f"{path}: NETS gives {count} nets and holds {len(entries)}")
    return lines, bounds, entries


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


# WIRING
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
STEP = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)(.*)")


def wiring(entry_lines):
    """Layers, via names and wire length (database units) of one net's routing."""
    layers = set()
    vias = set()
    length = 0
    for line in entry_lines:
        match = STEP.search(line)
        if not match:
            continue
        layers.add(match.group(1))
        rest = match.group(2)
        if "RECT" in rest:
            continue
        points = []
        x = y = None
        for point in POINT.finditer(rest):
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            length += abs(x2 - x1) + abs(y2 - y1)
        tail = POINT.sub(" ", rest).split()
        for word in tail:
            if word not in ("MASK", ";") and not word.isdigit():
                vias.add(word)
    return layers, vias, length


def via_layers(lines, bounds):
    """Layers of each via that the DEF defines, by name."""
    start, end = bounds["VIAS"]
    layers = {}
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            names = set(found[0]) if found else set(re.findall(r"\+ RECT (\S+)", line))
            layers[match.group(1)] = names
    return layers


def tech_via_layers(name):
    """Layers of a via of the technology, named VIA12 to VIA9Pad."""
    match = re.match(r"^VIA(\d)(\d|Pad)$", name)
    if not match:
        return None
    low = int(match.group(1))
    high = match.group(2) if match.group(2) == "Pad" else f"M{match.group(2)}"
    return {f"M{low}", f"V{low}", high}
