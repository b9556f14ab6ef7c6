#!/usr/bin/env python3
# =============================================================================
# eco_cone.py : registers whose logic cone differs between netlists
# =============================================================================

import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MASK = (1 << 64) - 1
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_directions(lefs):
    """Pin directions of every LEF macro: {master: {pin: direction}}."""
    directions = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(libraries):
    """Output functions of the combinational cells: {master: {pin: expression}}."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            body_end = text.find("\n  cell (", cell.end())
            body = text[cell.end():body_end if body_end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                if "pin (" in pin.group(2) or "pin(" in pin.group(2):
                    continue
                pins[pin.group(1)] = pin.group(3)
            if pins:
                functions.setdefault(cell.group(1), pins)
    return functions


def python_expression(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def base_name(instance):
    """Register name without the synthesis suffix or escape."""
    name = instance.lstrip("\\").strip()
    return re.sub(r"\$_\w+_$", "", name)


class Netlist:
    def __init__(self, path, directions, functions):
        text = open(path).read()
        self.driver = {}
        self.cells = {}
        self.unknown = set()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            if master not in directions:
                self.unknown.add(master)
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT" and net:
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.values = {}

    def sequential(self, name):
        return self.cells[name][0] not in self.functions

    def value(self, net, source):
        """64 random patterns on net; source gives each boundary point its word."""
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = MASK
        elif net not in self.driver:
            result = source("port:" + net.lstrip("\\"))
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if master.startswith("TIEHI"):
                result = MASK
            elif master.startswith("TIELO"):
                result = 0
            elif master.startswith("ICG"):
                # a clock gate passes the clock where its enables are high
                result = self.value(pins["ENA"], source)
                if pins.get("SE"):
                    result |= self.value(pins["SE"], source)
                result &= self.value(pins["CLK"], source)
            elif self.sequential(name):
                result = source("reg:%s.%s" % (base_name(name), pin))
            else:
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(python_expression(self.functions[master][pin]), key[0], "eval")
                inputs = {input_pin: self.value(pins[input_pin], source) for input_pin in pins
                          if self.directions[master].get(input_pin) == "INPUT"}
                result = eval(self.compiled[key], {}, {"v": inputs}) & MASK
        self.values[net] = result
        return result

    def register_inputs(self, source):
        """{register.pin: word} over every input pin of every sequential cell."""
        self.values = {}
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name) or master.startswith(("ICG", "TIE")):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "INPUT" and net:
                    found["%s.%s" % (base_name(name), pin)] = self.value(net, source)
        return found

    def port_values(self, ports, source):
        return {port: self.value(port, source) for port in ports}


def output_ports(path):
    text = open(path).read()
    ports = []
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            ports += ["%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(match.group(4))
    return ports


def main():
    parser = argparse.ArgumentParser(description="registers whose next state differs between netlists")
    parser.add_argument("--before", required=True, help="release netlist")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=16, help="rounds of 64 random patterns")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    before = Netlist(args.before, directions, functions)
    after = Netlist(args.after, directions, functions)
    lines = []
    status = 0
    for netlist, path in ((before, args.before), (after, args.after)):
        if netlist.unknown:
            lines.append("FAIL %s: cells with no LEF view: %s" % (path, " ".join(sorted(netlist.unknown))))
            status = 1
    if not before.cells or not after.cells:
        lines.append("FAIL no cells read")
        status = 1

    # A register's QN is the complement of its Q, so both read one word.
    generator = random.Random(1)
    differing = {}
    ports = output_ports(args.before)
    for _ in range(args.rounds):
        words = {}

        def source(point):
            base = re.sub(r"\.(QN|Q)$", ".Q", point)
            if base not in words:
                words[base] = generator.getrandbits(64)
            return (~words[base] & MASK) if point.endswith(".QN") else words[base]

        old = before.register_inputs(source)
        new = after.register_inputs(source)
        for point in set(old) | set(new):
            if point not in old or point not in new or old[point] != new[point]:
                differing[point] = differing.get(point, 0) + 1
        old_out = before.port_values(ports, source)
        new_out = after.port_values(ports, source)
        for port in ports:
            if old_out[port] != new_out[port]:
                differing["port " + port] = differing.get("port " + port, 0) + 1

    registers = sorted({point.rsplit(".", 1)[0] for point in differing if not point.startswith("port ")})
    lines.append("eco cone: %d register inputs of %d registers, %d output ports differ in %d x 64 random patterns"
                 % (len([p for p in differing if not p.startswith("port ")]), len(registers),
                    len([p for p in differing if p.startswith("port ")]), args.rounds))
    for point in sorted(differing):
        lines.append("differs  %-48s in %d of %d rounds" % (point, differing[point], args.rounds))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
