#!/usr/bin/env python3
import re
import sys

CASES = ("adc_moved", "output_moved", "west_swapped", "side_changed", "pin_dropped", "pin_on_m8", "lanes_apart",
         "pitch_changed", "lane_flipped", "m6_crossing", "m8_signal", "power_use", "die_grown", "band_narrowed")


def pin_place(lines, name):
    start = next((index for index, line in enumerate(lines) if line.strip().startswith(f"- {name} + NET")), None)
    if start is None:
        sys.exit(f"no pin {name}")
    for index in range(start, start + 12):
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[index])
        if match:
            return index, int(match.group(2)), int(match.group(3))
    sys.exit(f"pin {name} has no placement")


def set_pin_place(lines, name, x, y):
    index, _, _ = pin_place(lines, name)
    lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", lines[index], count=1)


def lane_place(lines, lane):
    for index, line in enumerate(lines):
        match = re.match(rf"\s+- u_lane{lane} dfe_lane \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return index, int(match.group(2)), int(match.group(3))
    sys.exit(f"no lane u_lane{lane}")


def move_lane(lines, lane, dx, dy=0):
    index, x, y = lane_place(lines, lane)
    lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x + dx} {y + dy} )", lines[index], count=1)


def add_wire(lines, wire):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif inside and "+ ROUTED" in line and not line.rstrip().endswith(";"):
            lines.insert(index + 1, f"      NEW {wire}")
            return
    sys.exit("no routed signal net")


def main():
    source, target, case = sys.argv[1:4]
    if case not in CASES:
        sys.exit(f"unknown case {case}, one of {', '.join(CASES)}")
    lines = open(source).read().split("\n")

    # The lane's abstract with its lowest M6 obstruction raised to 6 um,
    # which narrows the band above it.
    if case == "band_narrowed":
        obstructions = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        layer = next(index for index in range(obstructions, len(lines)) if lines[index].split() == ["LAYER", "M6", ";"])
        band = next(index for index in range(layer, len(lines)) if re.match(r"\s*RECT\s+0 0 ", lines[index]))
        lines[band] = re.sub(r"RECT\s+0 0 (\S+) \S+ ;", r"RECT  0 0 \1 6 ;", lines[band])
        open(target, "w").write("\n".join(lines))
        print(f"floorplan case {case}: {target}")
        return

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:20])).group(1))
    um = lambda value: int(round(value * units))

    if case == "adc_moved":
        _, x, y = pin_place(lines, "adc_data[30]")
        set_pin_place(lines, "adc_data[30]", x + um(0.576), y)
    elif case == "output_moved":
        _, x, y = pin_place(lines, "out_data[60]")
        set_pin_place(lines, "out_data[60]", x - um(0.576), y)
    elif case == "west_swapped":
        _, x3, y3 = pin_place(lines, "cfg_addr[3]")
        _, x4, y4 = pin_place(lines, "cfg_addr[4]")
        set_pin_place(lines, "cfg_addr[3]", x4, y4)
        set_pin_place(lines, "cfg_addr[4]", x3, y3)
    elif case == "side_changed":
        _, _, y = pin_place(lines, "adc_data[0]")
        set_pin_place(lines, "cfg_ack", um(2.0), y)
    elif case == "pin_dropped":
        start = next(index for index, line in enumerate(lines) if line.strip().startswith("- scan_out[15] + NET"))
        end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
        del lines[start:end + 1]
    elif case == "pin_on_m8":
        index, _, _ = pin_place(lines, "adc_data[30]")
        lines[index - 1] = lines[index - 1].replace("LAYER M7", "LAYER M8")
    elif case == "lane_flipped":
        index, _, _ = lane_place(lines, 5)
        lines[index] = lines[index].replace(" ) FS ;", " ) N ;")
    elif case == "power_use":
        index = next(index for index, line in enumerate(lines) if line.strip().startswith("- VSS ( PIN VSS )"))
        lines[index] = lines[index].replace("USE GROUND", "USE SIGNAL")
    elif case == "lanes_apart":
        move_lane(lines, 3, um(2.016))
        move_lane(lines, 4, um(2.016))
    elif case == "pitch_changed":
        move_lane(lines, 2, um(0.576))
        move_lane(lines, 5, um(0.576))
    elif case == "m6_crossing":
        _, x, y = lane_place(lines, 2)
        add_wire(lines, f"M6 ( {x + um(25.92)} {y + um(1.0)} ) ( * {y + um(102.0)} )")
    elif case == "m8_signal":
        _, x, y = lane_place(lines, 2)
        add_wire(lines, f"M8 ( {x} {y - um(5.0)} ) ( {x + um(2.0)} * )")
    elif case == "die_grown":
        index = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
        numbers = [int(value) for value in re.findall(r"-?\d+", lines[index])]
        lines[index] = (f"DIEAREA ( {numbers[0]} {numbers[1]} ) ( {numbers[2]} {numbers[3] + um(20.0)} ) ;")

    with open(target, "w") as output:
        output.write("\n".join(lines))
    print(f"floorplan case {case}: {target}")


if __name__ == "__main__":
    main()
