#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf[a-z]+_[0-9]+$")
FLOP = re.compile(r"^sg13g2_s?df[a-z]+_[0-9]+$")
LATCH = re.compile(r"^sg13g2_dl[lh][a-z]*_[0-9]+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate4sd[0-9]_[0-9]+$")
STAGGER_INSTANCE = re.compile(r"^\\?u_clock_control\.g_delay\[[0-9]+\]\.u_delay\.u_cell$")
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|;|[^\\;/]+|/", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


class NetlistError(Exception):
    pass


def statements(text):
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(token)
    if "".join(current).strip():
        yield "".join(current).strip()


def split_name(text):
    text = text.lstrip()
    if text.startswith("\\"):
        end = re.search(r"\s", text)
        end = end.start() if end else len(text)
        return text[:end], text[end:]
    match = re.match(r"[A-Za-z_][\w$]*", text)
    if not match:
        raise NetlistError(f"no name at: {text[:60]!r}")
    return match.group(0), text[match.end():]


def pin_connections(text):
    connections = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        start = index
        while depth:
            if index >= len(text):
                raise NetlistError(f"unbalanced connection of pin {match.group(1)}")
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections[match.group(1)] = text[start:index - 1].strip()
        position = index
    return connections


class Module:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.ports = []         # (direction, msb, lsb, name), msb None for a scalar
        self.declarations = []  # port and wire declarations as written
        self.assigns = []       # continuous assignments as written
        self.instances = []     # (cell, name, {pin: connection})


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(text):
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "endmodule":
                module = None
                if len(words) == 1:
                    continue
                statement = words[1].strip()
                words = statement.split(None, 1)
                keyword = words[0]
            if keyword == "module":
                name, _ = split_name(words[1])
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                module = Module(name, statement)
                modules[name] = module
                continue
            if module is None:
                if keyword.startswith("`"):
                    continue
                raise NetlistError(f"{path}: statement outside a module: {statement[:80]!r}")
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                msb = int(match.group(2)) if match.group(2) is not None else None
                lsb = int(match.group(3)) if match.group(3) is not None else None
                for name in match.group(4).split(","):
                    module.ports.append((keyword, msb, lsb, name.strip()))
                module.declarations.append(statement)
                continue
            if keyword in ("wire", "supply0", "supply1", "tri", "reg"):
                module.declarations.append(statement)
                continue
            if keyword == "assign":
                module.assigns.append(statement)
                continue
            cell, rest = split_name(statement)
            instance, rest = split_name(rest)
            rest = rest.strip()
            if not rest.startswith("(") or not rest.endswith(")"):
                raise NetlistError(f"{path}: cannot read instance {instance} of {cell}")
            module.instances.append((cell, instance, pin_connections(rest[1:-1])))
    if not modules:
        raise NetlistError("no module found")
    return modules


def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops}")
    return tops[0]


def scan_cells(modules, name):
    total = 0
    for cell, _, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += scan_cells(modules, cell)
    return total


def check_cells(modules):
    # The models are read as libraries, so an unknown cell would only show as a compile error much later.
    unknown = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules and not re.match(r"^(sg13g2_|RM_IHPSG13_)", cell):
                unknown.add(cell)
    if unknown:
        raise NetlistError(f"cells without a model: {sorted(unknown)}")


def elements(connection):
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", connection[1:-1])
    else:
        parts = [connection] if connection else []
    return [part for part in parts if not re.match(r"^\d*'[bdhBDH]", part)]


def multiple_drivers(modules, outputs):
    # A net written under a port's name but cut from the port shorts to it in Verilog.
    found = []
    for module in modules.values():
        drivers = {}
        for direction, msb, lsb, name in module.ports:
            if direction != "input":
                continue
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                drivers.setdefault(bit, []).append("input port")
        for cell, name, pins in module.instances:
            if cell in modules:
                driving = {port[3] for port in modules[cell].ports if port[0] == "output"}
            else:
                driving = outputs.get(cell, set())
            for pin in driving & pins.keys():
                for net in elements(pins[pin]):
                    drivers.setdefault(net, []).append(f"{name}.{pin}")
        for assign in module.assigns:
            target = assign[len("assign"):].split("=", 1)[0]
            for net in elements(target):
                drivers.setdefault(net, []).append("assign")
        for net, sources in drivers.items():
            if len(sources) > 1:
                found.append(f"{module.name}: {net} is driven by {', '.join(sources)}")
    return found


