#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# CELL ROLES
# Scan flops (SDFH, output QN only) invert, and each counts one stage. A lockup
# latch passes its data within the cycle. Buffers and inverters may sit
# anywhere on a chain after repair.
FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name -> direction
        self.instances = {}      # name -> (cell, {pin bit: net})
        self.loads = {}          # net -> [(instance, pin bit)]
        self.aliases = {}        # net -> net, from assign statements


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    statement = re.compile(r"(\\\S+|[^;\\])+;", re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for item in statement.finditer(match.group(3)):
            words = item.group(0)[:-1].strip()
            declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", words, re.S)
            if declaration:
                direction, _, high, low, names = declaration.groups()
                for name in (net_name(n) for n in names.split(",")):
                    if high is None:
                        module.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            module.ports[f"{name}[{bit}]"] = direction
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", words, re.S)
            if assign:
                module.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", words, re.S)
            if not instance or instance.group(1) in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            cell, name, body = instance.groups()
            pins = {}
            for connection in split_top(body):
                pin = re.match(r"^\.(\\\S+|[\w\[\]]+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    continue
                pin_name, expression = pin.group(1), pin.group(2).strip()
                if expression.startswith("{"):
                    items = split_top(expression[1:-1])
                    for position, item in enumerate(items):
                        pins[f"{pin_name}[{len(items) - 1 - position}]"] = net_name(item)
                elif expression:
                    pins[pin_name] = net_name(expression)
            module.instances[name] = (cell, pins)
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((name, pin))
        modules[module.name] = module
    return modules


class Chain:
    def __init__(self, name):
        self.name = name
        self.length = 0
        self.inversions = 0
        self.lockups = 0
        self.own_flops = []
        self.own_lockups = []
        self.blocks = []         # (instance, chain index)
        self.error = None


def resolve(module, net):
    seen = set()
    while net in module.aliases and net not in seen:
        seen.add(net)
        net = module.aliases[net]
    return net


def sinks(module, net, parity, blocks):
    """Chain inputs that a net reaches through buffers and inverters."""
    found = []
    names = {net} | {alias for alias, target in module.aliases.items() if resolve(module, alias) == net}
    for name in names:
        if module.ports.get(name) == "output" and name.startswith("scan_out["):
            found.append(("port", name, None, parity))
        for instance, pin in module.loads.get(name, []):
            cell = module.instances[instance][0]
            if FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, "QN", parity))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("lockup", instance, "Q", parity))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, parity))
            elif BUFFER.match(cell) and pin == "A":
                out = module.instances[instance][1].get("Y")
                if out:
                    found += sinks(module, resolve(module, out), parity, blocks)
            elif INVERTER.match(cell) and pin == "A":
                out = module.instances[instance][1].get("Y")
                if out:
                    found += sinks(module, resolve(module, out), parity ^ 1, blocks)
    return found


def trace(module, start_port, end_port, blocks):
    """Follow one chain from an input port to the output port it must reach."""
    chain = Chain(f"{module.name} {start_port}")
    net = resolve(module, start_port)
    visited = set()
    while True:
        found = sinks(module, net, 0, blocks)
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            chain.error = f"after {chain.length} stages the chain reaches {where}"
            return chain
        kind, name, pin, parity = found[0]
        chain.inversions += parity
        if kind == "port":
            if name != end_port:
                chain.error = f"the chain ends on {name}, not {end_port}"
            return chain
        if (name, pin) in visited:
            chain.error = f"the chain loops at {name}"
            return chain
        visited.add((name, pin))
        cell, pins = module.instances[name]
        if kind == "flop":
            chain.length += 1
            chain.inversions += 1
            chain.own_flops.append(name)
            out = pins.get("QN")
        elif kind == "lockup":
            chain.lockups += 1
            chain.own_lockups.append(name)
            out = pins.get("Q")
        else:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = blocks[cell][index]
            if inner.error:
                chain.error = f"{name} chain {index}: {inner.error}"
                return chain
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.lockups += inner.lockups
            chain.blocks.append((name, index))
            out = pins.get(f"scan_out[{index}]")
        if out is None:
            chain.error = f"{name} has no output connected"
            return chain
        net = resolve(module, out)


