#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import sys

PARTITIONS = {"cdm_top": ["cdm_top", "cdm_lane", "cdm_cancel"],
              "cdm_lane": ["cdm_lane"],
              "cdm_cancel": ["cdm_cancel"]}
CLOCK_PORTS = ("clk", "axi_clk")
HELD_HIGH = ("scan_en", "scan_mode", "rst_n", "axi_rst_n")


class TraceError(Exception):
    pass


# LIBERTY

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    name = text[6:text.index(")")].strip('"')
                    cell = {"pins": {}, "ff": None, "latch": False, "gate": False}
                    cells[name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif text.startswith("pin ("):
                    pin = {"direction": None, "function": None}
                    cell["pins"][text[5:text.index(")")].strip('"')] = pin
                elif text.startswith("ff ("):
                    names = text[4:text.index(")")].split(",")
                    cell["ff"] = {"state": [name.strip() for name in names]}
                    pin = None
                elif text.startswith(("latch (", "statetable (")):
                    cell["latch"] = True
                    pin = None
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                elif text.startswith("next_state") and cell["ff"] is not None:
                    cell["ff"]["next_state"] = text.split(":", 1)[1].strip(' ;"')
                elif pin is not None and text.startswith("direction"):
                    pin["direction"] = text.split(":", 1)[1].strip(" ;")
                elif pin is not None and text.startswith("function"):
                    pin["function"] = text.split(":", 1)[1].strip(' ;"')
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise TraceError(f"unbalanced Liberty function {expression}")
            result = value
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise TraceError(f"unknown name {token} in Liberty function {expression}")
        while peek() == "'":
            take()
            result = not result
        return result

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise TraceError(f"unparsed Liberty function {expression}")
    return result


def classify(name, cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if cell["gate"]:
        return {"kind": "gate"}
    if cell["ff"] is not None:
        state = cell["ff"]["state"]
        if "SI" not in inputs or "SE" not in inputs:
            return {"kind": "flop"}
        next_state = cell["ff"]["next_state"]
        polarity = set()
        for data in (False, True):
            for shifted in (False, True):
                value = evaluate(next_state, {"D": data, "SE": True, "SI": shifted, "CLK": False})
                polarity.add(value != shifted)
        if len(polarity) != 1:
            raise TraceError(f"{name}: next state does not follow SI with SE high")
        inverted = polarity.pop()
        output_parity = {}
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if function == state[0]:
                output_parity[pin] = inverted
            elif len(state) > 1 and function == state[1]:
                output_parity[pin] = not inverted
            else:
                raise TraceError(f"{name}: output {pin} is {function}")
        return {"kind": "scan", "outputs": output_parity}
    if cell["latch"]:
        return {"kind": "latch"}
    if len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
        function = cell["pins"][outputs[0]]["function"]
        table = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
        if table == [False, True]:
            return {"kind": "buffer", "input": inputs[0]}
        if table == [True, False]:
            return {"kind": "inverter", "input": inputs[0]}
    return {"kind": "logic"}


def physical_cells(paths):
    # Macros whose pins are all supplies (taps, fillers, decaps)
    found = set()
    for path in paths:
        macro = None
        signal = False
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, signal = words[1], False
                elif words[0] == "PIN" and macro:
                    use = "SIGNAL"
                elif words[0] == "USE" and use is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if macro and words[1] == macro:
                        if not signal:
                            found.add(macro)
                        macro = None
                    elif use is not None:
                        if use not in ("POWER", "GROUND"):
                            signal = True
                        use = None
    return found


# VERILOG

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S))",
                   re.S)


def tokens_of(text):
    items = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise TraceError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped:
            items.append(("name", escaped[1:]))
        elif name:
            items.append(("name", name))
        elif constant:
            items.append(("const", constant))
        elif number:
            items.append(("number", number))
        elif symbol:
            items.append(("symbol", symbol))
    return items


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}          # name -> (direction, msb, lsb)
        self.order = []
        self.wires = {}          # name -> (msb, lsb)
        self.instances = {}      # name -> (type, {pin: [bits msb first]})
        self.assigns = []        # (left bit, right bit)

    def width(self, name):
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return None
        return (msb, lsb)

    def bits(self, name):
        span = self.width(name)
        if span is None or span[0] is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise TraceError(f"{self.path}: expected {value or kind}, found {item[1]!r}")
        self.position += 1
        return item

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False


