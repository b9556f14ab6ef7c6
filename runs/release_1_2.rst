=====================================
Release 1.2: ECO 1 on the routed top
=====================================

Release 1.2 mends the one functional fault that release 1.1 left at the
ports: presetn alone cleared MBIST_FAIL0 and MBIST_FAIL1 while STATUS bit 3
kept reading done. It is made as an ECO on release 1.1's routed top
database (physical design document, section 13). Revision 1 of the
interface is specified in the interface document, section 8.4, and its
checks are listed in the verification plan, section 1.3. The partition and
release 1.1's RTL, bench, scripts and databases are unchanged, and ``make``
rebuilds them.

1 The changed cone
==================

``make eco-cone`` (``scripts/eco_cone.py``) drives 128 rounds of 64 random
patterns on the register outputs and inputs of two netlists and compares
every register input and output port. Registers keep their names through
synthesis, so each input is matched by name.

.. code-block:: text

   release 1.1 synthesis against the patched RTL's synthesis
   eco cone: 73 register inputs of 37 registers, 0 output ports differ in 128 x 64 random patterns
   differs  u_apb.apb_prdata[8].D                            in 3 of 128 rounds
   differs  u_apb.fail_q[0].CLK                              in 128 of 128 rounds
   differs  u_apb.fail_q[0].D                                in 128 of 128 rounds
   ...

   release 1.1 final netlist against the ECO's final netlist
   eco cone: 37 register inputs of 37 registers, 0 output ports differ in 128 x 64 random patterns
   differs  u_apb.apb_prdata[8].D                            in 2 of 128 rounds
   differs  u_apb.fail_q[0].D                                in 128 of 128 rounds
   ...

The cone is the 36 fail flags ``u_apb.fail_q[35:0]`` and read data bit 8
``u_apb.apb_prdata[8]`` (the ID revision). Bit 8 differs only in the rounds
where the random address selects word 0 during a read. The resynthesized
netlist also gates the fail flags' clock in another way (their CLK inputs
differ), which the ECO does not copy: it keeps the release's clock gate,
and sign-off's equivalence check proves the edited netlist equal to the
resynthesized one, registers, clocks and resets included (section 3).

2 The edits (cluster-eco1-1)
============================

``flow/attn_cluster/eco1.tcl`` (``make eco-layout``) reads
``build/attn_cluster/12_final.odb``, checks every gate that it edits
against its function in the release netlist, makes the edits, routes the
touched nets incrementally, repairs antennas, fills, and writes
``13_eco1`` (database, DEF, netlist, SPEF) in ``build/attn_cluster_eco1``.
``make eco-gds`` merges its GDS. The edits, from ``eco1_edits.rpt``:

.. code-block:: text

   move _20802_                      B   net6537    -> _01334_
   move rebuffer1147                 A   _06148_    -> _08195_
   move _20752_                      A2  net1147    -> net1148
   ... (16 loads of other registers, net1147 -> net1148)
   move _20806_                      A2  net1150    -> net1147
   ... (18 fail flag gates, net1150 or net6629 -> net1147)
   remove filler FILLER_37_2591 at 139914 127710
   remove filler FILLER_37_2593 at 140022 127710
   remove filler FILLER_37_2595 at 140130 127710
   remove filler FILLER_37_2597 at 140238 127710
   add  eco1_revision AO32x1 at 139.914 127.710 MX, 0.4 um from the gates
   move _20396_                      A2  _07789_    -> eco1_revision_bit
   move _20396_                      A3  _07789_    -> eco1_revision_bit
   nets to route: 13: _01334_ _06148_ _07333_ _07712_ _07736_ _07789_ _08195_ net1147 net1148 net1150 net6537 net6629 eco1_revision_bit

The fail flags' change is metal only: the load enable's AO21 takes the
synchronized done's complement (the QN of its last stage) in place of the
APB reset, and the reset buffer rebuffer1147 is turned over to carry done,
its 16 other loads moving to rebuffer1148, which carries the same reset.
The 36 AO32 gates of the flags then hold a flag at 0 while done is low and
load it on done's rise, as the patched RTL does.

