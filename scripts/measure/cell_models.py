#!/usr/bin/env python3
# =============================================================================
# cell_models.py : behavioural cell models from Liberty functions
# =============================================================================

import argparse
import itertools
import re
import sys

import liberty
import netlist


# -----------------------------------------------------------------------------
# Liberty expressions
# -----------------------------------------------------------------------------
def _expression_tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)


def translate(text):
    """A Liberty boolean expression as a Verilog one."""
    tokens = _expression_tokens(text)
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
            return "~" + primary()
        if token == "(":
            inner = alternatives()
            take()
            result = "(" + inner + ")"
        elif token in ("0", "1"):
            result = "1'b" + token
        else:
            result = token
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, primary())
        return result

    def product():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, exclusive())
        return result

    def alternatives():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, product())
        return result

    result = alternatives()
    if position != len(tokens):
        raise ValueError("cannot read %r" % text)
    return result


# -----------------------------------------------------------------------------
# State tables
# -----------------------------------------------------------------------------
# A state table is turned into a latch: an enable and a data function, each
# written as the sum of all its prime implicants, which keeps an unknown input
# from making a known result unknown (the scan enable of a clock gate, say).
def _matches(pattern, values):
    return all(symbol == "-" or (symbol == "H") == value for symbol, value in zip(pattern, values))


def _prime_sum(names, on, care):
    cubes = []
    for cube in itertools.product((0, 1, None), repeat=len(names)):
        covered = [values for values in itertools.product((0, 1), repeat=len(names))
                   if all(c is None or c == v for c, v in zip(cube, values))]
        if any(values in on for values in covered) and all(values in on or values not in care for values in covered):
            cubes.append(cube)
    primes = [cube for cube in cubes
              if not any(other != cube and all(o is None or o == c for o, c in zip(other, cube)) for other in cubes)]
    if not primes:
        return "1'b0"
    terms = []
    for cube in primes:
        literals = [name if value else "~" + name for name, value in zip(names, cube) if value is not None]
        terms.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(terms)


def statetable_latch(state):
    names = state["inputs"]
    rows = []
    for row in state["rows"]:
        pattern, _, rest = row.partition(":")
        rows.append((pattern.split(), rest.split(":")[-1].strip()))
    everything = set(itertools.product((0, 1), repeat=len(names)))
    enable_on, data_on = set(), set()
    for values in everything:
        for pattern, result in rows:
            if _matches(pattern, values):
                if result in ("L", "H"):
                    enable_on.add(values)
                if result == "H":
                    data_on.add(values)
                break
    return _prime_sum(names, enable_on, everything), _prime_sum(names, data_on, enable_on)


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
def model(cell):
    ports = ", ".join(["output wire %s" % pin for pin in liberty.outputs(cell)] +
                      ["input wire %s" % pin for pin in liberty.inputs(cell)])
    lines = ["module %s (%s);" % (cell.name, ports)]
    state = cell.state
    if state.get("kind") == "ff":
        first, second = state["variables"]
        clock = translate(state["clocked_on"])
        lines += ["  reg %s;" % first, "  wire %s = ~%s;" % (second, first),
                  "  wire clock_edge = %s;" % clock]
        events = ["posedge clock_edge"]
        body = []
        clear = state.get("clear")
        preset = state.get("preset")
        if clear:
            lines.append("  wire clear = %s;" % translate(clear))
            events.append("posedge clear")
        if preset:
            lines.append("  wire preset = %s;" % translate(preset))
            events.append("posedge preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(state.get("clear_preset_var1", "X"), "1'bx")
            body.append("if (clear & preset) %s <= %s;" % (first, both))
        if clear:
            body.append("if (clear) %s <= 1'b0;" % first)
        if preset:
            body.append("if (preset) %s <= 1'b1;" % first)
        body.append("%s <= %s;" % (first, translate(state["next_state"])))
        lines.append("  always @(%s)" % " or ".join(events))
        lines.append("    " + "\n    else ".join(body))
    elif state.get("kind") == "latch":
        first, second = state["variables"]
        lines += ["  reg %s;" % first, "  wire %s = ~%s;" % (second, first),
                  "  always_latch if (%s) %s = %s;" % (translate(state["enable"]), first,
                                                       translate(state["data_in"]))]
    elif state.get("kind") == "statetable":
        enable, data = statetable_latch(state)
        node = state["nodes"][0]
        lines += ["  reg %s;" % node, "  always_latch if (%s) %s = %s;" % (enable, node, data)]
    for pin, function in cell.functions.items():
        if cell.pins.get(pin) == "output":
            lines.append("  assign %s = %s;" % (pin, translate(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(paths, skip):
    """Cells that the netlists use, and those of them never connected (taps, fill)."""
    cells = set()
    connected = set()
    defined = set()
    for path in paths:
        modules = netlist.read([path])
        defined.update(modules)
        for module in modules.values():
            for instance in module.instances:
                cells.add(instance.cell)
                if instance.pins:
                    connected.add(instance.cell)
    cells -= defined | set(skip)
    return cells, cells - connected


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that netlists use.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted, physical = used_cells(arguments.netlist, arguments.skip)
    cells = liberty.read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells) - physical)
    if missing:
        print("FAIL cell models: no Liberty cell for %s" % " ".join(missing))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("// Generated by scripts/measure/cell_models.py from the Liberty functions.\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(model(cells[name]) + "\n\n")
        for name in sorted(physical - set(cells)):
            handle.write("module %s;\nendmodule\n\n" % name)
    print("cell models: %d cells written to %s" % (len(set(cells) | physical), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
