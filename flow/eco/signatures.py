#!/usr/bin/env python3
# ============================================================================
# signatures.py     Nets found by simulated function for the ECO
# ============================================================================
"""Random simulation of a mapped netlist and of the generic reference.

Registers, macro outputs and input ports are cut points. Each gets random
values keyed by its name, so that both netlists see the same values and
every net carries a signature of its function. Two commands use them:

  find   the nets of the mapped netlist that carry a reference signal,
         in either polarity, with the root of each buffer tree
  check  the next state of every register and every output of a patched
         netlist against the patched reference, with the biases of the
         signals file where one is given
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Cut point values
# ----------------------------------------------------------------------------


# Cut points whose values are set in some vectors: key to (mask, bits)
BIASES = {}


def random_value(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{counter}:{key}".encode(), digest_size=64).digest()
        counter += 1
    value = int.from_bytes(digest[:WIDTH // 8], "little")
    if key in BIASES:
        mask, bits = BIASES[key]
        value = (value & ~mask) | bits
    return value


def set_biases(path, requests):
    """Rare values of a signal set in some vectors.

    A signal such as an address is set to each listed value in an equal
    share of the vectors, and is random in the rest, so that decodes of
    those values are seen often enough to tell nets apart. Every bit of
    the signal must come straight from a register or an input port.
    """
    with open(path) as handle:
        module = json.load(handle)["modules"]["c2c_gateway"]
    sources = {}
    for cell_name, cell in module["cells"].items():
        if REGISTER_TYPES.match(cell["type"]):
            sources[cell["connections"]["Q"][0]] = "register:" + register_key(cell_name)
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for position, bit in enumerate(entry["bits"]):
                sources[bit] = "port:" + (port if len(entry["bits"]) == 1 else f"{port}[{position}]")
    for signal, values in requests:
        if signal not in module["netnames"]:
            raise SystemExit(f"bias: {signal} is not a signal of the reference")
        bits = module["netnames"][signal]["bits"]
        slots = len(values) + 1
        for position, bit in enumerate(bits):
            if bit not in sources:
                raise SystemExit(f"bias: bit {position} of {signal} does not come from a register or port")
            mask = 0
            ones = 0
            for vector in range(WIDTH):
                slot = vector % slots
                if slot < len(values):
                    mask |= 1 << vector
                    if values[slot] >> position & 1:
                        ones |= 1 << vector
            BIASES[sources[bit]] = (mask, ones)


def register_key(name):
    """A mapped flop's name without the cell type that synthesis appended."""
    match = re.match(r"^(.*)\$_[A-Z0-9_]+_$", name)
    return match.group(1) if match else name


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def liberty_expression(function):
    text = function.strip().strip('"')
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return text


def load_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                cursor = pin_start
                while depth and cursor < len(body):
                    if body[cursor] == "{":
                        depth += 1
                    elif body[cursor] == "}":
                        depth -= 1
                    cursor += 1
                pin_body = body[pin_start:cursor]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = liberty_expression(function.group(1)) if function else None
                else:
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def platform_liberty(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    paths.append(os.path.join(folder, "fakeregfile_128x64.lib"))
    return paths


# ----------------------------------------------------------------------------
# Mapped netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    text = text.strip()
    match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?$", text)
    if not match:
        return text
    base = match.group(1)
    if base.startswith("\\"):
        base = base[1:]
    index = match.group(2)
    return base + (index.replace(" ", "") if index else "")


def split_bus(text, widths):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(split_bus(part, widths))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", text)
    if constant:
        size = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(size))]
    name = net_name(text)
    if "[" not in name and name in widths:
        low, high = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def load_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"\bmodule\s+\S+\s*\(.*?\)\s*;", "", text, count=1, flags=re.S)
    text = re.sub(r"\bendmodule\b", "", text)
    statements = text.split(";")

    widths = {}
    inputs = []
    outputs = []
    instances = []
    assigns = []
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [net_name(name) for name in split_top(declaration.group(5))]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (min(low, high), max(low, high))
                    bits = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    inputs.extend(bits)
                elif kind == "output":
                    outputs.extend(bits)
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assigns.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("module", "endmodule"):
            cell = instance.group(1)
            name = instance.group(2).lstrip("\\")
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                if connection.group(2).strip():
                    pins[connection.group(1)] = connection.group(2)
            instances.append((cell, name, pins))

    resolved = []
    for cell, name, pins in instances:
        resolved.append((cell, name, {pin: split_bus(value, widths) for pin, value in pins.items()}))
    bit_assigns = []
    for left, right in assigns:
        for target, source in zip(split_bus(left, widths), split_bus(right, widths)):
            bit_assigns.append((target, source))
    return {"inputs": inputs, "outputs": outputs, "instances": resolved, "assigns": bit_assigns}