The ID revision is not possible in metal only. It needs an OR term in read
data bit 8 for word 0, no gate on that bit has an input to spare, and the
fail-flag edit frees no gate. The layout holds no spare gates, and its
three tie cells (all TIEHIx1) have no input, so none of them can make the
term. One cell is added, an AO32x1 (word 0
and a read out of reset, or the old bit 8), in four fillers exactly its
width and 0.4 um from the gates that it joins. No other cell is added,
removed, resized or moved.

.. table:: The ECO's changes, from sign-off's frozen check and the ECO log

   ========================= ===============================================
   Figure                    cluster-eco1-1
   ========================= ===============================================
   Cells added               1 (AO32x1, ``eco1_revision``), in place of four
                             fillers
   Cells removed, resized    0, 0
   Cells moved               0
   Nets rerouted             13 (goal at most 20)
   Detailed route            0 violations; antennas 0 net and 0 pin
                             violations
   Wire length               394,150 um (release 1.1: 394,107 um in
                             cluster-signoff-6)
   Standard cells            29,669 (release 1.1: 29,668)
   ========================= ===============================================

3 Timing and drop before and after
==================================

The routed timing of ``make eco-timing`` on the ECO and ``make
cluster-route`` on release 1.1's final database, each with its own
extracted parasitics:

.. code-block:: text

   release 1.1 (build/attn_cluster/routed/summary_func.rpt, summary_shift.rpt)
   ss   setup WNS     51.3 ps  TNS        0.0 ps   hold WNS     35.0 ps  TNS        0.0 ps
   ff   setup WNS    211.7 ps  TNS        0.0 ps   hold WNS     10.2 ps  TNS        0.0 ps
   ss   setup WNS   1472.0 ps  TNS        0.0 ps   hold WNS     35.0 ps  TNS        0.0 ps   (shift)

   ECO 1 (build/attn_cluster_eco1/routed/summary_func.rpt, summary_shift.rpt)
   ss   setup WNS     51.3 ps  TNS        0.0 ps   hold WNS     35.0 ps  TNS        0.0 ps
   ff   setup WNS    211.7 ps  TNS        0.0 ps   hold WNS     10.2 ps  TNS        0.0 ps
   ss   setup WNS   1472.9 ps  TNS        0.0 ps   hold WNS     35.0 ps  TNS        0.0 ps   (shift)

``make eco-slack`` (``scripts/eco_slack.tcl``) reports the worst setup and
hold at the D inputs of the 37 registers of the cone, in func mode:

.. code-block:: text

   release.rpt: worst of cone  ss   setup    719.5 ps  hold     86.6 ps
   release.rpt: worst of cone  ff   setup    802.1 ps  hold     38.8 ps
   eco1.rpt:    worst of cone  ss   setup    719.4 ps  hold     86.6 ps
   eco1.rpt:    worst of cone  ff   setup    802.1 ps  hold     38.8 ps
   release.rpt: u_apb.apb_prdata[8]$_DFFE_PP_        ss       9110.5       89.9
   eco1.rpt:    u_apb.apb_prdata[8]$_DFFE_PP_        ss       9121.7       89.8

Read data bit 8 has its APB bound of the constraints, so the added gate
leaves it with over 9 ns to spare.

The drop before and after, from sign-off's ir check and ``make
stack-drop``, is tabled in section 4: it reads the same to the hundredth of
a percent (VDD 0.61%, VSS 0.86% at the top; VSS 1.34% at the stacks).

4 Sign-off of the ECO top
=========================

``signoff/attn_cluster_eco1.toml`` includes the top's locked limits and
reads the ECO's own files: ``13_eco1`` as the layout, the patched RTL's
synthesis as ``files.synth``, and the patched RTL and bench as its design.
Its frozen table starts from release 1.1's ``12_final`` and holds ports,
pins, pin order, outline, placement and clock tree; base layers are not
held, since one cell is added. Its goals are the plan's (physical design
document, section 13.1).

