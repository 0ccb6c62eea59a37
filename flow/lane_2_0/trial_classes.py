import glob
import json
import os
import sys

PS = 1e12
CLOCKS = {"clk_smp": 908, "clk_h": 1816, "clk_q": 3632}
FANOUT_LIMIT = 16
WIRE_SHARE = 0.20
DEPTH_LIMIT = 15
SLVT_SPEEDUP = 0.15
NEAR_PS = 50.0


def load(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        return []
    # The timer can print a message into the report ahead of the JSON.
    with open(path) as handle:
        text = handle.read()
    return json.loads(text[text.index("{"):]).get("checks", [])


def describe(check, fanouts):
    points = check["source_path"]
    start_is_port = "/" not in check["startpoint"]
    end_is_port = "/" not in check["endpoint"]
    cells = []
    wire = 0.0
    fanout = 0
    previous = None
    for point in points:
        fanout = max(fanout, fanouts.get(point.get("net", ""), 0))
        if previous is not None:
            delay = (point["arrival"] - previous["arrival"]) * PS
            if point.get("instance") and point.get("instance") == previous.get("instance"):
                cells.append((point["cell"], delay))
            else:
                wire += delay
        previous = point
    data = (points[-1]["arrival"] - points[0]["arrival"]) * PS
    logic = cells if start_is_port else cells[1:]
    lvt_delay = sum(delay for cell, delay in logic if cell.endswith("_L"))
    start_cell = points[1]["cell"] if len(points) > 1 else ""
    end_cell = points[-1].get("cell", "")
    kinds = []
    if "fakeram" in start_cell or "fakeram" in end_cell:
        kinds.append("SRAM")
    if start_is_port or end_is_port:
        kinds.append("port")
    if end_cell.startswith("ICG"):
        kinds.append("clock gate")
    if fanout >= FANOUT_LIMIT:
        kinds.append("fanout")
    if data > 0 and wire / data >= WIRE_SHARE:
        kinds.append("wire")
    if data > 0 and lvt_delay / data >= 0.5:
        kinds.append("Vt")
    if len(logic) >= DEPTH_LIMIT:
        kinds.append("logic depth")
    return {
        "kinds": kinds,
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": check.get("source_clock", ""),
        "capture": check.get("target_clock", ""),
        "levels": len(logic),
        "data": data,
        "wire": wire,
        "fanout": fanout,
        "lvt_delay": lvt_delay,
    }


# A path counts in every class that it shows, so each class gives its own worst path.
def classes(checks, fanouts):
    found = {}
    for check in checks:
        if "source_path" not in check:
            continue
        path = describe(check, fanouts)
        for kind in path["kinds"]:
            entry = found.setdefault(kind, {"worst": path, "near": 0, "failing": 0})
            if path["slack"] < entry["worst"]["slack"]:
                entry["worst"] = path
            if path["slack"] < NEAR_PS:
                entry["near"] += 1
            if path["slack"] < 0:
                entry["failing"] += 1
    return found


def setup_distance(launch, capture):
    launch_period = CLOCKS[launch]
    capture_period = CLOCKS[capture]
    best = None
    for k in range(0, 8):
        edge = k * launch_period
        following = (edge // capture_period + 1) * capture_period
        distance = following - edge
        best = distance if best is None else min(best, distance)
    return best


def main():
    folder = sys.argv[1]
    fanouts = {}
    with open(os.path.join(folder, "fanout.txt")) as handle:
        for line in handle:
            net, loads = line.rsplit(None, 1)
            fanouts[net] = int(loads)
    lines = []
    for title, name in (("setup SS func", "setup_ss_func"), ("hold FF func", "hold_ff_func"),
                        ("setup SS shift", "setup_ss_shift"), ("hold FF shift", "hold_ff_shift")):
        checks = load(os.path.join(folder, name + ".json"))
        lines.append(f"== {title}: {len(checks)} endpoints")
        for kind, entry in sorted(classes(checks, fanouts).items(), key=lambda item: item[1]["worst"]["slack"]):
            path = entry["worst"]
            gain = ""
            if kind == "Vt":
                gain = f" gain~{SLVT_SPEEDUP * path['lvt_delay']:.0f}"
            elif kind == "wire":
                gain = f" gain~{0.5 * path['wire']:.0f}"
            lines.append(
                f"{kind:12s} slack {path['slack']:8.1f} end {path['end']} start {path['start']} "
                f"({path['launch']} to {path['capture']}) levels {path['levels']} data {path['data']:.0f} "
                f"wire {path['wire']:.0f} fanout {path['fanout']} lvt {path['lvt_delay']:.0f}{gain} "
                f"near {entry['near']} failing {entry['failing']}")

    lines.append("== clock pairs (setup SS func, hold FF func)")
    for launch in CLOCKS:
        for capture in CLOCKS:
            row = [f"{launch:8s} {capture:8s} distance {setup_distance(launch, capture):5d}"]
            for corner in ("ss", "ff"):
                checks = load(os.path.join(folder, f"pair_{launch}_{capture}_{corner}.json"))
                if checks:
                    row.append(f"{corner} {checks[0]['slack'] * PS:8.1f} {checks[0]['endpoint']} "
                               f"from {checks[0]['startpoint']}")
                else:
                    row.append(f"{corner} no path")
            lines.append(" | ".join(row))

    lines.append("== u_lms.acc by launching clock")
    for launch in ("clk_q", "clk_h", "clk_smp", "write"):
        row = [f"{launch:8s}"]
        for corner in ("ss", "ff"):
            checks = load(os.path.join(folder, f"acc_from_{launch}_{corner}.json"))
            if checks:
                row.append(f"{corner} {checks[0]['slack'] * PS:8.1f} {checks[0]['endpoint']} "
                           f"from {checks[0]['startpoint']}")
            else:
                row.append(f"{corner} no path")
        lines.append(" | ".join(row))

    lines.append("== ports (slack against the budget)")
    for path in sorted(glob.glob(os.path.join(folder, "port_*_ss_func.json"))):
        group = os.path.basename(path)[len("port_"):-len("_ss_func.json")]
        row = [f"{group:12s}"]
        for corner in ("ss_func", "ff_func"):
            checks = load(os.path.join(folder, f"port_{group}_{corner}.json"))
            if checks:
                row.append(f"{corner} {checks[0]['slack'] * PS:8.1f} {checks[0]['startpoint']} "
                           f"to {checks[0]['endpoint']}")
            else:
                row.append(f"{corner} no path")
        lines.append(" | ".join(row))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