def simulate_netlist(netlist, library):
    """Signature of every net of a mapped netlist, and each flop's next state."""
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist["inputs"]:
        values[port] = random_value("port:" + port)

    gates = []
    flops = {}
    unknown = set()
    for cell, name, pins in netlist["instances"]:
        model = library.get(cell)
        if model is None and re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            continue
        if model is None:
            unknown.add(cell)
            continue
        if model["sequential"] or cell.startswith("fakeregfile"):
            key = register_key(name)
            for pin, function in model["outputs"].items():
                for bit, net in enumerate(reversed(pins.get(pin, []))):
                    if cell.startswith("fakeregfile"):
                        values[net] = random_value(f"macro:{name}/{pin}[{bit}]")
                    elif pin == "QN":
                        values[net] = ~random_value("register:" + key) & MASK
                    elif pin == "Q":
                        values[net] = random_value("register:" + key)
                    else:
                        values[net] = random_value(f"cell:{name}/{pin}")
            if "D" in pins and not cell.startswith(("ICG", "DLL", "fakeregfile")):
                flops[key] = (name, pins["D"][0])
            continue
        for pin, function in model["outputs"].items():
            if pin in pins and function is not None:
                gates.append((name, cell, pins[pin][0], function, {i: pins[i][0] for i in model["inputs"] if i in pins}))
    if unknown:
        raise SystemExit(f"cells without a model: {' '.join(sorted(unknown))}")

    drivers = {}
    for gate in gates:
        drivers[gate[2]] = gate
    for target, source in netlist["assigns"]:
        drivers[target] = ("assign", "BUF", target, "A", {"A": source})

    compiled = {}
    state = {}

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            gate = drivers.get(current)
            if gate is None:
                values[current] = 0
                stack.pop()
                continue
            pending = [source for source in gate[4].values() if source not in values]
            if pending:
                if state.get(current) == "open":
                    raise SystemExit(f"combinational loop through {current}")
                state[current] = "open"
                stack.extend(pending)
                continue
            function = gate[3]
            code = compiled.get(function)
            if code is None:
                code = compile(function, function, "eval")
                compiled[function] = code
            environment = {pin: values[source] for pin, source in gate[4].items()}
            environment["MASK"] = MASK
            values[current] = eval(code, {}, environment) & MASK
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    for port in netlist["outputs"]:
        evaluate(port)
    for key, (name, net) in flops.items():
        evaluate(net)
    drivers_by_net = {gate[2]: gate for gate in gates}
    return values, flops, drivers_by_net


# ----------------------------------------------------------------------------
# Generic reference
# ----------------------------------------------------------------------------

REGISTER_TYPES = re.compile(r"^\$_(S?)DFF(C?)(E?)_")


