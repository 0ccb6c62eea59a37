#!/usr/bin/env python3
import argparse
import re
import sys

DIE_AREA_MAX_UM2 = 66000.0
CHANNEL_MAX_UM = 12.0
COLUMN_PITCH_UM = 62.208
M6_SHARE_MIN = 1.0 / 3.0
TOP_SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
POWER_ONLY_LAYERS = {"M8", "M9"}
SOUTH_ROW = [0, 1, 2, 3]
NORTH_ROW = [7, 6, 5, 4]

failures = []


def report(ok, item, text):
    line = f"{'PASS' if ok else 'FAIL'} {item}: {text}"
    print(line)
    if not ok:
        failures.append(line)


# LEF
def read_lef_layers(path):
    """Wire width of each routing layer and the layers of each via."""
    widths = {}
    via_layers = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and len(words) == 3:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = set()
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2:
                if via is not None and words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    return widths, via_layers


def read_lane_lef(path, macro):
    """Size, M6 obstructions and M6 pin shapes of the lane, in um."""
    size = None
    blocked = []
    inside = False
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] in ("OBS", "PORT"):
                section = words[0]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section and layer == "M6":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                blocked.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] == "END" and len(words) == 1:
                section = None
                layer = None
            elif words[0] == "END" and words[1] == macro:
                inside = False
    if size is None:
        sys.exit(f"FAIL lane LEF: no macro {macro} with a size in {path}")
    return size, blocked


# DEF
class Def:
    def __init__(self, path, wires=True):
        self.path = path
        self.wires = wires
        self.die = None
        self.units = 1000.0
        self.components = {}
        self.pins = {}
        self.tracks_m6 = []
        self.vias = {}
        self.signal_wires = []
        self.special_layers = {}
        self.parse()

    def parse(self):
        section = None
        text = open(self.path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if die is None:
            sys.exit(f"FAIL {self.path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())
        for match in re.finditer(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6 ;", text, re.M):
            start, count, step = (int(value) for value in match.groups())
            self.tracks_m6 = [(start + index * step) / self.units for index in range(count)]
        statement = []
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] in ("SPECIALNETS", "NETS") and not self.wires:
                break
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] == ";":
                self.statement(section, statement)
                statement = []

    def statement(self, section, words):
        if not words or words[0] != "-":
            return
        name = words[1]
        if section == "VIAS":
            if "LAYERS" in words:
                index = words.index("LAYERS")
                self.vias[name] = set(words[index + 1:index + 4])
            return
        if section == "COMPONENTS":
            master = words[2]
            for keyword in ("FIXED", "PLACED"):
                if keyword in words:
                    index = words.index(keyword)
                    x, y = int(words[index + 2]), int(words[index + 3])
                    self.components[name] = (master, x / self.units, y / self.units, words[index + 5])
            return
        if section == "PINS":
            layer = None
            shape = None
            place = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    shape = tuple(int(words[index + offset]) / self.units for offset in (3, 4, 7, 8))
                elif word in ("FIXED", "PLACED") and words[index + 1] == "(":
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units,
                             words[index + 5])
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[name] = {"layer": layer, "shape": shape, "place": place, "use": use}
            return
        if section == "SPECIALNETS":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = set(word for word in words if re.fullmatch(r"M\d+", word))
            for index, word in enumerate(words):
                if word in self.vias:
                    layers |= {layer for layer in self.vias[word] if layer.startswith("M")}
            self.special_layers[name] = (use, layers)
            return
        if section == "NETS":
            self.net_wires(name, words)

    def net_wires(self, name, words):
        """Each wire of a signal net as (net, layer, points, via, rect)."""
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                index += 2
                if index < len(words) and re.fullmatch(r"\d+", words[index]):
                    index += 1
                points = []
                via = None
                rect = None
                last = [None, None]
                while index < len(words) and words[index] not in ("NEW", ";", "+"):
                    if words[index] == "(":
                        end = words.index(")", index)
                        values = words[index + 1:end]
                        x = last[0] if values[0] == "*" else int(values[0]) / self.units
                        y = last[1] if values[1] == "*" else int(values[1]) / self.units
                        last = [x, y]
                        points.append((x, y))
                        index = end + 1
                    elif words[index] == "RECT":
                        values = [int(value) / self.units for value in words[index + 2:index + 6]]
                        rect = values
                        index += 7
                    elif words[index] == "VIRTUAL":
                        index += 1
                    else:
                        via = words[index]
                        index += 1
                self.signal_wires.append((name, layer, points, via, rect))
            else:
                index += 1


# GEOMETRY
def lane_transform(orient, x, y, size):
    """Maps a point of the lane's frame into the top for a placement at x, y."""
    width, height = size
    if orient == "N":
        return lambda px, py: (x + px, y + py)
    if orient == "FS":
        return lambda px, py: (x + px, y + height - py)
    if orient == "S":
        return lambda px, py: (x + width - px, y + height - py)
    if orient == "FN":
        return lambda px, py: (x + width - px, y + py)
    sys.exit(f"FAIL lane orientation {orient}: not handled")


