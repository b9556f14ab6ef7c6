#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : shift simulation through every scan chain
# =============================================================================

import argparse
import os
import random
import re
import sys

import netlist
import simulate

SHIFT_PERIOD_NS = 10


# -----------------------------------------------------------------------------
# Chains in the netlist
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, library, scan_in, scan_out):
        self.modules = modules
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.output_pins = lambda cell: (self.library[cell].outputs if cell in self.library
                                         else [p for p, (d, _) in self.modules[cell].ports.items() if d == "output"])
        self.connections = {}
        self.block_chains = {}
        self.chained = set()

    def connect(self, name):
        if name not in self.connections:
            self.connections[name] = netlist.Connections(self.modules[name], self.output_pins)
        return self.connections[name]

    def chain(self, name, index):
        """(scan input index, flops, inversions) of the chain ending at scan_out[index]."""
        links = self.connect(name)
        net = links.resolve("%s[%d]" % (self.scan_out, index))
        flops = inversions = 0
        for _ in range(1_000_000):
            match = re.fullmatch(r"%s\[(\d+)\]" % self.scan_in, net)
            if match:
                return int(match.group(1)), flops, inversions
            if net not in links.driver:
                raise ValueError("%s chain %d: net %s has no driver" % (name, index, net))
            instance, pin = links.driver[net]
            model = self.library.get(instance.cell)
            if instance.cell in self.modules:
                block = re.fullmatch(r"%s\[(\d+)\]" % self.scan_out, pin)
                if not block:
                    raise ValueError("%s chain %d: passes %s pin %s" % (name, index, instance.name, pin))
                key = (instance.cell, int(block.group(1)))
                if key not in self.block_chains:
                    self.block_chains[key] = self.chain(instance.cell, key[1])
                source, length, inverted = self.block_chains[key]
                self.chained.add((name, instance.name))
                flops += length
                inversions += inverted
                net = instance.pins.get("%s[%d]" % (self.scan_in, source))
            elif model is not None and model.scan:
                flops += 1
                inversions += pin.endswith("N")
                self.chained.add((name, instance.name))
                net = instance.pins.get("SI")
            elif model is not None and model.passes():
                source, inverted = model.passes()
                inversions += inverted
                net = instance.pins.get(source)
            else:
                raise ValueError("%s chain %d: passes %s (%s) pin %s" % (name, index, instance.name, instance.cell, pin))
            if net is None or net.startswith("1'b"):
                raise ValueError("%s chain %d: %s is not driven by the chain" % (name, index, instance.name))
            net = links.resolve(net)
        raise ValueError("%s chain %d: loop" % (name, index))

    def gates_off_scan(self, name, scan_enable):
        """Clock gates of a module whose test input does not follow the scan enable."""
        links = self.connect(name)
        stuck = []
        for instance in self.modules[name].instances:
            model = self.library.get(instance.cell)
            if model is None or not model.clock_gate:
                continue
            net = links.resolve(instance.pins.get("SE", "1'b0"))
            while net in links.driver and self.library[links.driver[net][0].cell].passes():
                driver = links.driver[net][0]
                net = links.resolve(driver.pins[self.library[driver.cell].passes()[0]])
            if net != scan_enable:
                stuck.append(instance.name)
        return stuck

    def unchained(self, name):
        """Scan flops of a module, and of the blocks it holds, on no chain."""
        missing = []
        for instance in self.modules[name].instances:
            model = self.library.get(instance.cell)
            if model is not None and model.scan and (name, instance.name) not in self.chained:
                missing.append("%s/%s" % (name, instance.name))
        return missing


def reported_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


# -----------------------------------------------------------------------------
# Pattern and bench
# -----------------------------------------------------------------------------
def pattern(width, cycles, seed):
    """Bits by cycle: a walking one, a walking zero, then random bits."""
    generator = random.Random(seed)
    rows = []
    for cycle in range(cycles):
        row = []
        for chain in range(width):
            if cycle < 2 * width:
                bit = int(cycle % width == chain) ^ (cycle >= width)
            else:
                bit = generator.getrandbits(1)
            row.append(bit)
        rows.append(row)
    return rows


