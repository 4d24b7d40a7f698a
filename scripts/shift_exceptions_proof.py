#!/usr/bin/env python3
"""Structural proof of the top's shift-mode exceptions inside one clock.

Shift mode's constraints (constraints/context_top/shift.sdc, SHIFT GROUPS) relax three sets of paths inside clk: a
multicycle path of two periods for setup and one for hold through the partitions' requests into the line buffer
(lb_rd_valid, lb_rd_bank, lb_rd_column, lb_wr_valid, lb_wr_bank, lb_wr_column, lb_wr_data), and a false hold path into
the partitions' responses and credits (lb_rsp_*, lb_rd_credit, lb_wr_credit). Their reason: nothing at the end of those
paths captures while scan_en and test_mode are high.

This script reads the routed netlists of the top and of the partition and the cells' Liberty functions, sets
test_mode and scan_en to 1 and rst_n and presetn to 1 as shift mode's case analysis does, propagates constants
through the logic (tie cells and every cell function), and walks forward from each start pin through every cell
whose output the constants leave free, into the partitions where a path enters one. It then judges each endpoint:

- a scan flop's D, when its SCE is constant 1 (the flop shifts SCD): no capture;
- a clock gate's GATE, when its SCE is constant 1 (the gate is held open): no capture;
- an SRAM input of port A or B, when that port's MEN and BIST_MEN are both constant 0: no capture;
- anything else (a scan flop's SCD or a D with SCE free, a plain flop or latch, an output port): a capture, and the
  proof fails.

It prints every kind of endpoint with its count and ends with PASS or FAIL; it exits non-zero on FAIL and on any input
that it can't read. --damage frees the SCE of one endpoint flop (its first), which must make the proof fail; --selftest
runs the proof and the damaged run and checks both outcomes.
"""
import argparse
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan_shift"))
import netlist  # noqa: E402

REQUESTS = re.compile(r"^(lb_rd_valid|lb_rd_bank|lb_rd_column|lb_wr_valid|lb_wr_bank|lb_wr_column|lb_wr_data)(\[\d+\])?$")
RESPONSES = re.compile(r"^(lb_rsp_\w+|lb_rd_credit|lb_wr_credit)(\[\d+\])?$")
CASES = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}


