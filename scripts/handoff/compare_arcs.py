#!/usr/bin/env python3
import argparse
import sys


# The lines of a session's results: clocks, loads, derates and the slacks of
# each port and clock.
def read_results(path):
    results = {"clock": set(), "load": set(), "derate": set(), "port": {}, "end": False}
    with open(path) as handle:
        for line in handle:
            words = line.replace("{", "").replace("}", "").split()
            if not words:
                continue
            if words[0] in ("role", "level", "corner"):
                results[words[0]] = words[1]
            elif words[0] in ("clock", "load", "derate"):
                results[words[0]].add(" ".join(words[1:]))
            elif words[0] == "port" and len(words) == 8:
                port, direction, clock = words[1:4]
                results["port"][(port, direction, clock)] = {"setup": words[5], "hold": words[7]}
            elif words[0] == "end":
                results["end"] = True
    return results


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of a Liberty view with its layout's.")
    parser.add_argument("layout")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    failures = []
    sessions = {}
    for role in ("layout", "model"):
        path = getattr(arguments, role)
        try:
            sessions[role] = read_results(path)
        except OSError as error:
            failures.append(f"{path} cannot be read ({error.strerror})")
            continue
        if not sessions[role]["end"]:
            failures.append(f"{path} ends early, so its session did not finish")
        if not sessions[role]["port"]:
            failures.append(f"{path} has no port probes")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    layout, model = sessions["layout"], sessions["model"]
    name = f"{layout.get('level', '?')} {layout.get('corner', '?')}"
    for key in ("level", "corner"):
        if layout.get(key) != model.get(key):
            failures.append(f"{name}: {key} {layout.get(key)} in the layout, {model.get(key)} in the view")
    for key in ("clock", "load", "derate"):
        if layout[key] != model[key]:
            failures.append(f"{name}: the sessions differ in their {key}s")

    # Each port and check: both without a path, or both with one and within
    # the tolerance.
    worst = {}
    compared = 0
    for probe in sorted(set(layout["port"]) | set(model["port"])):
        label = " ".join(probe)
        if probe not in layout["port"] or probe not in model["port"]:
            failures.append(f"{name} {label}: probed in one session only")
            continue
        for check in ("setup", "hold"):
            first, second = layout["port"][probe][check], model["port"][probe][check]
            if first == "-" and second == "-":
                continue
            if "-" in (first, second):
                failures.append(f"{name} {label} {check}: a path in one session only "
                                f"(layout {first}, view {second})")
                continue
            difference = float(second) - float(first)
            compared += 1
            direction = probe[1]
            if abs(difference) > abs(worst.get((direction, check), (0.0, ""))[0]):
                worst[(direction, check)] = (difference, probe[0])
            if abs(difference) > arguments.tolerance:
                failures.append(f"{name} {label} {check}: view {float(second):.1f} ps, layout {float(first):.1f} ps, "
                                f"{difference:+.1f} ps")

    for (direction, check), (difference, port) in sorted(worst.items()):
        kind = {"in": "input", "out": "output"}[direction]
        print(f"{name} {kind} {check}: largest difference {difference:+.1f} ps at {port}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {name}: {compared} port slacks of the view against the layout, "
          f"{len(failures)} beyond {arguments.tolerance:g} ps or unmatched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