def read_range(reader):
    if not reader.accept("["):
        return None, None
    msb = int(reader.take("number")[1])
    reader.take("symbol", ":")
    lsb = int(reader.take("number")[1])
    reader.take("symbol", "]")
    return msb, lsb


def read_reference(reader, module):
    kind, value = reader.peek()
    if kind == "const":
        reader.take()
        return constant_bits(value)
    if reader.accept("{"):
        bits = []
        while True:
            bits.extend(read_reference(reader, module))
            if reader.accept("}"):
                return bits
            reader.take("symbol", ",")
    name = reader.take("name")[1]
    if reader.accept("["):
        first = int(reader.take("number")[1])
        if reader.accept(":"):
            second = int(reader.take("number")[1])
            reader.take("symbol", "]")
            step = -1 if first >= second else 1
            return [(name, index) for index in range(first, second + step, step)]
        reader.take("symbol", "]")
        return [(name, first)]
    return module.bits(name)


def read_netlist(path, text=None):
    if text is None:
        with open(path) as handle:
            text = handle.read()
    reader = Reader(tokens_of(text), path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("name", "module")
        module = Module(reader.take("name")[1], path)
        if reader.accept("("):
            while not reader.accept(")"):
                kind, value = reader.take()
                if kind == "name":
                    module.order.append(value)
        reader.take("symbol", ";")
        while True:
            kind, word = reader.peek()
            if word == "endmodule":
                reader.take()
                break
            if word in ("input", "output", "inout", "wire"):
                reader.take()
                msb, lsb = read_range(reader)
                while True:
                    name = reader.take("name")[1]
                    if word == "wire":
                        if name not in module.ports:
                            module.wires[name] = (msb, lsb)
                    else:
                        module.ports[name] = (word, msb, lsb)
                    if reader.accept(";"):
                        break
                    reader.take("symbol", ",")
            elif word == "assign":
                reader.take()
                left = read_reference(reader, module)
                reader.take("symbol", "=")
                right = read_reference(reader, module)
                reader.take("symbol", ";")
                if len(left) != len(right):
                    raise TraceError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                cell = reader.take()[1]
                instance = reader.take("name")[1]
                pins = {}
                reader.take("symbol", "(")
                while not reader.accept(")"):
                    reader.accept(",")
                    if reader.accept(")"):
                        break
                    reader.take("symbol", ".")
                    pin = reader.take("name")[1]
                    reader.take("symbol", "(")
                    pins[pin] = [] if reader.peek() == ("symbol", ")") else read_reference(reader, module)
                    reader.take("symbol", ")")
                reader.take("symbol", ";")
                module.instances[instance] = (cell, pins)
            else:
                raise TraceError(f"{path}: cannot read {word!r} in module {module.name}")
        modules[module.name] = module
    return modules


def port_declarations(path):
    # Port directions and widths of a behavioural model, ANSI or not
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        ports = {}
        pattern = r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|$)"
        for source in (header, body):
            for declaration in re.finditer(pattern, source, re.S):
                direction, msb, lsb, names = declaration.groups()
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    if port in ("reg", "wire", "logic"):
                        continue
                    ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        found[name] = ports
    return found


# TRACE

