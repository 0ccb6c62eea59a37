import argparse
import gzip
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"cones: {message}")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.state = False
        self.gate = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    depth = 0
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match and depth == 1:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth + 1
        elif cell is not None and depth == cell_depth:
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                pin_depth = depth + 1
            elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                cell.state = True
            elif re.match(r"clock_gating_integrated_cell\s*:", line):
                cell.state = True
                cell.gate = True
        elif pin is not None and depth == pin_depth:
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                key, value = match.group(1), match.group(2).strip()
                if key == "direction":
                    cell.direction.setdefault(pin, value)
                elif key == "function":
                    cell.function.setdefault(pin, value)
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
        depth += line.count("{") - line.count("}")
        if cell is not None and depth < cell_depth:
            cell = None
        if pin is not None and depth < pin_depth:
            pin = None


def pin_base(pin):
    return pin.split("[")[0]


def is_combinational(cell):
    outputs = [pin for pin, way in cell.direction.items() if way == "output"]
    return not cell.state and outputs and all(pin in cell.function for pin in outputs)


def unary_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
    inputs = [pin for pin, way in cell.direction.items() if way == "input"]
    outputs = [pin for pin, way in cell.direction.items() if way == "output"]
    if cell.state or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.function.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # port bit -> direction
        self.widths = {}         # name -> list of bit names, msb first
        self.insts = {}          # instance -> master
        self.pins = {}           # instance -> {pin: bit}
        self.alias = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        modules = 0
        while self.at < len(self.tokens):
            if self.take() == "module":
                modules += 1
                if modules > 1:
                    fail(f"{path} holds more than one module")
                self.module()
        if modules == 0:
            fail(f"{path} holds no module")

    def take(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at]

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"{self.path}: expected '{token}', found '{found}' near token {self.at}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def module(self):
        self.top = self.name(self.take())
        self.expect("(")
        while self.take() != ")":
            pass
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.assign()
            else:
                self.instance(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def declaration(self, kind):
        if self.peek() == "wire":
            self.take()
        bounds = self.range()
        while True:
            name = self.name(self.take())
            if bounds is None:
                bits = [name]
            else:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.widths[name] = bits
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{self.path}: bad concatenation near token {self.at}")
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
        if match:
            width, base, digits = match.groups()
            digits = digits.replace("_", "").lower()
            if base.lower() == "b":
                value = digits
            elif re.fullmatch(r"[0-9a-f]+", digits):
                value = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base.lower()]))[2:]
            else:
                fail(f"{self.path}: constant {token} is not supported")
            width = int(width) if width else len(value)
            value = value.rjust(width, "0")[-width:]
            return [f"const:{bit}" for bit in value]
        name = self.name(token)
        if self.at < len(self.tokens) and self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return list(self.widths.get(name, [name]))

    def assign(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            fail(f"{self.path}: assign of unequal widths near token {self.at}")
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self, master):
        if self.peek() == "#":
            fail(f"{self.path}: parameters on instance of {master} are not supported")
        name = self.name(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        if name in self.insts:
            fail(f"{self.path}: instance {name} appears twice")
        self.insts[name] = master
        self.pins[name] = pins

    def resolve(self, bit):
        seen = set()
        while bit in self.alias:
            if bit in seen:
                fail(f"{self.path}: assign loop at {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def connect(self, cells):
        """Drivers and loads of every net bit."""
        self.driver = {}
        self.loads = defaultdict(list)
        for port, way in self.ports.items():
            bit = self.resolve(port)
            if way == "input":
                self.driver[bit] = ("port", port)
            else:
                self.loads[bit].append(("port", port))
        for inst, master in list(self.insts.items()):
            cell = cells.get(master)
            if cell is None and not self.pins[inst]:
                del self.insts[inst]
                continue
            if cell is None:
                fail(f"{self.path}: no library has cell {master} of {inst}")
            for pin, bit in list(self.pins[inst].items()):
                bit = self.resolve(bit)
                self.pins[inst][pin] = bit
                way = cell.direction.get(pin_base(pin))
                if way is None:
                    fail(f"{self.path}: cell {master} has no pin {pin} ({inst})")
                if bit.startswith("const:"):
                    continue
                if way == "output":
                    if bit in self.driver:
                        fail(f"{self.path}: net {bit} has two drivers")
                    self.driver[bit] = (inst, pin)
                else:
                    self.loads[bit].append((inst, pin))


# ANALYSIS
def register_base(name):
    return re.sub(r"\$_\w+$", "", name)


def register_name_pattern(text):
    """A register group pattern, * the only wildcard, matched against the name before its synthesis suffix."""
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + r"(\$_\w+)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--changed", help="file of changed register groups, one pattern a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    new = Netlist(args.new)
    start = Netlist(args.start)
    new.connect(cells)
    start.connect(cells)
    if new.top != start.top:
        fail(f"tops differ: {new.top} and {start.top}")
    if set(new.ports) != set(start.ports):
        fail("the two netlists have different ports: " +
             " ".join(sorted(set(new.ports) ^ set(start.ports))[:20]))

    def kind(netlist, inst):
        cell = cells[netlist.insts[inst]]
        if is_combinational(cell):
            return "logic"
        if cell.gate:
            return "gate"
        if cell.state:
            return "register"
        return "box"

    new_kind = {inst: kind(new, inst) for inst in new.insts}
    start_kind = {inst: kind(start, inst) for inst in start.insts}
    new_registers = {inst for inst, what in new_kind.items() if what == "register"}
    start_registers = {inst for inst, what in start_kind.items() if what == "register"}

    # REGISTERS NEW, REMOVED, CHANGED
    # A register keeps its name across synthesis runs but for the suffix that tells
    # how its next state was inferred ($_DFFE_PP_, $_SDFFE_PP0P_), which can change
    # with unrelated RTL. Registers pair on the name before that suffix.
    start_by_name = {}
    for inst in start_registers:
        name = register_base(inst)
        if name in start_by_name:
            fail(f"start registers {start_by_name[name]} and {inst} share the name {name}")
        start_by_name[name] = inst
    partner = {}
    for inst in new_registers:
        if register_base(inst) in start_by_name:
            partner[inst] = start_by_name[register_base(inst)]
    for inst, what in new_kind.items():
        if what in ("box", "gate") and inst in start.insts:
            partner[inst] = inst
    added = sorted(inst for inst in new_registers if inst not in partner)
    for inst in added:
        if inst in start.insts:
            fail(f"new register {inst} clashes with a start cell of that name")
    def scan_only(inst):
        """True where every load that a start register's output reaches through buffers and inverters is an SI pin or a port."""
        frontier = [bit for pin, bit in start.pins[inst].items()
                    if cells[start.insts[inst]].direction.get(pin_base(pin)) == "output"]
        loads = []
        while frontier:
            for load in start.loads.get(frontier.pop(), []):
                if load[0] != "port" and unary_kind(cells[start.insts[load[0]]]):
                    frontier += [bit for pin, bit in start.pins[load[0]].items() if pin != load[1]]
                else:
                    loads.append(load)
        return loads and all(load[0] == "port" or load[1] == "SI" for load in loads)

    lockups = set()
    removed = []
    for inst in sorted(start_registers - set(partner.values())):
        if scan_only(inst):
            lockups.add(inst)
        else:
            removed.append(inst)
    for inst, what in new_kind.items():
        if what in ("box", "gate") and inst not in start.insts:
            fail(f"new netlist has a {what} {inst} ({new.insts[inst]}) that the start lacks")

    listed = {}
    if args.changed:
        for line in open(args.changed):
            line = line.split("#")[0].strip()
            if not line:
                continue
            pattern = register_name_pattern(line)
            matched = sorted(inst for inst in new_registers if inst in partner and pattern.match(inst))
            if not matched:
                fail(f"changed register group {line} matches no register of both netlists")
            for inst in matched:
                listed.setdefault(inst, f"listed {line}")

    # Existing registers that read a new register must take their new cone.
    readers = {}
    for register in added:
        frontier = [bit for pin, bit in new.pins[register].items()
                    if cells[new.insts[register]].direction.get(pin_base(pin)) == "output"]
        seen = set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for inst, pin in new.loads.get(bit, []):
                if inst == "port":
                    fail(f"new register {register} reaches output {pin}, which the import does not handle")
                what = new_kind[inst]
                if what == "logic":
                    frontier += [out for out_pin, out in new.pins[inst].items()
                                 if cells[new.insts[inst]].direction.get(pin_base(out_pin)) == "output"]
                elif what == "register":
                    if inst in partner:
                        readers.setdefault(inst, register)
                else:
                    fail(f"new register {register} reaches {what} {inst}, which the import does not handle")
    changed = dict(listed)
    for inst, register in readers.items():
        changed.setdefault(inst, f"reads {register}")

    # CONES
    endpoints = added + sorted(changed)
    cone = set()
    boundary = {}
    constants = set()

    def data_pins(netlist, inst):
        cell = cells[netlist.insts[inst]]
        return [pin for pin in netlist.pins[inst]
                if cell.direction.get(pin_base(pin)) == "input" and pin not in cell.clock_pins]

    stack = [new.pins[inst][pin] for inst in endpoints for pin in data_pins(new, inst)]
    while stack:
        bit = stack.pop()
        if bit.startswith("const:"):
            constants.add(bit)
            continue
        if bit in boundary:
            continue
        source = new.driver.get(bit)
        if source is None:
            fail(f"net {bit} of the new netlist has no driver")
        inst, pin = source
        if inst == "port":
            boundary[bit] = ("port", pin)
        elif new_kind[inst] == "logic":
            if inst not in cone:
                cone.add(inst)
                stack += [new.pins[inst][in_pin] for in_pin in data_pins(new, inst)]
            boundary[bit] = ("cell", inst)
        elif inst in added:
            boundary[bit] = ("new", inst)
        else:
            start_bit = start.pins.get(partner.get(inst), {}).get(pin)
            if start_bit is None or start_bit.startswith("const:"):
                fail(f"{inst}/{pin} drives the cone but has no net in the start")
            boundary[bit] = ("start", start_bit)

    # CLOCKS OF NEW REGISTERS
    clocks = {}
    for register in added:
        cell = cells[new.insts[register]]
        if len(cell.clock_pins) != 1:
            fail(f"new register {register} is a {cell.name}, which has {len(cell.clock_pins)} clock pins")
        bit = new.pins[register][next(iter(cell.clock_pins))]
        inverted = 0
        while True:
            source = new.driver.get(bit)
            if source is None:
                fail(f"clock of new register {register} has no driver")
            inst, pin = source
            if inst == "port":
                clocks[register] = ("port", pin)
                break
            unary = unary_kind(cells[new.insts[inst]]) if new_kind[inst] == "logic" else None
            if unary:
                inverted ^= unary == "inverter"
                bit = new.pins[inst][next(p for p in new.pins[inst] if p != pin)]
                continue
            if new_kind[inst] == "gate" and inst in start.insts:
                clocks[register] = ("pin", f"{inst}/{pin}")
                break
            fail(f"clock of new register {register} comes from {inst} ({new.insts[inst]}), not a port or clock gate")
        if inverted:
            fail(f"clock of new register {register} is inverted, which the import does not handle")

    # NAMES
    start_names = set(start.insts) | set(start.driver) | set(start.loads)

    def new_name(text):
        name = args.prefix + re.sub(r"_+", "_", re.sub(r"[^\w]+", "_", text)).strip("_")
        if name in start_names:
            fail(f"new name {name} clashes with a start cell or net")
        return name

    cell_names = {inst: new_name(inst) for inst in sorted(cone)}
    if len(set(cell_names.values())) != len(cell_names):
        fail("two cone cells map to one new name")
    net_names = {}
    for bit, (what, ref) in boundary.items():
        if what in ("cell", "new"):
            net_names[bit] = new_name("net_" + bit)
    if len(set(net_names.values())) != len(net_names):
        fail("two cone nets map to one new name")

    def reference(bit):
        if bit.startswith("const:"):
            return f"const {bit[6:]}"
        what, ref = boundary[bit]
        if what in ("cell", "new"):
            return f"new {net_names[bit]}"
        if what == "port":
            return f"port {ref}"
        return f"net {ref}"

    # PLAN
    lines = []
    for name in sorted(cells):
        unary = unary_kind(cells[name])
        if unary:
            lines.append(f"{unary} {name}")
    for bit in sorted(net_names):
        lines.append(f"net {net_names[bit]} {bit}")
    for inst in sorted(cone):
        lines.append(f"cell {cell_names[inst]} {new.insts[inst]} {inst}")
    for register in added:
        lines.append(f"register {register} {new.insts[register]} {' '.join(clocks[register])}")
    for register in sorted(changed):
        lines.append(f"changed {partner[register]} {changed[register]}")
    for register in removed:
        lines.append(f"removed {register} {start.insts[register]}")
    for inst in sorted(cone):
        for pin, bit in sorted(new.pins[inst].items()):
            owner = cell_names[inst]
            if cells[new.insts[inst]].direction.get(pin_base(pin)) == "output":
                if bit in net_names:
                    lines.append(f"pin {owner} {pin} new {net_names[bit]}")
            else:
                lines.append(f"pin {owner} {pin} {reference(bit)}")
    for register in endpoints:
        owner = partner.get(register, register)
        for pin in data_pins(new, register):
            lines.append(f"pin {owner} {pin} {reference(new.pins[register][pin])}")
        if register in added:
            for pin, bit in sorted(new.pins[register].items()):
                if cells[new.insts[register]].direction.get(pin_base(pin)) == "output" and bit in net_names:
                    lines.append(f"pin {register} {pin} new {net_names[bit]}")
    kinds = defaultdict(int)
    for what, ref in boundary.values():
        kinds[what] += 1
    lines.append(f"summary new netlist {args.new}")
    lines.append(f"summary start netlist {args.start}")
    lines.append(f"summary registers: {len(added)} new, {len(changed)} changed ({len(listed)} listed, "
                 f"{len(changed) - len(listed)} more that read a new register), {len(removed)} removed")
    lines.append(f"summary scan lockup latches of the start, kept: {len(lockups)}")
    lines.append(f"summary cones: {len(cone)} cells and {len(net_names)} nets of the new netlist")
    lines.append(f"summary cone inputs: {kinds['start']} register or SRAM outputs, {kinds['port']} ports, "
                 f"{len(constants)} constants")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(added)} new registers, {len(changed)} changed ({len(listed)} listed), "
          f"{len(removed)} removed, {len(cone)} cone cells, {len(net_names)} nets, "
          f"{kinds['start']} register and {kinds['port']} port boundaries")


if __name__ == "__main__":
    main()