# BENCH INSTANCE
# Inputs that the bench drives by name; every other input is held low, so no unknown enters the functional logic.
DRIVEN = {
    "clk": "clk", "rst_n": "rst_n", "test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in",
    "pclk": "1'b0", "presetn": "rst_n", "tck": "1'b0", "trst_n": "1'b0",
}


def bench_instance(module):
    lines = [f"  {module.name} dut ("]
    connections = []
    for direction, msb, lsb, name in module.ports:
        if name == "scan_out":
            connections.append(f"    .scan_out (scan_out)")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            value = DRIVEN.get(name, f"{width}'d0")
            connections.append(f"    .{name} ({value})")
    names = [port[3] for port in module.ports]
    for required in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if required not in names:
            raise NetlistError(f"module {module.name} has no port {required}")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def command_info(arguments):
    modules = parse(arguments.netlists)
    check_cells(modules)
    shorts = multiple_drivers(modules, cell_outputs(arguments.models))
    if shorts:
        raise NetlistError(f"{len(shorts)} nets with more than one driver, such as " + "; ".join(shorts[:4]))
    top = top_module(modules)
    if arguments.level and top != arguments.level:
        raise NetlistError(f"the netlists' top module is {top}, not {arguments.level}")
    with open(arguments.instance, "w") as handle:
        handle.write(bench_instance(modules[top]))
    # Only the stagger line's cells count: after the ECOs a routed top also holds hold and delay cells of its own
    # (2,832 in runs r18), which the count of every delay cell took for stagger cells.
    delay_cells = sum(1 for cell, name, _ in modules[top].instances
                      if DELAY_CELL.match(cell) and STAGGER_INSTANCE.match(name))
    print(json.dumps({"top": top, "scan_cells": scan_cells(modules, top), "delay_cells": delay_cells,
                      "modules": {name: len(module.instances) for name, module in modules.items()}}))


# DELAYS
# The kit models carry zero-delay specify paths, and Icarus annotates SDF by a linear search of the scope for every
# cell, far too slow on a flat netlist of this size, and splits escaped names at their dots. So the delays go into a
# copy of the netlist: a cell's output drives its net through an assignment with the cell's largest rise and fall
# delays, and a load pin with an interconnect delay takes its own delayed copy of the net.
def cell_outputs(models):
    outputs = {}
    with open(models) as handle:
        text = handle.read()
    cell = None
    for match in re.finditer(r"^\s*(module\s+(\w+)|output\s+([^;]+);)", text, re.M):
        if match.group(2):
            cell = match.group(2)
            outputs[cell] = set()
        elif cell:
            outputs[cell].update(name.strip() for name in match.group(3).split(","))
    if not outputs:
        raise NetlistError(f"no cell models in {models}")
    return outputs


SDF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def read_sdf(path):
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for match in SDF_TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise NetlistError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["DELAYFILE"]:
        raise NetlistError(f"{path}: not a DELAYFILE")
    return stack[0][0]


def sdf_value(item):
    """The last defined number of a value such as (0.47::0.47) or (0.1:0.2:0.3); None for ()."""
    if not item:
        return None
    fields = [field for field in item[0].split(":") if field]
    if not fields:
        return None
    return max(0.0, float(fields[-1]))


def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_pin(text, divider):
    """Splits inst/pin at the last divider that is not escaped. A top port gives an empty instance."""
    positions = [match.start() for match in re.finditer(r"(?<!\\)" + re.escape(divider), text)]
    if not positions:
        return "", sdf_name(text)
    return sdf_name(text[:positions[-1]]), sdf_name(text[positions[-1] + 1:])


def sdf_paths(items):
    """Every IOPATH and INTERCONNECT below items, with COND and CONDELSE wrappers taken as plain paths."""
    for item in items:
        if not isinstance(item, list) or not item:
            continue
        if item[0] in ("IOPATH", "INTERCONNECT"):
            yield item
        elif item[0] in ("DELAY", "ABSOLUTE", "INCREMENT", "COND", "CONDELSE"):
            yield from sdf_paths(item[1:])


def merge(old, rise, fall):
    if rise is None:
        rise = fall
    if fall is None:
        fall = rise
    if rise is None:
        return old
    if old is None:
        return (rise, fall)
    return (max(old[0], rise), max(old[1], fall))


