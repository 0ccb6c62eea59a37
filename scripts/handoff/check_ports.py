#!/usr/bin/env python3
import argparse
import json
import re
import sys


# Ports of the top module of a netlist: {name: (direction, msb, lsb)}, with
# None for a scalar's range.
def netlist_ports(path, top):
    text = open(path).read()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)(?=^\s*(wire|endmodule|\w+\s+\\?\S+\s*\())",
                       text, re.M | re.S)
    if not header:
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header.group(2)):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    order = header.group(1).replace(",", " ").split()
    if sorted(order) != sorted(ports):
        ports["(port list)"] = ("differs from the declarations", None, None)
    return ports


# Ports of the elaborated RTL top, from the JSON netlist that the RTL reader
# writes.
def rtl_ports(path, top):
    module = json.load(open(path))["modules"].get(top)
    if module is None:
        return None
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = (port["direction"], None, None)
        elif port.get("upto"):
            ports[name] = (port["direction"], offset, offset + width - 1)
        else:
            ports[name] = (port["direction"], offset + width - 1, offset)
    return ports


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of a netlist with those of the RTL.")
    parser.add_argument("netlist")
    parser.add_argument("rtl_json")
    parser.add_argument("top")
    arguments = parser.parse_args()

    failures = []
    netlist = netlist_ports(arguments.netlist, arguments.top)
    rtl = rtl_ports(arguments.rtl_json, arguments.top)
    if netlist is None:
        failures.append(f"{arguments.netlist} has no module {arguments.top}")
    if rtl is None:
        failures.append(f"{arguments.rtl_json} has no module {arguments.top}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    for name in sorted(set(rtl) | set(netlist)):
        if name not in netlist:
            failures.append(f"{name}: {describe(rtl[name])} in the RTL, not in the netlist")
        elif name not in rtl:
            failures.append(f"{name}: {describe(netlist[name])} in the netlist, not in the RTL")
        elif rtl[name] != netlist[name]:
            failures.append(f"{name}: {describe(rtl[name])} in the RTL, {describe(netlist[name])} in the netlist")

    for failure in failures:
        print(f"FAIL {arguments.top} port {failure}")
    bits = sum(1 if msb is None else abs(msb - lsb) + 1 for _, msb, lsb in rtl.values())
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {arguments.top}: {len(netlist)} ports of {arguments.netlist} against {len(rtl)} of the RTL "
          f"({bits} bits), {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