class Design:
    def __init__(self, modules, cells, macros, physical):
        self.modules = modules
        self.cells = cells
        self.kinds = {}
        self.macros = macros
        self.physical = physical
        self.drivers = {}
        self.summaries = {}

    def kind(self, cell):
        if cell not in self.kinds:
            if cell in self.modules:
                self.kinds[cell] = {"kind": "module"}
            elif cell in self.macros:
                self.kinds[cell] = {"kind": "macro"}
            elif cell in self.cells:
                self.kinds[cell] = classify(cell, self.cells[cell])
            elif cell in self.physical:
                self.kinds[cell] = {"kind": "physical"}
            else:
                raise TraceError(f"no Liberty cell, model or netlist for {cell}")
        return self.kinds[cell]

    def direction(self, cell, pin):
        if cell in self.modules:
            entry = self.modules[cell].ports.get(pin)
            return entry[0] if entry else None
        if cell in self.macros:
            entry = self.macros[cell].get(pin)
            return entry[0] if entry else None
        if cell in self.cells:
            entry = self.cells[cell]["pins"].get(pin)
            return entry["direction"] if entry else None
        return None

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules:
            span = self.modules[cell].ports[pin]
        elif cell in self.macros:
            span = self.macros[cell][pin]
        else:
            return [(pin, None)]
        _, msb, lsb = span
        if msb is None:
            return [(pin, None)]
        step = -1 if msb >= lsb else 1
        indices = list(range(msb, lsb + step, step))
        if len(indices) != len(bits):
            raise TraceError(f"{cell}.{pin}: {len(bits)} bits connected to {len(indices)}")
        return [(pin, index) for index in indices]

    def driver_table(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        table = {}

        def drive(bit, source):
            if bit[0] == "const":
                return
            if bit in table:
                raise TraceError(f"{name}: net {show(bit)} has two drivers")
            table[bit] = source

        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        for instance, (cell, pins) in module.instances.items():
            kind = self.kind(cell)["kind"]
            if kind == "physical":
                if pins:
                    raise TraceError(f"{name}: physical cell {instance} has pins")
                continue
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    raise TraceError(f"{name}: {cell} has no pin {pin} ({instance})")
                if direction == "output":
                    for pin_bit, bit in zip(self.pin_bits(cell, pin, bits), bits):
                        drive(bit, ("pin", instance, pin_bit))
        self.drivers[name] = table
        return table

    def source(self, name, bit, through_gates=False):
        origin, parity, _ = self.walk(name, bit, through_gates)
        return origin, parity

    def walk(self, name, bit, through_gates=False):
        # Walks back through buffers and inverters to a port or another driver
        table = self.driver_table(name)
        module = self.modules[name]
        parity = False
        buffers = 0
        seen = set()
        while True:
            if bit[0] == "const":
                return ("const", bit), parity, buffers
            if bit in seen:
                raise TraceError(f"{name}: loop through {show(bit)}")
            seen.add(bit)
            entry = table.get(bit)
            if entry is None:
                return ("undriven", bit), parity, buffers
            if entry[0] == "port":
                return ("port", bit), parity, buffers
            if entry[0] == "assign":
                bit = entry[1]
                continue
            _, instance, pin_bit = entry
            cell, pins = module.instances[instance]
            kind = self.kind(cell)
            if kind["kind"] in ("buffer", "inverter"):
                parity ^= kind["kind"] == "inverter"
                buffers += 1
                bit = pins[kind["input"]][0]
                continue
            if through_gates and kind["kind"] == "gate":
                bit = pins["CLK"][0]
                continue
            return ("pin", instance, cell, pin_bit), parity, buffers

    def scan_instances(self, name):
        module = self.modules[name]
        return [instance for instance, (cell, _) in module.instances.items()
                if self.kind(cell)["kind"] == "scan"]

    def trace_chain(self, name, port_bit):
        # From an output port bit back to an input port bit of the same module
        key = (name, port_bit)
        if key in self.summaries:
            return self.summaries[key]
        module = self.modules[name]
        table = self.driver_table(name)
        length = 0
        parity = False
        order = []
        buffers = 0
        bit = None
        for left, right in module.assigns:
            if left == port_bit:
                bit = right
        if bit is None:
            if port_bit in table:
                bit = port_bit
            else:
                raise TraceError(f"{name}: {show(port_bit)} is undriven")
        seen = set()
        while True:
            origin, step_parity, step_buffers = self.walk(name, bit)
            parity ^= step_parity
            buffers += step_buffers
            if origin[0] == "const":
                raise TraceError(f"{name}: chain to {show(port_bit)} reaches the constant {origin[1][1]} "
                                 f"after {length} registers")
            if origin[0] == "undriven":
                raise TraceError(f"{name}: chain to {show(port_bit)} reaches the undriven net "
                                 f"{show(origin[1])} after {length} registers")
            if origin[0] == "port":
                bit = origin[1]
                break
            if origin in seen:
                raise TraceError(f"{name}: chain to {show(port_bit)} loops at {origin[1]}")
            seen.add(origin)
            _, instance, cell, pin_bit = origin
            pins = module.instances[instance][1]
            kind = self.kind(cell)
            if kind["kind"] == "scan":
                length += 1
                parity ^= kind["outputs"][pin_bit[0]]
                order.append(instance)
                bit = pins["SI"][0]
            elif kind["kind"] == "module":
                inner = self.trace_chain(cell, pin_bit)
                length += inner["length"]
                parity ^= inner["parity"]
                order.append((instance, inner["start"], pin_bit))
                start_pin, start_index = inner["start"]
                bits = pins.get(start_pin)
                if not bits:
                    raise TraceError(f"{name}: {instance}.{start_pin} is not connected")
                pin_bits = self.pin_bits(cell, start_pin, bits)
                bit = bits[pin_bits.index((start_pin, start_index))]
            else:
                raise TraceError(f"{name}: chain to {show(port_bit)} reaches {instance} ({cell}) "
                                 f"pin {show(pin_bit)} after {length} registers")
        start = bit
        order.reverse()
        summary = {"length": length, "parity": parity, "start": start, "order": order, "buffers": buffers}
        self.summaries[key] = summary
        return summary

    def registers(self, name):
        # Scan registers below a module, counted through its partitions
        count = len(self.scan_instances(name))
        for instance, (cell, _) in self.modules[name].instances.items():
            if cell in self.modules:
                count += self.registers(cell)
        return count


def show(bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def flatten(design, name, order, prefix=""):
    # Full instance names of a chain, first register first
    names = []
    for entry in order:
        if isinstance(entry, tuple):
            instance, start, end = entry
            cell = design.modules[name].instances[instance][0]
            inner = design.trace_chain(cell, end)
            names.extend(flatten(design, cell, inner["order"], f"{prefix}{instance}/"))
        else:
            names.append(prefix + entry)
    return names


def check_enables(design, name, findings):
    # Scan and clock-gate test enables must come from scan_en, without inversion
    module = design.modules[name]
    for instance, (cell, pins) in module.instances.items():
        kind = design.kind(cell)["kind"]
        if kind in ("scan", "gate"):
            pin = "SE"
        elif kind == "module":
            pin = "scan_en"
        else:
            continue
        bits = pins.get(pin)
        if not bits:
            findings.append(f"{name}: {instance} ({cell}) has no {pin}")
            continue
        origin, parity = design.source(name, bits[0])
        if origin[0] != "port" or origin[1] != ("scan_en", None) or parity:
            what = show(origin[1]) if origin[0] in ("port", "const", "undriven") else f"{origin[1]} ({origin[2]})"
            findings.append(f"{name}: {pin} of {instance} ({cell}) comes from {what}"
                            f"{' inverted' if parity else ''}, not scan_en")


def clock_of(design, name, instance):
    cell, pins = design.modules[name].instances[instance]
    origin, parity = design.source(name, pins["CLK"][0], through_gates=True)
    if origin[0] != "port" or parity:
        return None
    return origin[1][0]


def chain_clocks(design, name, chain):
    clocks = set()
    for entry in chain["order"]:
        if isinstance(entry, tuple):
            instance, start, end = entry
            cell, pins = design.modules[name].instances[instance]
            inner = design.trace_chain(cell, end)
            for clock in chain_clocks(design, cell, inner):
                if clock is None:
                    clocks.add(None)
                    continue
                origin, parity = design.source(name, pins[clock][0])
                clocks.add(origin[1][0] if origin[0] == "port" and not parity else None)
        else:
            clocks.add(clock_of(design, name, entry))
    return clocks


def cone(design, name, wanted):
    # Instances that can reach the wanted bits while scan_en is high. Data
    # inputs of scan registers and enables of clock gates are cut, since
    # scan_en overrides them. Returns the instances, the cut pins and the
    # input port bits that the cone reads.
    module = design.modules[name]
    table = design.driver_table(name)
    kept = set()
    cut = set()
    inputs = set()
    pending = list(wanted)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit[0] == "const" or bit in seen:
            continue
        seen.add(bit)
        entry = table.get(bit)
        if entry is None:
            continue
        if entry[0] == "port":
            inputs.add(bit)
            continue
        if entry[0] == "assign":
            pending.append(entry[1])
            continue
        instance = entry[1]
        if instance in kept:
            continue
        kept.add(instance)
        cell, pins = module.instances[instance]
        kind = design.kind(cell)["kind"]
        if kind == "module":
            follow = design.cones[cell]["inputs"]
        else:
            follow = None
        for pin, bits in pins.items():
            if design.direction(cell, pin) != "input":
                continue
            if (kind == "scan" and pin == "D") or (kind == "gate" and pin == "ENA"):
                cut.add((instance, pin))
                continue
            if follow is not None:
                pin_bits = design.pin_bits(cell, pin, bits)
                for pin_bit, bit_in in zip(pin_bits, bits):
                    if pin_bit in follow:
                        pending.append(bit_in)
                continue
            pending.extend(bits)
    return {"kept": kept, "cut": cut, "inputs": inputs}


def reference(module, bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    name, index = bit
    text = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


def write_cone(design, name, reduced, handle, block):
    module = design.modules[name]
    handle.write(f"module {reference(module, (name, None))} (" +
                 ", ".join(reference(module, (port, None)) for port in module.order) + ");\n")
    if block:
        # Verilated on its own and instantiated as a library: the flat top
        # took 400 s to convert, the blocks and the top together 45 s.
        handle.write("  /*verilator hier_block*/\n")
    for port, (direction, msb, lsb) in module.ports.items():
        span = "" if msb is None else f"[{msb}:{lsb}] "
        handle.write(f"  {direction} {span}{reference(module, (port, None))};\n")
    for wire, (msb, lsb) in module.wires.items():
        span = "" if msb is None else f"[{msb}:{lsb}] "
        handle.write(f"  wire {span}{reference(module, (wire, None))};\n")
    for left, right in module.assigns:
        handle.write(f"  assign {reference(module, left)} = {reference(module, right)};\n")
    for instance in sorted(reduced["kept"]):
        cell, pins = module.instances[instance]
        connections = []
        for pin, bits in pins.items():
            if (instance, pin) in reduced["cut"]:
                value = "1'bx"
            elif len(bits) == 1:
                value = reference(module, bits[0])
            else:
                value = "{" + ", ".join(reference(module, bit) for bit in bits) + "}"
            connections.append(f".{pin}({value})")
        handle.write(f"  {cell} {reference(module, (instance, None))} (" + ", ".join(connections) + ");\n")
    handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PARTITIONS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--break", dest="broken", choices=("sim", "trace"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # NETLISTS
    needed = PARTITIONS[arguments.level]
    modules = {}
    for path in arguments.netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise TraceError(f"{name} is defined in {modules[name].path} and in {path}")
            modules[name] = module
    for name in needed:
        if name not in modules:
            raise TraceError(f"no netlist of {name} given")

    macros = {}
    for path in arguments.macro_models:
        macros.update(port_declarations(path))
    design = Design({name: modules[name] for name in needed}, liberty_cells(arguments.liberty), macros,
                    physical_cells(arguments.lef))
    top = arguments.level
    module = design.modules[top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise TraceError(f"{top} has no {port} port")
    outputs = sorted(module.bits("scan_out"), key=lambda bit: bit[1] or 0)

    # BREAK
    # The middle register of chain 0 loses its scan input, tied low. With
    # "trace" the trace sees the cut, with "sim" only the simulation does.
    victim = None
    if arguments.broken:
        chain = design.trace_chain(top, outputs[0])
        own = [entry for entry in chain["order"] if not isinstance(entry, tuple)]
        if not own:
            raise TraceError(f"chain 0 of {top} has no register of its own to cut")
        victim = own[len(own) // 2]
        print(f"trace: --break {arguments.broken} ties SI of {victim}, register "
              f"{chain['order'].index(victim) + 1} of chain 0, low")
        if arguments.broken == "trace":
            module.instances[victim][1]["SI"] = [("const", "0")]
            design.drivers.clear()
            design.summaries.clear()

    # CHAINS
    failures = []
    chains = []
    for index, port_bit in enumerate(outputs):
        try:
            chain = design.trace_chain(top, port_bit)
        except TraceError as error:
            failures.append(f"chain {index}: {error}")
            chains.append(None)
            continue
        start_name, start_index = chain["start"]
        if start_name != "scan_in" or start_index != port_bit[1]:
            failures.append(f"chain {index}: {show(port_bit)} traces back to {show(chain['start'])}, "
                            f"not scan_in[{port_bit[1]}]")
        clocks = chain_clocks(design, top, chain)
        if None in clocks or len(clocks) != 1:
            failures.append(f"chain {index}: registers on clocks {sorted(str(clock) for clock in clocks)}")
        chains.append({"index": index, "length": chain["length"], "parity": int(chain["parity"]),
                       "clocks": sorted(str(clock) for clock in clocks), "buffers": chain["buffers"],
                       "registers": flatten(design, top, chain["order"])})

    # COVERAGE
    on_chain = [name for chain in chains if chain for name in chain["registers"]]
    duplicated = len(on_chain) - len(set(on_chain))
    if duplicated:
        failures.append(f"{duplicated} registers appear on more than one chain")
    total = design.registers(top)
    if len(set(on_chain)) != total and None not in chains:
        failures.append(f"{total - len(set(on_chain))} of {total} scan registers are on no chain")
    for name in needed:
        for instance, (cell, _) in design.modules[name].instances.items():
            kind = design.kind(cell)["kind"]
            if kind in ("flop", "latch"):
                failures.append(f"{name}: {instance} ({cell}) is a {kind} without scan")
        check_enables(design, name, failures)

    # REPORT
    gates = sum(1 for name in needed for cell, _ in design.modules[name].instances.values()
                if design.kind(cell)["kind"] == "gate")
    print(f"trace: {top}, {len(outputs)} chains, {total} scan registers, {gates} clock gates, "
          f"from {', '.join(design.modules[name].path for name in needed)}")
    for chain in chains:
        if chain:
            print(f"trace: chain {chain['index']:2d}  length {chain['length']:5d}  "
                  f"{'inverting' if chain['parity'] else 'non-inverting':13s}  clock {','.join(chain['clocks'])}  "
                  f"{chain['buffers']} buffers or inverters")
    for failure in failures:
        print(f"trace: FAIL {failure}")

    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump({"level": top, "chains": chains, "failures": failures,
                   "netlists": {name: design.modules[name].path for name in needed}}, handle, indent=1)
    if failures:
        return 1

    # SHIFT CONE
    # The simulation gets only what can reach a scan output in shift. The
    # partitions come first, because the top follows their needs.
    if arguments.broken == "sim":
        module.instances[victim][1]["SI"] = [("const", "0")]
        design.drivers.clear()
    design.cones = {}
    cells_kept = 0
    with open(os.path.join(arguments.work, "netlists.v"), "w") as handle:
        for name in reversed(needed):
            port_bits = design.modules[name].bits("scan_out")
            design.cones[name] = cone(design, name, port_bits)
            write_cone(design, name, design.cones[name], handle, name != top)
            cells_kept += len(design.cones[name]["kept"])
    print(f"trace: {cells_kept} cells can reach a scan output in shift, "
          f"{sum(len(cone['cut']) for cone in design.cones.values())} data and enable pins cut to x")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    generator = random.Random(arguments.seed)
    with open(os.path.join(arguments.work, "stimulus.hex"), "w") as handle:
        for _ in range(cycles):
            handle.write(format(generator.getrandbits(len(outputs)), f"0{(len(outputs) + 3) // 4}x") + "\n")

    # Cell models that Liberty leaves out: clock gates and physical cells
    used = sorted({cell for name in needed for cell, _ in design.modules[name].instances.values()})
    with open(os.path.join(arguments.work, "extra_cells.v"), "w") as handle:
        for cell in used:
            kind = design.kind(cell)["kind"]
            if kind == "gate":
                handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  cdm_scan_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             f"endmodule\n")
            elif kind == "physical":
                handle.write(f"module {cell};\nendmodule\n")

    # Sequential cells against the kit's models, which exist in the R flavour
    with open(arguments.kit_models) as handle:
        kit = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    lines = ["`timescale 1ns/1ps", "module cell_check_tb;", "  logic clk = 1'b0;", "  logic d, se, si, ena;",
             "  int errors = 0;", "", "  always #5 clk = ~clk;", ""]
    sequential = [cell for cell in used if design.kind(cell)["kind"] in ("scan", "gate")]
    for number, cell in enumerate(sequential):
        reference = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        if reference not in kit:
            raise TraceError(f"the kit has no behavioural model of {reference}")
        if design.kind(cell)["kind"] == "gate":
            pins = ".CLK(clk), .ENA(ena), .SE(se), .GCLK"
        else:
            pins = ".CLK(clk), .D(d), .SE(se), .SI(si), .QN"
        lines += [f"  wire model_{number}, kit_{number};",
                  f"  model_{cell} u_model_{number} ({pins}(model_{number}));",
                  f"  {reference} u_kit_{number} ({pins}(kit_{number}));"]
    lines += ["", "  // Inputs change a quarter past whole nanoseconds, away from the clock edges,", "  // and outputs are compared at half past.",
              "  initial begin", "    {d, se, si, ena} = 4'b0;", "    #30.5;", "    repeat (4000) begin"]
    for number, cell in enumerate(sequential):
        lines += [f"      if (model_{number} !== kit_{number}) begin",
                  f"        if (errors < 10) $display(\"cell check: {cell} gives %b, the kit %b at %0t\", "
                  f"model_{number}, kit_{number}, $time);",
                  "        errors++;", "      end"]
    lines += ["      #1;", "    end", "    $display(\"cell check: %0d cells, %0d differences\", "
              f"{len(sequential)}, errors);",
              "    if (errors == 0)", "      $display(\"CELL CHECK PASS\");", "    else",
              "      $display(\"CELL CHECK FAIL\");", "    $finish;", "  end",
              "", "  initial begin", "    #30.25;", "    forever begin", "      #($urandom_range(1, 3));",
              "      {d, se, si, ena} = $urandom;", "    end", "  end", "endmodule"]
    with open(os.path.join(arguments.work, "cell_check_tb.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    ports = module.ports
    lines = [f"localparam int CHAINS = {len(outputs)};",
             f"localparam int CYCLES = {cycles};",
             "", "function automatic int chain_length(int k);", "  case (k)"]
    lines += [f"    {chain['index']}: return {chain['length']};" for chain in chains]
    lines += ["    default: return 0;", "  endcase", "endfunction", "",
              "function automatic bit chain_parity(int k);", "  case (k)"]
    lines += [f"    {chain['index']}: return 1'b{chain['parity']};" for chain in chains]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    with open(os.path.join(arguments.work, "chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lines = [f"{top} dut ("]
    connections = []
    for port in module.order:
        direction, msb, lsb = ports[port]
        if port in CLOCK_PORTS:
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(arguments.work, "dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0




if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print(f"trace: FAIL {error}")
        sys.exit(1)