def sdf_delays(module, path, outputs):
    """Output pin delays and load pin delays of module's instances from one SDF file."""
    tree = read_sdf(path)
    divider = "."
    for item in tree[1:]:
        if isinstance(item, list) and item[:1] == ["DIVIDER"]:
            divider = item[1]
    instances = {name.lstrip("\\"): (cell, name) for cell, name, _ in module.instances}
    output_delays = {}
    load_delays = {}
    missing = set()
    for item in tree[1:]:
        if not isinstance(item, list) or item[:1] != ["CELL"]:
            continue
        fields = {entry[0]: entry[1:] for entry in item[1:] if isinstance(entry, list) and entry}
        instance = sdf_name(fields.get("INSTANCE", [""])[0]) if fields.get("INSTANCE") else ""
        timing = [entry for entry in item[1:] if isinstance(entry, list) and entry[:1] == ["DELAY"]]
        for path_item in sdf_paths(timing):
            values = [sdf_value(value) for value in path_item[3:5]]
            rise, fall = (values + [None, None])[:2]
            if path_item[0] == "IOPATH":
                if instance not in instances:
                    missing.add(instance)
                    continue
                cell = instances[instance][0]
                if cell not in outputs:
                    continue
                target = path_item[2]
                key = (instance, target)
                output_delays[key] = merge(output_delays.get(key), rise, fall)
            else:
                load_instance, pin = sdf_pin(path_item[2], divider)
                if instance:
                    load_instance = f"{instance}{divider}{load_instance}" if load_instance else instance
                if load_instance and load_instance not in instances:
                    missing.add(load_instance)
                    continue
                key = (load_instance, pin)
                load_delays[key] = merge(load_delays.get(key), rise, fall)
    return output_delays, load_delays, missing


def unit_delays(module, outputs, flop_ns, delay_cell_ns):
    output_delays = {}
    for cell, name, pins in module.instances:
        if FLOP.match(cell) or LATCH.match(cell):
            delay = flop_ns
        elif DELAY_CELL.match(cell):
            delay = delay_cell_ns
        else:
            continue
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                output_delays[(name.lstrip("\\"), pin)] = (delay, delay)
    return output_delays


SIMPLE_NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$")


def delayed_module(module, outputs, output_delays, load_delays):
    """Verilog text of module with the delays inserted, and the counts of delays put in and left out."""
    wires = []
    assigns = []
    instances = []
    used = set()
    counter = 0
    for cell, name, pins in module.instances:
        plain = name.lstrip("\\")
        connections = []
        for pin, connection in pins.items():
            is_output = pin in outputs.get(cell, ())
            delay = output_delays.get((plain, pin)) if is_output else load_delays.get((plain, pin))
            if delay and max(delay) > 0 and SIMPLE_NET.match(connection):
                used.add((plain, pin))
                counter += 1
                fresh = "\\" + connection.lstrip("\\") + f"$delay{counter} "
                wires.append(f"  wire {fresh};")
                if is_output:
                    assigns.append(f"  assign #({delay[0]:.4f}, {delay[1]:.4f}) {connection} = {fresh};")
                else:
                    assigns.append(f"  assign #({delay[0]:.4f}, {delay[1]:.4f}) {fresh} = {connection} ;")
                connection = fresh
            if connection.startswith("\\") and not connection.endswith(" "):
                connection += " "
            connections.append(f".{pin}({connection})")
        instances.append(f"  {cell} {name} (" + ", ".join(connections) + ");")

    # Delays onto output ports, bus pins of the partition instances or constants have no plain net to go on.
    left_out = sum(1 for table in (output_delays, load_delays) for key, delay in table.items()
                   if max(delay) > 0 and key not in used)

    # Statements end with a space before the semicolon, which an escaped name needs.
    lines = ["`timescale 1ns/1ps", module.header + " ;"]
    lines += [f"  {declaration} ;" for declaration in module.declarations]
    lines += wires + instances
    lines += [f"  {assign} ;" for assign in module.assigns] + assigns
    lines.append("endmodule")
    return "\n".join(lines) + "\n", counter, left_out