def rect_in_top(transform, rect):
    x0, y0 = transform(rect[0], rect[1])
    x1, y1 = transform(rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(pin, die):
    x, y, _ = pin["place"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def lanes_of(design):
    lanes = {}
    for name, (master, x, y, orient) in design.components.items():
        match = re.fullmatch(r"u_lane(\d)", name)
        if match and master == "dfe_lane":
            lanes[int(match.group(1))] = (x, y, orient)
    if sorted(lanes) != list(range(8)):
        sys.exit(f"FAIL {design.path}: lanes {sorted(lanes)} placed, not u_lane0 to u_lane7")
    return lanes


def column_of(x, columns, width):
    """Column whose lane box is nearest to x (inside counts as 0)."""
    def distance(column):
        left = columns[column]
        return max(left - x, 0.0, x - (left + width))
    return min(range(len(columns)), key=distance)


# CHECKS
def check_outline(design, lanes, size):
    die = design.die
    area = (die[2] - die[0]) * (die[3] - die[1])
    report(area <= DIE_AREA_MAX_UM2 + 1e-6, "die area",
           f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {area:.1f} um2, limit {DIE_AREA_MAX_UM2:.0f}")

    for row_name, row in (("south", SOUTH_ROW), ("north", NORTH_ROW)):
        for left, right in zip(row, row[1:]):
            pitch = lanes[right][0] - lanes[left][0]
            report(abs(pitch - COLUMN_PITCH_UM) < 0.0005, f"column pitch u_lane{left} to u_lane{right}",
                   f"{pitch:.3f} um, must be {COLUMN_PITCH_UM}")
            channel = lanes[right][0] - (lanes[left][0] + size[0])
            report(0 <= channel <= CHANNEL_MAX_UM, f"channel u_lane{left} to u_lane{right}",
                   f"{channel:.3f} um, at most {CHANNEL_MAX_UM}")
    for south, north in zip(SOUTH_ROW, NORTH_ROW):
        report(abs(lanes[south][0] - lanes[north][0]) < 0.0005, f"column of u_lane{south} and u_lane{north}",
               f"x {lanes[south][0]:.3f} and {lanes[north][0]:.3f} um")


def check_orientation(design, lanes, reference_lanes):
    for lane in range(8):
        report(lanes[lane][2] == reference_lanes[lane][2], f"orientation u_lane{lane}",
               f"{lanes[lane][2]}, 2.0 {reference_lanes[lane][2]}")


def check_pins(design, reference, lanes, reference_lanes, size):
    names = set(design.pins)
    reference_names = set(reference.pins)
    report(names == reference_names, "pin set",
           f"{len(names)} pins, 2.0 {len(reference_names)}"
           + (f", added {sorted(names - reference_names)[:5]}" if names - reference_names else "")
           + (f", missing {sorted(reference_names - names)[:5]}" if reference_names - names else ""))
    common = sorted(names & reference_names)

    sides = {name: pin_side(design.pins[name], design.die) for name in common
             if design.pins[name]["use"] == "SIGNAL"}
    reference_sides = {name: pin_side(reference.pins[name], reference.die) for name in common
                       if reference.pins[name]["use"] == "SIGNAL"}
    moved = [name for name in sides if sides[name] != reference_sides.get(name)]
    report(not moved, "pin sides",
           f"{len(sides)} signal pins on the 2.0 sides" if not moved else
           "; ".join(f"{name} {sides[name]}, 2.0 {reference_sides.get(name)}" for name in moved[:8]))

    # Offsets within each lane column, and the depth of the pin from its edge
    columns = [lanes[lane][0] for lane in SOUTH_ROW]
    reference_columns = [reference_lanes[lane][0] for lane in SOUTH_ROW]
    for group, pattern in (("ADC", r"adc_.*|clk_smp"), ("output", r"out_.*")):
        checked = 0
        wrong = []
        for name in common:
            if not re.fullmatch(pattern, name):
                continue
            pin = design.pins[name]
            old = reference.pins[name]
            column = column_of(old["place"][0], reference_columns, size[0])
            offset = pin["place"][0] - columns[column]
            reference_offset = old["place"][0] - reference_columns[column]
            side = sides.get(name)
            edge = design.die[1] if side == "south" else design.die[3]
            reference_edge = reference.die[1] if side == "south" else reference.die[3]
            depth = pin["place"][1] - edge
            reference_depth = old["place"][1] - reference_edge
            checked += 1
            if (abs(offset - reference_offset) > 0.0005 or abs(depth - reference_depth) > 0.0005
                    or pin["layer"] != old["layer"] or pin["shape"] != old["shape"]):
                wrong.append(f"{name} column {column} offset {offset:.3f} um, 2.0 {reference_offset:.3f}"
                             f" (layer {pin['layer']}, 2.0 {old['layer']})")
        report(checked > 0 and not wrong, f"{group} pin offsets",
               f"{checked} pins at their 2.0 offset in their lane column" if not wrong else
               f"{len(wrong)} of {checked} moved: " + "; ".join(wrong[:6]))

    west = [name for name in common if sides.get(name) == "west"]
    reference_west = [name for name in common if reference_sides.get(name) == "west"]
    order = sorted(west, key=lambda name: -design.pins[name]["place"][1])
    reference_order = sorted(reference_west, key=lambda name: -reference.pins[name]["place"][1])
    first = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b), None)
    report(order == reference_order, "west pin order",
           f"{len(order)} pins in the 2.0 order from north to south" if order == reference_order else
           f"position {first}: {order[first] if first is not None else '-'}, 2.0 "
           f"{reference_order[first] if first is not None else '-'} ({len(order)} and {len(reference_order)} pins)")


def check_m6(design, lanes, size, blocked, widths):
    half = widths.get("M6", 0.032) / 2
    m6_vias = {name for name, layers in design.vias.items() if "M6" in layers}
    for via in ("VIA56", "VIA67"):
        m6_vias.add(via)
    for lane in range(8):
        x, y, orient = lanes[lane]
        transform = lane_transform(orient, x, y, size)
        boxes = [rect_in_top(transform, rect) for rect in blocked]
        lane_box = (x, y, x + size[0], y + size[1])
        tracks = [track for track in design.tracks_m6 if lane_box[1] <= track - half and track + half <= lane_box[3]]
        free = [track for track in tracks
                if not any(box[1] < track + half and track - half < box[3] for box in boxes)]
        share = len(free) / len(tracks) if tracks else 0.0
        report(share >= M6_SHARE_MIN, f"M6 share over u_lane{lane}",
               f"{len(free)} of {len(tracks)} M6 tracks free for the top ({100 * share:.1f}%, at least 33.3%)")

        crossing = []
        for net, layer, points, via, rect in design.signal_wires:
            shapes = []
            if layer == "M6" and len(points) == 2:
                (x0, y0), (x1, y1) = points
                shapes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            if via in m6_vias and points:
                px, py = points[-1]
                shapes.append((px - half, py - half, px + half, py + half))
            if layer == "M6" and rect and points:
                px, py = points[0]
                shapes.append((px + rect[0], py + rect[1], px + rect[2], py + rect[3]))
            for shape in shapes:
                if overlaps(shape, lane_box) and any(overlaps(shape, box) for box in boxes):
                    crossing.append(net)
                    break
        report(not crossing, f"M6 bands over u_lane{lane}",
               "no top M6 wire on the lane's M6 obstructions" if not crossing else
               f"{len(crossing)} top M6 wires on the lane's obstructions, first {crossing[0]}")


def check_layers(design, via_layers):
    layers = {}
    for net, layer, points, via, rect in design.signal_wires:
        layers.setdefault(layer, net)
        if via:
            for via_layer in design.vias.get(via, via_layers.get(via, set())):
                if via_layer.startswith("M"):
                    layers.setdefault(via_layer, net)
    extra = sorted(set(layers) - TOP_SIGNAL_LAYERS)
    report(not extra, "signal routing layers",
           f"signal nets on {', '.join(sorted(layers, key=lambda l: int(l[1:])))}, top layer M7" if not extra else
           "; ".join(f"{layer} ({layers[layer]})" for layer in extra))
    pin_layers = {name: pin["layer"] for name, pin in design.pins.items() if pin["use"] == "SIGNAL"}
    high = sorted(name for name, layer in pin_layers.items() if layer not in TOP_SIGNAL_LAYERS)
    report(not high, "signal pin layers", "every signal pin on M7 or below" if not high else
           f"{len(high)} above M7, first {high[0]} on {pin_layers[high[0]]}")
    power = sorted(name for name, (use, used) in design.special_layers.items() if used & POWER_ONLY_LAYERS)
    wrong = sorted(name for name in power if design.special_layers[name][0] not in ("POWER", "GROUND"))
    report(bool(power) and not wrong, "M8 and M9 for power only",
           f"special nets on M8 and M9: {', '.join(power)}" if not wrong else f"not power: {', '.join(wrong)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lane-macro", default="dfe_lane")
    arguments = parser.parse_args()

    widths, via_layers = read_lef_layers(arguments.tech_lef)
    size, blocked = read_lane_lef(arguments.lane_lef, arguments.lane_macro)
    design = Def(arguments.design)
    reference = Def(arguments.reference_def, wires=False)
    lanes = lanes_of(design)
    reference_lanes = lanes_of(reference)
    print(f"floorplan of {arguments.design} against {arguments.reference_def}, lane {size[0]} x {size[1]} um")

    check_outline(design, lanes, size)
    check_orientation(design, lanes, reference_lanes)
    check_pins(design, reference, lanes, reference_lanes, size)
    check_m6(design, lanes, size, blocked, widths)
    check_layers(design, via_layers)

    print(f"floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