A first whole run in the working tree (eco1-signoff-1, with ``--record``)
ended SIGNOFF FAIL with 27 checks passing: power, ir and levels stopped
because the build folder held no whole run of the partition
(``build/signoff/attn_segment/report.json``), which they read. Every other
check, frozen, goals, equiv, bench, mutants, gatesim, drc and lvs
included, passed with the figures below. ``make signoff`` therefore runs
the partition's whole run before the ECO top's.

The clean-checkout run of section 5 (eco1-signoff-2):

.. code-block:: text

   signoff 1.6d: attn_cluster_eco1 (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  slack        48 of 48 items passed, 79 s
   PASS  frozen       6 of 6 items passed, 82 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  mutants      2 of 2 items passed, 2258 s
   PASS  drc          3 of 3 items passed, 2470 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS attn_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

From its report (``build/signoff/attn_cluster_eco1/report.json``):

.. code-block:: text

   frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
   goals   cells_added 1 (at most 1), cells_moved 0 (at most 0), nets_rerouted 13 (at most 20)
   equiv   295 of 295 outputs, 4452 of 4452 registers' next states, 4450 of 4450
           registers' clocks and resets, 2176 of 2176 macro inputs proved equal
           to the synthesised netlist (scan_en = 0, scan_mode = 0)
   ir      drop/VDD 0.61471 % (at most 2), drop/VSS 0.86114 % (at most 2)
   levels  build/signoff/attn_segment/report.json says PASS; all_levels_cells 124628
   figures synth_cells=16776 setup_slack_ns=0.051136 hold_slack_ns=0.011905
           wire_length_um=3.9415e+05 power_mw=119.86 clock_skew_ns=0.027629

Its rtl check notes, as release 1.1's did, that 84 of 15,823 compare points
of the merge multiplier rest on 20,000 random cycles rather than a proof.

.. table:: Release 1.1's top and the ECO top, sign-off and own checks

   ========================== ================================= =============================
   Figure                     Release 1.1 (cluster-signoff-6)   ECO 1 (eco1-signoff-2)
   ========================== ================================= =============================
   Verdict                    SIGNOFF PASS                      SIGNOFF PASS
   Setup SS / hold FF         +51.1 / +11.9 ps                  +51.1 / +11.9 ps
   Flat setup / hold          +34.3 / +10.2 ps                  +34.3 / +10.2 ps
   Flat shift setup (SS)      not in the record                 +1473.0 ps
   Drop, sign-off, VDD / VSS  0.61% / 0.86%                     0.61% / 0.86%
   Drop at the stacks         VDD 0.83%, VSS 1.34%              VDD 0.83%, VSS 1.34%
   Stacks and partition 1.25x VSS 2.01%                         VSS 2.01%
   Top clock skew (sign-off)  27.6 ps                           27.6 ps
   Power, top at TT           119.9 mW                          119.9 mW
   Synthesis cells            16,918                            16,776 (patched RTL)
   Placed cells, top          29,668                            29,669
   Wire length                394,107 um                        394,150 um
   Mutants, top               30/30, 20/20                      30/30, 20/20
   Coverage, lines / branches 99.31% / 98.37%                   99.31% / 98.37%
   ========================== ================================= =============================

The own checks in the same ``make signoff``, on the ECO top:

.. code-block:: text

   check_floorplan: PASS (0 misses)        (check-grid: 20526 M7 shapes, none over 0.800 um)
   check_floorplan: PASS (0 misses)        (check-macro-vias, the partition)
   stack drop: PASS                        (VSS 9.407 mV 1.344%, x1.25 1.680%; sum x1.25 2.014%)
   flat func:  ss setup WNS 34.3 ps, ff hold WNS 10.2 ps
   flat shift: ss setup WNS 1473.0 ps, ff hold WNS 10.2 ps
   PASS scan shift attn_cluster: 20 chains, 34162 flops, 1954 shifts in 4 s
   PASS reset X attn_cluster: no unknown value on 7 outputs and 36 macro enables
   PASS clock-gated flops attn_cluster: 96.19% of 34166 flops gated (bar 95%)
   PASS SLVT share attn_cluster: 6.04% of 158769 instances are SLVT (bar 25%)
   PASS idle chip enables: every enable low through the idle window (36 of 36 macros)
   PASS standard-cell power attn_cluster: idle/full 6.0% (bar 15%), one/full 31.5% (bar 40%)

The stack drop check's four FAIL lines in the log are its run with the
partitions' current at 2.5 times, which must fail.

5 Clean-checkout run and release
================================

Commit 85f573e was cloned into an empty folder beside the locked limits,
with an empty build folder, and run as ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``, then ``make handoff``, ``make
mbist-final`` and ``make eco-cone eco-slack``. ``make signoff`` rebuilt
both levels of release 1.1 from synthesis, applied the patches, synthesized
the patched RTL, ran the ECO stage and merged its GDS, and signed off the
partition and the ECO top:

.. code-block:: text

   SIGNOFF PASS attn_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

   signoff rc=0 5265 s
   handoff rc=0 25 s
   mbist-final rc=0 36 s
   cone rc=0 105 s

The partition's run (segment-signoff-8) repeats segment-signoff-7's
figures, and its rows of runs/signoff.csv are unchanged; the run added the
ECO top's rows. The ECO stage's edits, the cone and the slack reports equal
those of sections 1 to 3, which were made in the working tree.

``make handoff`` read each level's views back in the timer (eco1-handoff-1
for the top, segment-handoff-4):