def command_delay(arguments):
    modules = parse(arguments.netlists)
    outputs = cell_outputs(arguments.models)
    annotations = dict(entry.split("=", 1) for entry in arguments.sdf)
    for name in annotations:
        if name not in modules:
            raise NetlistError(f"SDF given for {name}, which no netlist defines")
    texts = []
    for name, module in modules.items():
        if name in annotations:
            output_delays, load_delays, missing = sdf_delays(module, annotations[name], outputs)
            source = annotations[name]
        else:
            output_delays = unit_delays(module, outputs, arguments.flop_ns, arguments.delay_cell_ns)
            load_delays, missing = {}, set()
            source = "unit delays"
        bare = [instance.lstrip("\\") for cell, instance, _ in module.instances
                if FLOP.match(cell) or LATCH.match(cell)]
        timed = {key[0] for key, delay in output_delays.items() if max(delay) > 0}
        untimed = [instance for instance in bare if instance not in timed]
        if untimed:
            raise NetlistError(f"{name}: {len(untimed)} flops and latches get no output delay from {source}, "
                               f"such as {untimed[0]}")
        text, inserted, left_out = delayed_module(module, outputs, output_delays, load_delays)
        texts.append(text)
        print(f"{name}: {inserted} delays from {source}, {len(bare)} flops and latches timed, "
              f"{left_out} delays on ports, buses or constants left out, {len(missing)} SDF instances not in "
              f"the netlist")
    with open(arguments.out, "w") as handle:
        handle.write("".join(texts))


# DAMAGE
def chain_flops(module, chain):
    """The scan flops of one chain in order, from port scan_in[chain], through buffer trees and lockup latches."""
    by_scan_data = {}
    by_input = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        if SCAN_FLOP.match(cell):
            by_scan_data.setdefault(pins.get("SCD", ""), []).append(index)
        elif re.match(r"^sg13g2_(buf|dlygate4sd[0-9]|dll[a-z]*)_[0-9]+$", cell):
            by_input.setdefault(pins.get("A", pins.get("D", "")), []).append(index)
    net = f"scan_in[{chain}]"
    flops = []
    while True:
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            found += by_scan_data.get(current, [])
            for index in by_input.get(current, []):
                pins = module.instances[index][2]
                frontier.append(pins.get("X", pins.get("Q")))
        if len(found) != 1 or found[0] in flops:
            return flops
        flops.append(found[0])
        net = module.instances[found[0]][2]["Q"]


def command_damage(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = parse([arguments.netlist])
    module = modules[top_module(modules)]
    flops = chain_flops(module, arguments.chain)
    if len(flops) < 8:
        raise NetlistError(f"chain {arguments.chain} has {len(flops)} flops from its port, too few to damage")
    middle = len(flops) // 2
    first, second = (module.instances[index] for index in flops[middle:middle + 2])
    edits = []
    if arguments.kind == "swap":
        edits.append((first, first[2]["SCD"], second[2]["SCD"]))
        edits.append((second, second[2]["SCD"], first[2]["SCD"]))
    elif arguments.kind == "open":
        edits.append((first, first[2]["SCD"], ""))
    for (cell, name, pins), old, new in edits:
        pattern = re.compile(re.escape(f"{cell} {name}") + r"\s*\(.*?;", re.S)
        match = pattern.search(text)
        if not match:
            raise NetlistError(f"instance {name} not found in the text")
        statement = match.group(0)
        changed = re.sub(r"\.SCD\(" + re.escape(old) + r"\s*\)", lambda _: f".SCD({new} )", statement, count=1)
        if changed == statement:
            raise NetlistError(f"scan input of {name} not found")
        text = text[:match.start()] + changed + text[match.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    names = [module.instances[index][1] for index in flops[middle:middle + 2]]
    print(f"{arguments.kind}: chain {arguments.chain}, flops {middle} and {middle + 1} of {len(flops)} "
          f"from the port ({' '.join(names)})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    info = commands.add_parser("info")
    info.add_argument("--level")
    info.add_argument("--models", required=True)
    info.add_argument("--instance", required=True)
    info.add_argument("netlists", nargs="+")
    delay = commands.add_parser("delay")
    delay.add_argument("--models", required=True)
    delay.add_argument("--sdf", action="append", default=[], metavar="MODULE=FILE")
    delay.add_argument("--flop-ns", type=float, default=0.1)
    # sg13g2_dlygate4sd3_1 at slow, so that the groups of the top stagger as at the slow corner
    delay.add_argument("--delay-cell-ns", type=float, default=0.56)
    delay.add_argument("--out", required=True)
    delay.add_argument("netlists", nargs="+")
    damage = commands.add_parser("damage")
    damage.add_argument("--kind", choices=["swap", "open"], required=True)
    damage.add_argument("--chain", type=int, default=5)
    damage.add_argument("netlist")
    damage.add_argument("out")
    arguments = parser.parse_args()
    try:
        {"info": command_info, "delay": command_delay, "damage": command_damage}[arguments.command](arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"netlist.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
