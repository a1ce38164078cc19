# Gate-level netlist reader for the scan, Vt and clock-gate checks

import glob
import gzip
import os
import re
import sys

VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^(.+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBRARY_FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


class CheckError(Exception):
    pass


def progress(tool, message):
    print(f"{tool}: {message}", flush=True)


# liberty

class CellInfo:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def pass_kind(self):
        """Return 0 for a buffer, 1 for an inverter, None otherwise."""
        if self.flop or self.latch or self.clock_gate:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        function = function.strip("()")
        if function == inputs[0]:
            return 0
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return 1
        return None


def library_files(flow_home, corner="TT"):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for family in LIBRARY_FAMILIES:
            pattern = os.path.join(folder, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise CheckError(f"expected one Liberty file for {pattern}, found {len(found)}")
            files[(family, vt)] = found[0]
    return files


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells, names_only=False):
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*([a-z]+)")
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    count = 0
    cell = None
    pin = None
    pin_depth = 0
    depth = 0
    with open_text(path) as handle:
        for line in handle:
            if names_only:
                if "cell (" in line or "cell(" in line:
                    match = cell_pattern.match(line)
                    if match:
                        cells.setdefault(match.group(1), None)
                        count += 1
                continue
            match = cell_pattern.match(line)
            if match:
                cell = CellInfo(match.group(1))
                cells[cell.name] = cell
                count += 1
            elif cell is not None:
                stripped = line.strip()
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                elif stripped.startswith("ff ") or stripped.startswith("ff(") or stripped.startswith("ff_bank"):
                    cell.flop = True
                elif stripped.startswith("latch ") or stripped.startswith("latch(") or stripped.startswith("latch_bank"):
                    cell.latch = True
                elif stripped.startswith("statetable"):
                    cell.clock_gate = cell.clock_gate or cell.name.startswith("ICG")
                else:
                    match = pin_pattern.match(line)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                    elif pin is not None and depth == pin_depth + 1:
                        match = direction_pattern.match(line)
                        if match:
                            cell.directions[pin] = match.group(1)
                        match = function_pattern.match(line)
                        if match:
                            cell.functions[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    if count == 0:
        raise CheckError(f"no cells in {path}")
    return count


class Library:
    """Pin directions and kinds of the kit's cells, keyed by base name."""

    def __init__(self, flow_home):
        self.base = {}
        self.names = {}
        files = library_files(flow_home)
        for (family, vt), path in sorted(files.items()):
            if vt == "RVT":
                cells = {}
                read_liberty(path, cells)
                for name, info in cells.items():
                    match = CELL_NAME.match(name)
                    if not match:
                        raise CheckError(f"unexpected cell name {name} in {path}")
                    self.base[match.group(1)] = info
                    self.names[name] = info
        for (family, vt), path in sorted(files.items()):
            if vt != "RVT":
                cells = {}
                read_liberty(path, cells, names_only=True)
                for name in cells:
                    match = CELL_NAME.match(name)
                    if not match or match.group(1) not in self.base:
                        raise CheckError(f"cell {name} in {path} has no RVT twin")
                    self.names[name] = self.base[match.group(1)]
        self.files = files

    def cell(self, name):
        return self.names.get(name)


def vt_of(cell_name):
    match = CELL_NAME.match(cell_name)
    if not match:
        return None
    return VT_SUFFIXES[match.group(2)]


# verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    line = 1
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse near {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind in ("space", "comment"):
            line += value.count("\n")
        elif kind == "escaped":
            tokens.append(("name", value, line))
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand_name(port, self.ranges.get(port))


def expand_name(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(value):
    match = re.match(r"^([0-9]+)'([bBhHdD])(.*)$", value)
    if not match:
        raise CheckError(f"unsupported constant {value}")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, bits[0] if bits and bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, 0)
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            token = self.take()
            if token[1] != "module":
                raise CheckError(f"{self.path}:{token[2]}: expected module, found {token[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def bounds(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] != ",":
                    module.port_order.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                bounds = self.bounds() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    separator = self.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise CheckError(f"{self.path}:{token[2]}: bad declaration")
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, token[2]))
            elif token[0] == "name":
                instance = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    if self.peek()[1] == ")":
                        connections[pin] = []
                    else:
                        connections[pin] = self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((word, instance, connections, token[2]))
            else:
                raise CheckError(f"{self.path}:{token[2]}: cannot parse {word!r}")

    def expression(self):
        """Return the bits of an expression, most significant first, as
        (name, index or None, bounds or None) entries or constants."""
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}:{token[2]}: bad concatenation")
        if token[0] == "number":
            return [("const", value) for value in constant_bits(token[1])]
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                return [("bit", bit) for bit in expand_name(name, (first, second))]
            self.take("]")
            return [("bit", f"{name}[{first}]")]
        return [("whole", name)]


def read_verilog(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# flat netlist

class Flat:
    """A flattened netlist: leaf cells, nets as integers, top ports."""

    def __init__(self):
        self.parent = []
        self.cells = []
        self.ports = {}
        self.port_directions = {}
        self.constants = {}
        self.scopes = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net()
        return self.constants[value]


def flatten(modules, top, library):
    """Flatten top into leaf cells. Each cell is (path, cell name, level,
    {pin: net}); level is the hierarchical instance path ('' for the top)."""
    if top not in modules:
        raise CheckError(f"module {top} is not in the netlist")
    flat = Flat()
    unknown = set()

    def bits_of(module, entry):
        kind, value = entry
        if kind == "whole":
            return expand_name(value, module.ranges.get(value))
        return [value]

    def elaborate(module, prefix, binding):
        nets = dict(binding)

        def net_of(entry):
            if entry[0] == "const":
                return [flat.constant(entry[1])]
            result = []
            for bit in bits_of(module, entry):
                if bit not in nets:
                    nets[bit] = flat.new_net()
                result.append(nets[bit])
            return result

        for left, right, line in module.assigns:
            left_nets = [net for entry in left for net in net_of(entry)]
            right_nets = [net for entry in right for net in net_of(entry)]
            if len(left_nets) != len(right_nets):
                raise CheckError(f"{module.name}: assign at line {line} has unequal widths")
            for first, second in zip(left_nets, right_nets):
                flat.union(first, second)

        for cell_name, instance, connections, line in module.instances:
            path = prefix + instance
            if cell_name in modules:
                child = modules[cell_name]
                child_binding = {}
                for pin, expression in connections.items():
                    if pin not in child.ports:
                        raise CheckError(f"{path}: {cell_name} has no port {pin}")
                    port_bits = child.port_bits(pin)
                    pin_nets = [net for entry in expression for net in net_of(entry)]
                    if pin_nets and len(pin_nets) != len(port_bits):
                        raise CheckError(f"{path}: port {pin} has {len(port_bits)} bits, {len(pin_nets)} connected")
                    for bit, net in zip(port_bits, pin_nets):
                        child_binding[bit] = net
                flat.scopes[path + "/"] = cell_name
                elaborate(child, path + "/", child_binding)
                continue
            info = library.cell(cell_name)
            if info is None:
                if PHYSICAL_ONLY.match(cell_name):
                    flat.cells.append((path, cell_name, prefix, {}))
                    continue
                unknown.add(cell_name)
                continue
            pins = {}
            for pin, expression in connections.items():
                pin_nets = [net for entry in expression for net in net_of(entry)]
                if len(pin_nets) > 1:
                    raise CheckError(f"{path}: pin {pin} has {len(pin_nets)} bits")
                if pin not in info.directions:
                    raise CheckError(f"{path}: {cell_name} has no pin {pin}")
                if pin_nets:
                    pins[pin] = pin_nets[0]
            flat.cells.append((path, cell_name, prefix, pins))
        return nets

    top_module = modules[top]
    top_nets = {}
    for port in top_module.port_order:
        if port not in top_module.ports:
            raise CheckError(f"{top}: port {port} has no direction")
        for bit in top_module.port_bits(port):
            top_nets[bit] = flat.new_net()
            flat.port_directions[bit] = top_module.ports[port]
    elaborate(top_module, "", top_nets)
    if unknown:
        raise CheckError(f"cells not in the kit's Liberty: {' '.join(sorted(unknown))}")
    for bit, net in top_nets.items():
        flat.ports[bit] = flat.find(net)
    flat.cells = [(path, cell_name, level, {pin: flat.find(net) for pin, net in pins.items()})
                  for path, cell_name, level, pins in flat.cells]
    return flat


class Connectivity:
    """Drivers and loads of each net of a flat netlist."""

    def __init__(self, flat, library):
        self.flat = flat
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.port_of_net = {}
        for index, (path, cell_name, level, pins) in enumerate(flat.cells):
            info = library.cell(cell_name)
            if info is None:
                continue
            for pin, net in pins.items():
                if info.directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for bit, net in flat.ports.items():
            self.port_of_net.setdefault(net, []).append(bit)

    def info(self, index):
        return self.library.cell(self.flat.cells[index][1])


def load_design(netlist, top, tile_netlist, library, tool):
    """Read a netlist, and the tile's netlist for a top that holds tiles."""
    progress(tool, f"reading {netlist}")
    modules = read_verilog(netlist)
    if tile_netlist:
        progress(tool, f"reading {tile_netlist}")
        tile_modules = read_verilog(tile_netlist)
        for name, module in tile_modules.items():
            if name in modules:
                raise CheckError(f"module {name} is in both netlists")
            modules[name] = module
    flat = flatten(modules, top, library)
    progress(tool, f"{top}: {len(flat.cells)} leaf cells, {len(flat.ports)} port bits")
    return modules, flat


def design_levels(tile_netlist, top_netlist, library, tool, tile_top="vrs_tile", block_top="vrs_top"):
    """Yield (level, flat netlist, cell indexes) for the tile, the top's own
    cells and the block with its tiles. A missing top netlist raises once
    the tile has been given."""
    modules, tile = load_design(tile_netlist, tile_top, None, library, tool)
    yield "tile", tile, list(range(len(tile.cells)))
    if top_netlist is None:
        return
    if not os.path.isfile(top_netlist):
        raise CheckError(f"no top netlist {top_netlist}")
    modules, block = load_design(top_netlist, block_top, tile_netlist, library, tool)
    tiles = tuple(scope for scope, name in block.scopes.items() if name == tile_top)
    progress(tool, f"{block_top} holds {len(tiles)} instances of {tile_top}")
    if not tiles:
        raise CheckError(f"{block_top} holds no {tile_top}")
    yield "top", block, [index for index, cell in enumerate(block.cells) if not cell[2].startswith(tiles)]
    yield "block", block, list(range(len(block.cells)))


def environment_flow_home():
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home or not os.path.isdir(flow_home):
        raise CheckError("FLOW_HOME is not set to OpenROAD-flow-scripts' flow folder")
    return flow_home


def run(main):
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL  {error}", flush=True)
        return 1
    return status


if __name__ == "__main__":
    sys.exit("this module is imported by the check scripts")