.. code-block:: text

   attn_segment: 715 ports, 349550 instances
   func_ss   setup WNS     34.3 ps   hold WNS     35.7 ps
   func_ff   setup WNS    251.5 ps   hold WNS     13.1 ps
   attn_cluster: 912 ports, 389112 instances
   func_ss   setup WNS     51.3 ps   hold WNS     35.0 ps
   func_ff   setup WNS    211.7 ps   hold WNS     10.2 ps
   shift_ss  setup WNS   1472.9 ps   hold WNS     35.0 ps
   hand-off views in build/handoff: attn_segment from 12_final, attn_cluster from 13_eco1 in build/attn_cluster_eco1

The top's views read as release 1.1's did (setup +51.3 ps at SS, hold
+10.2 ps at FF, cluster-handoff-3); only the shift setup moved, by 0.9 ps.

``make mbist-final`` ran the patched MBIST bench on the ECO top's final
netlist with the partition's final netlists linked in (eco1-mbist-1):

.. code-block:: text

   fault run, expecting fail flag 21 only, bit 17 of word 90 stuck at 1 in dut.u_seg2.u_bank_array.gen_bank[5].u_bank.u_macro
     APB read  0x00 ID 0xa7c10142 pslverr 0
     MBIST done seen after 2688 core cycles, 2390.0 ns from the start write
     APB read  0x18 MBIST_FAIL0 0x00200000 pslverr 0
     MBIST presetn alone after done
     APB read  0x0c STATUS 0x00000009 pslverr 0
     APB read  0x18 MBIST_FAIL0 0x00200000 pslverr 0
     APB read  0x1c MBIST_FAIL1 0x00000000 pslverr 0
     MBIST PASS fail flags 0x000200000 as expected
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

The ID reads revision 1 in bits 11 to 8, and the stuck bit's flag is still
read after a presetn pulse with STATUS showing done. Release 1.1's netlist
reported the flag only before presetn (cluster-mbist-4).

In the same build folder afterwards, the patched bench on release 1.1's
final netlists (``make mbist-final TOP_STAGE_DIR=build/attn_cluster
TOP_STAGE=12_final``) failed both runs, on the revision (0xa7c10042) and in
the fault run on the flags after presetn (0x000000000, expected
0x000200000), and the released bench (``MBIST_BENCH=tb/attn_mbist_tb.sv``)
passed on them.

The layout picture of the README was drawn from this run's layouts with
``make eco-picture`` (a target added after 85f573e, which draws with the
same script as ``make cluster-picture``).