def scan_ports(module):
    count = 0
    while f"scan_in[{count}]" in module.ports and f"scan_out[{count}]" in module.ports:
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="module whose chains the top passes through")
    parser.add_argument("--chains", type=int, required=True, help="chains the specification gives the top")
    parser.add_argument("--block-chains", type=int, default=0, help="chains the specification gives each block")
    parser.add_argument("--unscanned", action="append", default=[], help="register names allowed off the chains")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    failures = []

    # BLOCK CHAINS
    block_chains = {}
    for block in args.block:
        if block not in modules:
            sys.exit(f"FAIL scan: no module {block} in {', '.join(args.netlist)}")
        module = modules[block]
        count = scan_ports(module)
        if count != args.block_chains:
            failures.append(f"{block} has {count} scan ports, not {args.block_chains}")
        block_chains[block] = [trace(module, f"scan_in[{i}]", f"scan_out[{i}]", {}) for i in range(count)]
        report(block_chains[block], module, [], failures)

    # TOP CHAINS
    if args.top not in modules:
        sys.exit(f"FAIL scan: no module {args.top} in {', '.join(args.netlist)}")
    module = modules[args.top]
    count = scan_ports(module)
    if count != args.chains:
        failures.append(f"{args.top} has {count} scan ports, not {args.chains}")
    chains = [trace(module, f"scan_in[{i}]", f"scan_out[{i}]", block_chains) for i in range(count)]
    report(chains, module, args.unscanned, failures)

    # Top chain j passes lane j/2's chains 2(j mod 2) and 2(j mod 2)+1, then
    # a segment of top flops.
    if args.block:
        for index, chain in enumerate(chains):
            wanted = [(f"u_lane{index // 2}", 2 * (index % 2)), (f"u_lane{index // 2}", 2 * (index % 2) + 1)]
            if chain.error is None and chain.blocks != wanted:
                failures.append(f"chain {index} passes {chain.blocks or 'no block chain'}, not {wanted}")
            if chain.error is None and not chain.own_flops:
                failures.append(f"chain {index} has no segment of {args.top} flops")

    with open(args.plusargs, "w") as out:
        out.write(f"+chains={len(chains)}\n")
        for index, chain in enumerate(chains):
            out.write(f"+length_{index}={chain.length}\n+invert_{index}={chain.inversions % 2}\n")

    for failure in failures:
        print(f"FAIL scan: {failure}")
    if failures or not chains:
        sys.exit(1)
    print(f"scan chains of {args.top}: {len(chains)} traced, lengths {min(c.length for c in chains)} "
          f"to {max(c.length for c in chains)}, plusargs in {args.plusargs}")


def report(chains, module, unscanned, failures):
    for index, chain in enumerate(chains):
        if chain.error:
            failures.append(f"{module.name} chain {index}: {chain.error}")
        else:
            print(f"{module.name} chain {index}: {chain.length} stages ({len(chain.own_flops)} own), "
                  f"{chain.lockups} lockup latches, {chain.inversions % 2} net inversion")
    counted = {}
    for flop in (flop for chain in chains for flop in chain.own_flops):
        counted[flop] = counted.get(flop, 0) + 1
    twice = [flop for flop, times in counted.items() if times > 1]
    if twice:
        failures.append(f"{module.name}: {len(twice)} flops on more than one chain, such as {twice[0]}")
    scan_flops = [name for name, (cell, _) in module.instances.items() if FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in counted]
    if missing:
        failures.append(f"{module.name}: {len(missing)} scan flops on no chain, such as {missing[0]}")

    # Registers off the chains, other than the lockup latches and the names
    # allowed to hold in shift
    lockups = {name for chain in chains for name in chain.own_lockups}
    plain = [name for name, (cell, _) in module.instances.items()
             if PLAIN_FLOP.match(cell) and not FLOP.match(cell) and name not in lockups]
    plain = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
    if plain:
        failures.append(f"{module.name}: {len(plain)} registers without scan, such as {plain[0]}")
    print(f"{module.name}: {len(scan_flops)} scan flops, {len(counted)} on chains")


if __name__ == "__main__":
    main()