def write_bench(path, module, arguments, width, cycles, pattern_file):
    drive = {clock: "shift_clock" for clock in arguments.clock}
    for setting in arguments.hold:
        port, value = setting.split("=")
        drive[port] = "1'b%s" % value
    drive[arguments.scan_in] = "scan_data"
    declarations, connections = simulate.testbench_ports(module, drive)
    half = SHIFT_PERIOD_NS // 2
    text = f"""// Generated by scripts/measure/scan_shift.py.
`timescale 1ns/1ps
module scan_shift_bench;
  reg shift_clock;
  reg [{width - 1}:0] scan_data;
  reg [{width - 1}:0] rows [0:{cycles - 1}];
  integer cycle;
{chr(10).join(declarations)}

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  initial begin
    $readmemb("{pattern_file}", rows);
    shift_clock = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_data = rows[cycle];
      #{half - 1};
      shift_clock = 1'b1;
      #{half - 1};
      $display("SHIFT %0d %b", cycle, {arguments.scan_out});
      #2;
      shift_clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def compare(output, chains, rows, width):
    """Failures of each observed chain against the pattern fed to its input."""
    observed = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT":
            observed[int(fields[1])] = fields[2][::-1]
    if "SHIFT DONE" not in output:
        return ["the simulation did not finish"]
    faults = []
    for index, (source, length, inversions) in sorted(chains.items()):
        errors = 0
        first = None
        for cycle in range(length - 1, len(rows)):
            expected = str(rows[cycle + 1 - length][source] ^ (inversions & 1))
            seen = observed.get(cycle, "?" * width)[index]
            if seen != expected:
                errors += 1
                first = cycle if first is None else first
        checked = len(rows) - length + 1
        if checked < 64 or errors:
            faults.append("chain %d: %d of %d bits wrong, first at shift %s" % (index, errors, checked, first))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists; blocks of the top come from them too")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clock", nargs="+", required=True, help="clock ports, all shifted together")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held through the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", help="chain report whose lengths must agree")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=96, help="shifts beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3000)
    arguments = parser.parse_args()

    label = "scan shift %s" % arguments.top
    os.makedirs(arguments.work, exist_ok=True)
    try:
        modules, library = simulate.load(arguments.netlist, arguments.models)
        top = modules[arguments.top]
        width = len(top.ports[arguments.scan_out][1])
        tracer = Tracer(modules, library, arguments.scan_in, arguments.scan_out)
        chains = {index: tracer.chain(arguments.top, index) for index in range(width)}
    except (KeyError, ValueError, OSError) as error:
        print("FAIL %s: cannot trace the chains (%s)" % (label, error))
        return 1

    faults = []
    unchained = tracer.unchained(arguments.top)
    for module, _ in set(tracer.block_chains):
        unchained += tracer.unchained(module)
    if unchained:
        faults.append("%d scan flops on no chain, first %s" % (len(unchained), unchained[0]))
    for module in [arguments.top] + sorted({module for module, _ in tracer.block_chains}):
        stuck = tracer.gates_off_scan(module, arguments.scan_enable)
        if stuck:
            print("note: %d clock gates of %s have a test input that does not follow %s, first %s"
                  % (len(stuck), module, arguments.scan_enable, stuck[0]))
    if arguments.report:
        try:
            reported = reported_lengths(arguments.report)
        except OSError as error:
            print("FAIL %s: cannot read the chain report (%s)" % (label, error))
            return 1
        for index, length in reported.items():
            if index not in chains or chains[index][1] != length:
                faults.append("chain %d: report gives %d flops, netlist %s" % (index, length, chains.get(index, (0, "none"))[1]))

    print("%-6s %-6s %7s %11s" % ("chain", "input", "flops", "inversions"))
    for index, (source, length, inversions) in sorted(chains.items()):
        print("%-6d %-6d %7d %11d" % (index, source, length, inversions))

    cycles = max(length for _, length, _ in chains.values()) + arguments.extra
    rows = pattern(width, cycles, seed=width)
    pattern_file = os.path.abspath(os.path.join(arguments.work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        handle.write("// Generated by scripts/measure/scan_shift.py.\n")
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(arguments.work, "scan_shift_bench.v")
    write_bench(bench, top, arguments, width, cycles, pattern_file)

    code, output, seconds = simulate.run(arguments.simulator, arguments.models + arguments.netlist + [bench],
                                         "scan_shift_bench", arguments.work, "simulation.log", arguments.timeout)
    if code != 0:
        faults.append("the simulator exited with %d (see %s/simulation.log)" % (code, arguments.work))
    else:
        faults += compare(output, chains, rows, width)

    flops = sum(length for _, length, _ in chains.values())
    summary = "%d chains, %d flops, %d shifts in %.0f s" % (width, flops, cycles, seconds)
    if faults:
        for fault in faults:
            print("  " + fault)
        print("FAIL %s: %s, %d faults" % (label, summary, len(faults)))
        return 1
    print("PASS %s: %s" % (label, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
