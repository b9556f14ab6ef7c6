#!/usr/bin/env python3
# =============================================================================
# power_by_group.py : full-load power by register group and by clock gate
# =============================================================================
# Reads the final netlists of both levels, the power of every leaf instance
# in one window (power_instances.tcl) and that window's activity (SAIF), and
# gives for each register group of each level: its bits, its clock gates,
# the duty of its gated clock (gated clock pulses over clock cycles), and
# the power of its flops (internal, which the clock pin sets, and switching
# of their outputs), of its gates, of the tree buffers below its gates, and
# of the logic whose outputs reach only its registers (logic that reaches
# several groups is shared out evenly). A partition group's bits and gates
# are those of one copy, its power the sum of the four copies'.
#
#   power_by_group.py --netlist TOP.v SEGMENT.v --instances inst.csv
#       --saif full.saif --scope measure_trace/bench/dut --period-ps 888.9
#       --out groups.csv --gates gates.csv

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO = "fakeram_256x64"
SKIP = re.compile(r"^(FILLER|TAPCELL)")
SEGMENT_COPIES = ["u_seg0", "u_seg1", "u_seg2", "u_seg3"]


def fail(message):
    print("FAIL power by group: %s" % message)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_netlists(paths):
    modules = {}
    instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(2)
            header, _, body = body.partition(";")
            instances = []
            for inst in instance_re.finditer(body):
                cell, iname, pins = inst.groups()
                if cell in ("input", "output", "wire", "inout", "assign", "reg"):
                    continue
                connections = {}
                for pin in pin_re.finditer(pins):
                    connections[pin.group(1)] = pin.group(2).replace("\\", "").strip()
                instances.append((cell, iname.lstrip("\\"), connections))
            assigns = [(a.replace("\\", "").strip(), b.replace("\\", "").strip())
                       for a, b in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?);", body)]
            modules[name] = (instances, assigns)
    return modules


def group_of(name):
    """The register a flop belongs to: its name without bit indices and the
    synthesis suffix, with generate indices kept apart as [*]."""
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
def read_saif_scoped(path, wanted):
    """A small SAIF reader that follows parentheses to keep the scope."""
    duration = None
    nets = {scope: {} for scope in wanted}
    stack = []          # entries: ("INSTANCE", name) or ("OTHER", None)
    token_re = re.compile(r"\(|\)|[^\s()]+")
    pending = None
    current_net = None
    values = {}
    with open(path) as handle:
        text_iter = (line for line in handle)
        for line in text_iter:
            for token in token_re.findall(line):
                if token == "(":
                    stack.append(["?", None])
                    continue
                if token == ")":
                    kind, name = stack.pop()
                    if kind == "NETNAME" and current_net is not None:
                        scope = "/".join(e[1] for e in stack if e[0] == "INSTANCE")
                        if scope in nets:
                            nets[scope][current_net] = (values.get("TC", 0), values.get("T1", 0))
                        current_net, values = None, {}
                    continue
                top = stack[-1] if stack else None
                if top is None:
                    continue
                if top[0] == "?":
                    if token == "INSTANCE":
                        top[0] = "INSTANCE_NAME"
                    elif token in ("TC", "T1", "T0", "TX", "TZ", "TB", "IG"):
                        top[0], top[1] = "VALUE", token
                    elif token == "DURATION":
                        top[0] = "DURATION"
                    elif len(stack) >= 2 and stack[-2][0] == "NETBLOCK":
                        top[0], top[1] = "NETNAME", token
                        current_net, values = token.replace("\\", ""), {}
                    elif token == "NET":
                        top[0] = "NETBLOCK"
                    else:
                        top[0] = "OTHER"
                elif top[0] == "INSTANCE_NAME":
                    top[0], top[1] = "INSTANCE", token.replace("\\", "")
                elif top[0] == "VALUE":
                    values[top[1]] = int(token)
                elif top[0] == "DURATION":
                    duration = float(token)
    if duration is None:
        fail("%s has no DURATION" % path)
    return duration, nets