class ProofError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """cell -> {"pins": {pin: direction}, "functions": {pin: expression}, "kind": comb|flop|latch|gate|macro}"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            info = {"pins": {}, "functions": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body):
                info["kind"] = "flop"
            elif re.search(r"\blatch\s*\(", body):
                info["kind"] = "latch"
            if re.search(r"clock_gating_integrated_cell", body):
                info["kind"] = "gate"
            if re.search(r"\bmemory\s*\(|\bis_macro_cell\s*:\s*true", body) or name.startswith("RM_IHPSG13"):
                info["kind"] = "macro"
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction:
                    info["pins"][pin.group(2)] = direction.group(1)
                function = re.search(r'function\s*:\s*"([^"]*)"', rest.split("pin (")[0].split("pin(")[0])
                if function and direction and direction.group(1) == "output":
                    info["functions"][pin.group(2)] = function.group(1)
            cells[name] = info
    if not cells:
        raise ProofError("no cell read from the Liberty files")
    return cells


def parse_expression(text):
    """Liberty function -> nested tuples: ('var', n), ('not', e), ('and', a, b), ('or', a, b), ('xor', a, b), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ProofError(f"unbalanced function {text!r}")
            node = value
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise ProofError(f"unread function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# NETLIST
class Module:
    def __init__(self, module, cells, modules):
        self.name = module.name
        self.ports = {}
        for direction, msb, lsb, name in module.ports:
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.instances = {}          # name -> (cell, {pin: net})
        self.loads = defaultdict(list)   # net -> [(instance, pin)]
        self.drivers = {}            # net -> (instance, pin)
        self.aliases = {}
        for assign in module.assigns:
            target, source = assign[len("assign"):].split("=", 1)
            target = netlist.elements(target)
            source_parts = [part.strip() for part in re.findall(r"\\\S+|[^,\s{}]+", source.strip().rstrip(";"))]
            if len(target) == 1 and len(source_parts) == 1:
                self.aliases[target[0]] = source_parts[0]
        for cell, name, pins in module.instances:
            if cell in modules:
                directions = {bit: direction for bit, direction in modules[cell].ports.items()}
            elif cell in cells:
                directions = cells[cell]["pins"]
            else:
                raise ProofError(f"{self.name}: cell {cell} of {name} has no Liberty view")
            connected = {}
            for pin, connection in pins.items():
                nets = netlist.elements(connection)
                if len(nets) == 1 and pin in directions:
                    connected[pin] = self.net(nets[0])
                else:
                    # A bus pin: its bits in order, most significant first as written.
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        connected[f"{pin}[{width - 1 - offset}]"] = self.net(net)
            self.instances[name] = (cell, connected)
            for pin, net in connected.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def propagate(module, cells, constants, freed=()):
    """Net values under the given port constants; nets named in freed stay unknown."""
    values = {}
    queue = deque()

    def assign(net, value):
        if net in freed or value is None or values.get(net) == value:
            return
        values[net] = value
        queue.append(net)

    for net, value in constants.items():
        assign(module.net(net), value)
    for net in ("1'b1",):
        assign(net, 1)
    for net in ("1'b0",):
        assign(net, 0)
    comb = {}
    for name, (cell, pins) in module.instances.items():
        info = cells.get(cell)
        if info is None or info["kind"] != "comb":
            continue
        comb[name] = [(pin, parse_expression(function)) for pin, function in info["functions"].items()]
        if not any(pin for pin, _ in comb[name]):
            continue
    for name, functions in comb.items():
        pins = module.instances[name][1]
        for pin, tree in functions:
            if tree[0] == "const" and pin in pins:
                assign(pins[pin], tree[1])
    while queue:
        net = queue.popleft()
        for name, _ in module.loads.get(net, []):
            if name not in comb:
                continue
            pins = module.instances[name][1]
            inputs = {pin: values.get(net_name) for pin, net_name in pins.items()}
            for pin, tree in comb[name]:
                if pin in pins:
                    assign(pins[pin], evaluate(tree, inputs))
    return values


class Proof:
    def __init__(self, top, partition, cells, damage=False):
        self.top = top
        self.partition = partition
        self.cells = cells
        self.damage = damage
        self.damaged = None
        self.kinds = defaultdict(int)
        self.failures = []
        self.values = {}
        self.top_values = propagate(top, cells, CASES)

    def partition_values(self, instance):
        pins = self.top.instances[instance][1]
        constants = {}
        for port, direction in self.partition.ports.items():
            if direction == "input" and port in pins and self.top_values.get(pins[port]) is not None:
                constants[port] = self.top_values[pins[port]]
        freed = () if self.damaged is None or self.damaged[0] != instance else (self.damaged[1],)
        key = (instance, freed)
        if key not in self.values:
            self.values[key] = propagate(self.partition, self.cells, constants, freed)
        return self.values[key]

    def judge(self, module, values, instance, pin, where, context):
        cell = module.instances[instance][0]
        pins = module.instances[instance][1]
        info = self.cells.get(cell, {"kind": "partition"})
        kind = info["kind"]
        label = None
        if kind == "flop" and cell.startswith("sg13g2_sdf"):
            if pin == "D":
                if self.damage and self.damaged is None and context is not None:
                    # Free this flop's SCE and judge again with the damaged values.
                    self.damaged = (context, pins["SCE"])
                    values = self.partition_values(context)
                label = "scan flop D, SCE at 1" if values.get(pins["SCE"]) == 1 else None
                if label is None:
                    self.failures.append(f"{where}{instance}/D: a scan flop whose SCE is not held at 1")
                    return
            else:
                self.failures.append(f"{where}{instance}/{pin}: a scan flop's {pin}")
                return
        elif kind == "gate":
            sce = pins.get("SCE")
            if pin == "GATE" and sce is not None and values.get(sce) == 1:
                label = "clock gate GATE, SCE at 1"
            else:
                self.failures.append(f"{where}{instance}/{pin}: a clock gate not held open")
                return
        elif kind == "macro":
            side = pin[:2]
            if side in ("A_", "B_") and values.get(pins.get(side + "MEN")) == 0 and values.get(pins.get(side + "BIST_MEN")) == 0:
                label = f"SRAM port {side[0]} input, MEN and BIST_MEN at 0"
            else:
                self.failures.append(f"{where}{instance}/{pin}: an SRAM input whose port is not held off")
                return
        else:
            self.failures.append(f"{where}{instance}/{pin}: a {kind} cell {cell}")
            return
        self.kinds[label] += 1

    def walk(self, module, values, starts, where, context):
        """Forward from the start nets through free logic; endpoints are judged; partition pins lead inside."""
        seen = set()
        queue = deque(net for net in starts if values.get(net) is None)
        seen.update(queue)
        while queue:
            net = queue.popleft()
            if net in module.ports and module.ports[net] == "output":
                self.failures.append(f"{where}output port {net}")
                continue
            for instance, pin in module.loads.get(net, []):
                cell, pins = module.instances[instance]
                info = self.cells.get(cell)
                if cell == self.partition.name:
                    inner = self.partition_values(instance)
                    self.walk(self.partition, inner, [pin], f"{instance}/", instance)
                    continue
                if info is None:
                    raise ProofError(f"cell {cell} has no Liberty view")
                if info["kind"] == "comb":
                    for out in info["functions"]:
                        out_net = pins.get(out)
                        if out_net is not None and values.get(out_net) is None and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
                else:
                    self.judge(module, values, instance, pin, where, context)


def prove(args, damage):
    cells = read_liberty(args.liberty)
    modules_raw = netlist.parse([args.partition, args.top])
    if "context_partition" not in modules_raw or "context_top" not in modules_raw:
        raise ProofError("the netlists hold no context_partition or no context_top")
    partition = Module(modules_raw["context_partition"], cells, {})
    top = Module(modules_raw["context_top"], cells, {"context_partition": partition})
    proof = Proof(top, partition, cells, damage)
    instances = [name for name, (cell, _) in top.instances.items() if cell == "context_partition"]
    if len(instances) != 4:
        raise ProofError(f"expected 4 partitions in the top, found {len(instances)}")
    results = []
    # Requests: forward from the partitions' request outputs through the top.
    starts = []
    for instance in instances:
        for pin, net in top.instances[instance][1].items():
            if REQUESTS.match(pin):
                starts.append(net)
    if not starts:
        raise ProofError("no request pin of a partition found")
    proof.walk(top, proof.top_values, starts, "", None)
    results.append(("requests (shift.sdc multicycle paths)", len(starts), dict(proof.kinds), list(proof.failures)))
    # Responses: forward from the response and credit inputs inside each partition.
    proof.kinds.clear()
    proof.failures.clear()
    count = 0
    for instance in instances:
        ports = [port for port in partition.ports if RESPONSES.match(port) and partition.ports[port] == "input"]
        count += len(ports)
        proof.walk(partition, proof.partition_values(instance), [partition.net(port) for port in ports],
                   f"{instance}/", instance)
    if count == 0:
        raise ProofError("no response or credit port of the partition found")
    results.append(("responses (shift.sdc false hold path)", count, dict(proof.kinds), list(proof.failures)))
    return results, proof.damaged


def report(results):
    ok = True
    for name, starts, kinds, failures in results:
        print(f"shift exceptions: {name}: {starts} start pins")
        for kind, count in sorted(kinds.items()):
            print(f"  {count} endpoints: {kind}")
        for failure in failures[:20]:
            print(f"  FAIL: {failure}")
        if len(failures) > 20:
            print(f"  FAIL: and {len(failures) - 20} more")
        if failures or not kinds:
            ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--damage", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            good, _ = prove(args, False)
            good_ok = report(good)
            bad, damaged = prove(args, True)
            print(f"shift exceptions self-test: SCE of {damaged[0]}'s flop on net {damaged[1]} freed" if damaged else
                  "shift exceptions self-test: no flop to damage")
            bad_ok = report(bad)
            if good_ok and not bad_ok and damaged:
                print("shift exceptions self-test: PASS, the proof holds and fails on the damaged netlist")
                return 0
            print("shift exceptions self-test: FAIL")
            return 1
        results, damaged = prove(args, args.damage)
        ok = report(results)
        print(f"shift exceptions: {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1
    except (ProofError, netlist.NetlistError, OSError, KeyError) as error:
        print(f"shift exceptions: ERROR, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