def bit_names(netnames):
    """Every public name of each bit, as name[index] for vectors."""
    names = {}
    for name, entry in netnames.items():
        if entry.get("hide_name"):
            continue
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        upto = entry.get("upto", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0:
                label = name
            else:
                index = offset + (len(bits) - 1 - position if upto else position)
                label = f"{name}[{index}]"
            names.setdefault(bit, []).append(label)
    return names


def simulate_reference(path):
    with open(path) as handle:
        module = json.load(handle)["modules"]["c2c_gateway"]
    names = bit_names(module["netnames"])
    values = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for position, bit in enumerate(entry["bits"]):
                label = port if len(entry["bits"]) == 1 else f"{port}[{position}]"
                values[bit] = random_value("port:" + label)

    registers = {}
    gates = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if REGISTER_TYPES.match(kind):
            q = connections["Q"][0]
            labels = names.get(q, [])
            key = register_key(cell_name)
            values[q] = random_value("register:" + key)
            registers[key] = (kind, connections, cell_name)
        elif kind.startswith("$_"):
            gates[connections["Y"][0]] = (kind, connections)
        else:
            for pin, bits in connections.items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for position, bit in enumerate(bits):
                        label = f"macro:{cell_name}/{pin}[{position}]" if kind.startswith("fakeregfile") else f"cell:{cell_name}/{pin}"
                        values[bit] = random_value(label)

    def evaluate(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            gate = gates.get(current)
            if gate is None:
                values[current] = 0
                stack.pop()
                continue
            kind, connections = gate
            sources = [connections[pin][0] for pin in ("A", "B", "S") if pin in connections]
            pending = [source for source in sources if source not in values]
            if pending:
                stack.extend(pending)
                continue
            a = values[connections["A"][0]]
            b = values[connections["B"][0]] if "B" in connections else 0
            if kind == "$_NOT_":
                result = ~a
            elif kind == "$_AND_":
                result = a & b
            elif kind == "$_OR_":
                result = a | b
            elif kind == "$_XOR_":
                result = a ^ b
            elif kind == "$_XNOR_":
                result = ~(a ^ b)
            elif kind == "$_NAND_":
                result = ~(a & b)
            elif kind == "$_NOR_":
                result = ~(a | b)
            elif kind == "$_ANDNOT_":
                result = a & ~b
            elif kind == "$_ORNOT_":
                result = a | ~b
            elif kind == "$_MUX_":
                select = values[connections["S"][0]]
                result = (a & ~select) | (b & select)
            elif kind == "$_BUF_":
                result = a
            else:
                raise SystemExit(f"reference cell {kind} has no model")
            values[current] = result & MASK
            stack.pop()

    def value(bit):
        evaluate(bit)
        return values[bit]

    next_state = {}
    for key, (kind, connections, cell_name) in registers.items():
        flags = REGISTER_TYPES.match(kind)
        polarity = kind.split("_")[2]
        d = value(connections["D"][0])
        q = values[connections["Q"][0]]
        result = d
        if flags.group(3):
            enable = value(connections["E"][0])
            if polarity[-1] == "N":
                enable = ~enable & MASK
            result = (d & enable) | (q & ~enable & MASK)
        if flags.group(1):
            reset = value(connections["R"][0])
            if polarity[1] == "N":
                reset = ~reset & MASK
            level = MASK if polarity[2] == "1" else 0
            if flags.group(2):
                enable = value(connections["E"][0])
                reset = reset & enable
            result = (level & reset) | (result & ~reset & MASK)
        next_state[key] = result
    outputs = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "output":
            for position, bit in enumerate(entry["bits"]):
                label = port if len(entry["bits"]) == 1 else f"{port}[{position}]"
                outputs[label] = value(bit)
    signals = {}
    for bit, labels in names.items():
        for label in labels:
            signals[label] = bit
    return {"value": value, "signals": signals, "next_state": next_state, "outputs": outputs, "registers": registers}


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

BUFFERS = re.compile(r"^(BUF|HB|INV)")


def expression_signature(text, reference):
    """Signature of an expression of reference signals.

    Signals combine with ~, &, | and ^, and select(VECTOR, INDEX) picks the
    bit of a vector signal that an index signal names.
    """
    def bit(name):
        if name in reference["signals"]:
            return reference["value"](reference["signals"][name])
        bits = []
        while f"{name}[{len(bits)}]" in reference["signals"]:
            bits.append(reference["value"](reference["signals"][f"{name}[{len(bits)}]"]))
        if not bits:
            raise SystemExit(f"{name} is not a signal of the reference")
        return bits

    def select(vector, index):
        result = 0
        for position, value in enumerate(vector):
            match = MASK
            for place, index_bit in enumerate(index):
                match &= index_bit if position >> place & 1 else ~index_bit
            result |= value & match
        return result & MASK

    code = re.sub(r"[A-Za-z_][\w.$]*(?:\[\d+\])*", lambda found: found.group(0) if found.group(0) == "select" else f"bit({found.group(0)!r})", text)
    return eval(code, {"bit": bit, "select": select}) & MASK


def read_requests(path):
    signals = []
    biases = []
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if not fields or fields[0].startswith("#") or fields[0] == "keep":
                continue
            if fields[0] == "bias":
                values = []
                for value in fields[2].split():
                    if ":" in value:
                        first, last, step = (int(part, 0) for part in value.split(":"))
                        values.extend(range(first, last + 1, step))
                    else:
                        values.append(int(value, 0))
                biases.append((fields[1], values))
            else:
                signals.append(fields)
    return signals, biases


def find(arguments):
    requests, biases = read_requests(arguments.signals)
    set_biases(arguments.reference, biases)
    library = load_liberty(platform_liberty(arguments.flow_home))
    netlist = load_netlist(arguments.netlist)
    values, flops, drivers = simulate_netlist(netlist, library)
    references = {}
    for name, path in (("base", arguments.reference), ("patched", arguments.patched)):
        if path:
            references[name] = simulate_reference(path)
    matched = sum(1 for key in references["base"]["registers"] if key in flops)
    print(f"registers matched by name: {matched} of {len(references['base']['registers'])} in the reference, {len(flops)} in the netlist")

    index = {}
    for net, signature in values.items():
        if not net.startswith("1'b"):
            index.setdefault(signature, []).append(net)

    lines = []
    for label, source, expression in requests:
        signature = expression_signature(expression.strip(), references[source])
        if signature in (0, MASK):
            print(f"{label}: constant under random values, left out")
            continue
        found = [(net, "+") for net in index.get(signature, [])] + [(net, "-") for net in index.get(~signature & MASK, [])]
        carriers = {net for net, _ in found}
        roots = []
        for net, polarity in found:
            driver = drivers.get(net)
            if driver and BUFFERS.match(driver[1]) and any(source_net in carriers for source_net in driver[4].values()):
                continue
            roots.append((net, polarity))
        print(f"{label}: {len(found)} nets, {len(roots)} roots")
        for net, polarity in roots:
            driver = drivers.get(net)
            lines.append(f"{label} {polarity} {{{net}}} {{{driver[0] if driver else ''}}}")
    if "patched" in references:
        for key, register in references["patched"]["registers"].items():
            if key not in references["base"]["registers"]:
                lines.append(f"{{register:{key}}} = {{{register[2]}}} {{}}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(arguments):
    # The same biases as the search, so that rare values of the signals
    # that the patch reads are compared too
    if arguments.signals:
        set_biases(arguments.reference, read_requests(arguments.signals)[1])
    library = load_liberty(platform_liberty(arguments.flow_home))
    netlist = load_netlist(arguments.netlist)
    values, flops, drivers = simulate_netlist(netlist, library)
    reference = simulate_reference(arguments.reference)
    failures = []
    compared = 0
    for key, signature in reference["next_state"].items():
        if key not in flops:
            continue
        compared += 1
        if values[flops[key][1]] != signature:
            failures.append(f"register {key}")
    for port, signature in reference["outputs"].items():
        if port in values and not any(port.startswith(prefix) for prefix in arguments.skip):
            compared += 1
            if values[port] != signature:
                failures.append(f"output {port}")
    unmatched = [key for key in reference["registers"] if key not in flops]
    print(f"compared {compared} registers and outputs, {len(failures)} differ, {len(unmatched)} reference registers without a flop of that name")
    for line in failures[:arguments.show] + [f"unmatched {key}" for key in unmatched[:arguments.show]]:
        print("  " + line)
    if failures or (unmatched and not arguments.allow_unmatched):
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["find", "check"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--patched")
    parser.add_argument("--signals")
    parser.add_argument("--skip", nargs="*", default=["scan_out"])
    parser.add_argument("--allow-unmatched", action="store_true")
    parser.add_argument("--out")
    parser.add_argument("--show", type=int, default=50)
    arguments = parser.parse_args()
    if arguments.command == "find":
        find(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