# -----------------------------------------------------------------------------
# Analysis of one level
# -----------------------------------------------------------------------------
def analyse(module, power_of, activity, cycles, level, rows, gate_rows):
    instances, assigns = module
    drivers = {}
    sinks = collections.defaultdict(list)
    alias = {}
    for target, source in assigns:
        alias[target] = source
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            net = alias.get(net, net)
            if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out"):
                drivers[net] = index
            else:
                sinks[net].append((index, pin))

    group_of_inst = {}
    kind = {}
    for index, (cell, name, pins) in enumerate(instances):
        if SKIP.match(cell):
            kind[index] = "skip"
        elif cell.startswith(MACRO) or cell.startswith("attn_segment"):
            kind[index] = "block"
        elif GATE.match(cell):
            kind[index] = "gate"
        elif FLOP.match(cell):
            kind[index] = "flop"
            group_of_inst[index] = group_of(name)
        else:
            kind[index] = "logic"

    # Clock structure: each gate's and each tree buffer's load, as the
    # flops below it by group (through buffers and nested gates).
    clock_load = {}

    def below(index):
        if index in clock_load:
            return clock_load[index]
        clock_load[index] = collections.Counter()
        counter = collections.Counter()
        pins = instances[index][2]
        net = pins["GCLK"] if kind[index] == "gate" else pins["Y"]
        net = alias.get(net, net)
        for sink, pin in sinks.get(net, []):
            if kind[sink] == "flop" and pin == "CLK":
                counter[group_of_inst[sink]] += 1
            elif kind[sink] == "gate" and pin == "CLK":
                counter.update(below(sink))
            elif kind[sink] == "logic" and BUFFER.match(instances[sink][0]) and pin == "A":
                tree.add(sink)
                counter.update(below(sink))
            elif kind[sink] == "block":
                counter["(partitions' clock inputs)"] += 1
        clock_load[index] = counter
        return counter

    def flops_through_buffers(net):
        """The flops that a gated clock reaches through tree buffers, not
        through further gates."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in sinks.get(net, []):
                if kind[sink] == "flop" and pin == "CLK":
                    found.append(sink)
                elif kind[sink] == "logic" and BUFFER.match(instances[sink][0]) and pin == "A":
                    out = instances[sink][2]["Y"]
                    nets.append(alias.get(out, out))
        return found

    tree = set()
    sys.setrecursionlimit(100000)
    gate_flops = {}
    for index, (cell, name, pins) in enumerate(instances):
        if kind[index] == "gate":
            below(index)
            gate_flops[index] = flops_through_buffers(alias.get(pins["GCLK"], pins["GCLK"]))
    # the tree above the gates, from the clock ports
    for port in ("clk", "pclk"):
        for sink, pin in sinks.get(port, []):
            if kind[sink] == "logic" and BUFFER.match(instances[sink][0]):
                tree.add(sink)
                below(sink)
    for index in list(tree):
        below(index)

    gated_flop = {}
    for gate, flops in gate_flops.items():
        for flop in flops:
            gated_flop[flop] = gate

    # Logic cones: each logic cell goes to the groups its outputs reach
    memo = {}

    def reach(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()       # guards loops
        result = set()
        for sink, pin in sinks.get(net, []):
            k = kind[sink]
            if k == "flop":
                result.add(group_of_inst[sink])
            elif k == "gate":
                load = clock_load.get(sink)
                result.update(load.keys() if load else ["(clock cells without flops)"])
            elif k == "block":
                result.add("(macro or partition inputs)")
            elif k == "logic" and sink not in tree:
                for out_pin, out in instances[sink][2].items():
                    if out_pin in ("Y", "CON", "SN"):
                        result |= reach(alias.get(out, out))
        if not sinks.get(net):
            result.add("(outputs)")
        value = frozenset(result)
        memo[net] = value
        return value

    group_power = collections.defaultdict(lambda: collections.defaultdict(float))
    group_bits = collections.Counter()
    group_gates = collections.defaultdict(set)
    duty_weight = collections.defaultdict(float)

    def duty(gate):
        net = instances[gate][2]["GCLK"]
        record = activity.get(alias.get(net, net))
        if record is None:
            return None
        return record[0] / 2.0 / cycles

    missing_duty = []
    for index, (cell, name, pins) in enumerate(instances):
        k = kind[index]
        if k in ("skip", "block"):
            continue
        p = power_of(name)
        if p is None:
            fail("no power for %s %s in level %s" % (cell, name, level))
        internal, switching, leakage = p
        total = internal + switching + leakage
        if k == "flop":
            group = group_of_inst[index]
            group_bits[group] += 1
            group_power[group]["flop_internal"] += internal + leakage
            group_power[group]["flop_switching"] += switching
            if index in gated_flop:
                group_gates[group].add(gated_flop[index])
                d = duty(gated_flop[index])
                if d is None:
                    missing_duty.append(instances[gated_flop[index]][1])
                    d = 1.0
                duty_weight[group] += d
            else:
                duty_weight[group] += 1.0
        elif k == "gate" or index in tree:
            load = clock_load.get(index) or collections.Counter()
            column = "gate" if k == "gate" else "tree"
            if not load:
                group_power["(clock cells without flops)"][column] += total
            else:
                count = sum(load.values())
                for group, number in load.items():
                    group_power[group][column] += total * number / count
            if k == "gate":
                own = collections.Counter(group_of_inst[f] for f in gate_flops[index])
                d = duty(index)
                gate_rows.append(dict(level=level, gate=name,
                                      group=own.most_common(1)[0][0] if own else "(nested gates only)",
                                      groups=len(own), bits=len(gate_flops[index]),
                                      flops_below=sum(load.values()),
                                      enable=pins.get("ENA", ""), duty="" if d is None else "%.4f" % d,
                                      gate_mw="%.5f" % (total * 1e3)))
        else:
            targets = frozenset()
            for out_pin, out in pins.items():
                if out_pin in ("Y", "CON", "SN"):
                    targets |= reach(alias.get(out, out))
            if not targets:
                targets = frozenset(["(unloaded)"])
            for group in targets:
                group_power[group]["logic"] += total / len(targets)
    if missing_duty:
        fail("%d gated clocks of level %s have no activity (first %s)" % (len(set(missing_duty)), level,
                                                                        missing_duty[0]))

    for group in sorted(set(group_power) | set(group_bits)):
        powers = group_power[group]
        bits = group_bits.get(group, 0)
        rows.append(dict(level=level, group=group, bits=bits, gates=len(group_gates.get(group, ())),
                         duty="%.3f" % (duty_weight[group] / bits) if bits else "",
                         flop_internal_mw="%.4f" % (powers["flop_internal"] * 1e3),
                         flop_switching_mw="%.4f" % (powers["flop_switching"] * 1e3),
                         gate_mw="%.4f" % (powers["gate"] * 1e3), tree_mw="%.4f" % (powers["tree"] * 1e3),
                         logic_mw="%.4f" % (powers["logic"] * 1e3),
                         total_mw="%.4f" % (sum(powers.values()) * 1e3)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("TOP", "SEGMENT"))
    parser.add_argument("--instances", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", required=True)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    for name in ("attn_cluster", "attn_segment"):
        if name not in modules:
            fail("module %s not found" % name)

    power, cell_of = {}, {}
    with open(arguments.instances) as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                name = row["instance"].replace("\\", "")
                power[name] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
                cell_of[name] = row["cell"]
            except (KeyError, TypeError, ValueError):
                fail("cannot read line %d of %s" % (number, arguments.instances))
    if not power:
        fail("no instance power in %s" % arguments.instances)

    scopes = [arguments.scope] + ["%s/%s" % (arguments.scope, copy) for copy in SEGMENT_COPIES]
    duration, nets = read_saif_scoped(arguments.saif, scopes)
    for scope in scopes:
        if not nets[scope]:
            fail("no nets in scope %s of %s" % (scope, arguments.saif))
    cycles = duration / arguments.period_ps

    rows, gate_rows = [], []

    used = set()

    def top_power(name):
        used.add(name)
        return power.get(name)

    def segment_power(name):
        names = ["%s/%s" % (copy, name) for copy in SEGMENT_COPIES]
        used.update(names)
        values = [power.get(copy_name) for copy_name in names]
        if any(value is None for value in values):
            return None
        return tuple(sum(parts) for parts in zip(*values))

    # The partition's activity: the four copies' toggles added, so that a
    # duty is the mean over the copies.
    segment_activity = collections.defaultdict(lambda: [0, 0])
    for copy in SEGMENT_COPIES:
        for net, (tc, t1) in nets["%s/%s" % (arguments.scope, copy)].items():
            segment_activity[net][0] += tc / len(SEGMENT_COPIES)
            segment_activity[net][1] += t1 / len(SEGMENT_COPIES)

    analyse(modules["attn_segment"], segment_power, segment_activity, cycles, "partitions", rows, gate_rows)
    analyse(modules["attn_cluster"], top_power, nets[arguments.scope], cycles, "top", rows, gate_rows)

    # Every cell whose power was reported is in a group: power of cells
    # that the netlists do not hold means the two were not of one layout.
    left = sorted(name for name in power if name not in used and not cell_of[name].startswith(MACRO)
                  and not SKIP.match(cell_of[name]))
    if left:
        fail("%d reported instances are not in the netlists (first %s)" % (len(left), left[0]))

    fields = ["level", "group", "bits", "gates", "duty", "flop_internal_mw", "flop_switching_mw", "gate_mw",
              "tree_mw", "logic_mw", "total_mw"]
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    with open(arguments.gates, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(gate_rows[0]))
        writer.writeheader()
        writer.writerows(gate_rows)

    totals = collections.defaultdict(float)
    for row in rows:
        totals[row["level"]] += float(row["total_mw"])
    for level, value in totals.items():
        print("%-10s %8.3f mW" % (level, value))
    print("all        %8.3f mW over %.0f cycles" % (sum(totals.values()), cycles))


if __name__ == "__main__":
    main()
