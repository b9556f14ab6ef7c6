#!/usr/bin/env python3
# =============================================================================
# test_power_by_group.py : power_by_group.py on a small made-up design
# =============================================================================
# A partition of one gated register group behind a tree buffer, one ungated
# flop and a logic cell, four copies under a top with one flop of its own.
# The good input must give the expected groups, bits, gates, duty and
# power; each bad input must fail with a FAIL line.
#
#   test_power_by_group.py --work DIR

import argparse
import csv
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "power_by_group.py")

SEGMENT = """
module attn_segment (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gclk, gclk_b, n1, q0n, q1n;
  ICGx1_ASAP7_75t_L \\u_res.gate_0 (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(gclk), .Y(gclk_b));
  NAND2xp5_ASAP7_75t_R logic_0 (.A(d), .B(en), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \\u_res.data[0]$_DFFE_PP_ (.CLK(gclk_b), .D(n1), .QN(q0n));
  DFFHQNx1_ASAP7_75t_R \\u_res.data[1]$_DFFE_PP_ (.CLK(gclk_b), .D(n1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_R \\u_ctl.state$_DFF_P_ (.CLK(clk), .D(d), .QN(q));
endmodule
"""

TOP = """
module attn_cluster (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire q0, q1, q2, q3;
  attn_segment u_seg0 (.clk(clk), .en(en), .d(d), .q(q0));
  attn_segment u_seg1 (.clk(clk), .en(en), .d(d), .q(q1));
  attn_segment u_seg2 (.clk(clk), .en(en), .d(d), .q(q2));
  attn_segment u_seg3 (.clk(clk), .en(en), .d(d), .q(q3));
  DFFHQNx1_ASAP7_75t_R \\top_flag$_DFF_P_ (.CLK(clk), .D(q0), .QN(q));
endmodule
"""

# power a copy in W: internal, switching, leakage
CELLS = {
    "u_res.gate_0": ("ICGx1_ASAP7_75t_L", 2e-6, 0.0, 0.0),
    "clkbuf_0": ("BUFx2_ASAP7_75t_R", 4e-6, 0.0, 0.0),
    "logic_0": ("NAND2xp5_ASAP7_75t_R", 1e-6, 1e-6, 0.0),
    "u_res.data[0]$_DFFE_PP_": ("DFFHQNx1_ASAP7_75t_R", 3e-6, 0.0, 0.0),
    "u_res.data[1]$_DFFE_PP_": ("DFFHQNx1_ASAP7_75t_R", 3e-6, 0.0, 0.0),
    "u_ctl.state$_DFF_P_": ("DFFHQNx1_ASAP7_75t_R", 5e-6, 1e-6, 0.0),
}


def saif(gated_toggles, with_gated=True):
    copies = []
    for copy in range(4):
        nets = "(clk (TC 20))"
        if with_gated:
            nets += " (gclk (TC %d)) (gclk_b (TC %d))" % (gated_toggles, gated_toggles)
        copies.append("(INSTANCE u_seg%d (NET %s))" % (copy, nets))
    return ("(SAIFILE (SAIFVERSION \"2.0\") (DURATION 8889)\n (INSTANCE measure_trace (INSTANCE bench"
            " (INSTANCE dut (NET (clk (TC 20)))\n %s))))\n" % "\n ".join(copies))


def write_instances(path, drop=None, extra=None, garbage=False):
    with open(path, "w") as handle:
        handle.write("instance,cell,internal_w,switching_w,leakage_w\n")
        for copy in range(4):
            for name, (cell, internal, switching, leakage) in CELLS.items():
                full = "u_seg%d/%s" % (copy, name)
                if full != drop:
                    handle.write("%s,%s,%g,%g,%g\n" % (full, cell, internal, switching, leakage))
        handle.write("top_flag$_DFF_P_,DFFHQNx1_ASAP7_75t_R,7e-06,0,0\n")
        handle.write("u_seg0/u_ram,fakeram_256x64,1e-3,0,0\n")
        if extra:
            handle.write("%s,BUFx2_ASAP7_75t_R,1e-6,0,0\n" % extra)
        if garbage:
            handle.write("u_seg0/broken,BUFx2_ASAP7_75t_R,not-a-number,0,0\n")


def run(work, label, instances, activity):
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    top, segment = os.path.join(folder, "top.v"), os.path.join(folder, "segment.v")
    open(top, "w").write(TOP)
    open(segment, "w").write(SEGMENT)
    inst_path, saif_path = os.path.join(folder, "inst.csv"), os.path.join(folder, "full.saif")
    write_instances(inst_path, **instances)
    open(saif_path, "w").write(activity)
    out, gates = os.path.join(folder, "groups.csv"), os.path.join(folder, "gates.csv")
    result = subprocess.run([sys.executable, SCRIPT, "--netlist", top, segment, "--instances", inst_path,
                             "--saif", saif_path, "--scope", "measure_trace/bench/dut", "--period-ps", "888.9",
                             "--out", out, "--gates", gates], capture_output=True, text=True)
    return result, out, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    failures = []

    result, out, gates = run(arguments.work, "good", {}, saif(4))
    if result.returncode != 0:
        failures.append("good input failed: %s" % (result.stdout + result.stderr).strip())
    else:
        rows = {row["group"]: row for row in csv.DictReader(open(out))}
        expected = {
            # bits and gates are one copy's, power the four copies' sum:
            # flops 2 x 3 uW, gate 2 uW, tree buffer 4 uW, NAND 2 uW a copy
            "u_res.data": dict(bits="2", gates="1", duty="0.200", flop_internal_mw="0.0240",
                               gate_mw="0.0080", tree_mw="0.0160", logic_mw="0.0080", total_mw="0.0560"),
            "u_ctl.state": dict(bits="1", gates="0", duty="1.000", flop_internal_mw="0.0200",
                                flop_switching_mw="0.0040", total_mw="0.0240"),
            "top_flag": dict(bits="1", gates="0", flop_internal_mw="0.0070", total_mw="0.0070"),
        }
        for group, values in expected.items():
            row = rows.get(group)
            if row is None:
                failures.append("good input: no group %s in %s" % (group, sorted(rows)))
                continue
            for field, value in values.items():
                if row[field] != value:
                    failures.append("good input: %s %s is %s, expected %s" % (group, field, row[field], value))
        gate_rows = list(csv.DictReader(open(gates)))
        if len(gate_rows) != 1 or gate_rows[0]["bits"] != "2" or gate_rows[0]["duty"] != "0.2000":
            failures.append("good input: gate rows %s, expected one gate of 2 bits at duty 0.2" % gate_rows)

    bad = [
        ("missing instance", {"drop": "u_seg2/logic_0"}, saif(4)),
        ("instance of another netlist", {"extra": "u_seg1/stray_buffer"}, saif(4)),
        ("unreadable instance line", {"garbage": True}, saif(4)),
        ("gated clock without activity", {}, saif(4, with_gated=False)),
        ("no activity scope", {}, "(SAIFILE (DURATION 8889) (INSTANCE other))\n"),
    ]
    for label, instances, activity in bad:
        result, _, _ = run(arguments.work, label.replace(" ", "_"), instances, activity)
        if result.returncode == 0 or "FAIL" not in result.stdout:
            failures.append("%s: passed, expected a FAIL" % label)
        else:
            print("bad input, %s: %s" % (label, result.stdout.strip().splitlines()[-1]))

    for failure in failures:
        print("FAIL test power by group: %s" % failure)
    if failures:
        return 1
    print("PASS test power by group: the good input gives the expected groups, %d bad inputs fail" % len(bad))
    return 0


if __name__ == "__main__":
    sys.exit(main())
