==========================================
Frozen outline, spine grid and whole runs
==========================================

1 Partition outline
===================

The partition signed off in segment-signoff-1 was 177.984 x 120.960 um,
derived from the synthesized netlist. Rebuilt with the scan-enable change
(segment-route-4) it held 11,082.5 um2 of cells, taps and macros, 51.7% of
its core, just under the plan's 54% within 2 points. The outline was derived
again from that routed area.

The first derivation aimed at 54% alone and gave 171.072 x 120.960 um
(segment-route-5): 53.8% routed, setup +39.7 ps at SS, hold +11.7 ps at FF,
but an aspect of 1.414, which the floorplan check in CI refuses against 3:2
within 0.05. On the grid steps (1.728 um wide, 8.64 um high) no outline meets
both targets: 120.96 um is the only height near the area, and at it 3:2
gives 50.7% while 54% gives 1.41:1. ``scripts/outline.py --routed`` now
takes the outline whose two figures lie furthest inside their bands, the
worse one deciding; from either routed run it gives 176.256 x 120.960 um.

.. table:: Partition at the frozen outline (segment-route-6)

   ================================ ==================
   Figure                           Value
   ================================ ==================
   Outline                          176.256 x 120.960 um (1.457:1)
   Routed utilization               52.2% (11,082.8 of 21,224.7 um2)
   Setup, SS                        +40.0 ps
   Hold, SS / FF                    +31.9 / +10.6 ps
   Cells                            34,000 (7,429 flops)
   Clock mean and skew, SS          238.4 ps, 19.9 ps
   Global route overflow            2 tracks; detailed route clean
   ================================ ==================

The macro pin channels are 10.624 um. The CI check's projection from the
scan-stitched placement was set to the growth measured up to routing
(1.02 and the hold buffers' room); with the old 1.15 it read 57.5% for a
partition that routed at 53.8%.

While its sign-off run was going, a call of the floorplan check, after an
edit of the check's growth setting in the partition's settings file, rebuilt
this partition's stages from the floorplan to detailed placement (the
sign-off reads only the final files). To show that nothing changed, the
partition was built again in a scratch folder from the same files: the
detailed placement DEF, the final DEF, the final netlist and the GDS came out
byte for byte the same.

2 Spine grid
============

The top's first whole run (cluster-signoff-1) found 43,459 V6 spacing and 51
M7 width markers in the spine's via stacks from M6 to M8 (both straps run
east-west, so each stack's M7 landing was a bar along the strap). The core
grid now has the same M7 strap pairs as the partitions' grid (0.544 um,
every 5.12 um, cut pitch 0.078 um from M6 and 0.114 um above), and the north
and south pins in the channel between the partitions keep clear of them.
With the partition at 171.072 um (cluster-route-12) the top routed clean
with setup +23.9 ps and FF hold +10.0 ps; on the frozen partition
(cluster-route-13) it reads:

.. table:: Top on the frozen partition (cluster-route-13)

   ================================ ==================
   Figure                           Value
   ================================ ==================
   Die                              361.152 x 293.760 um
   Setup, SS                        +31.3 ps
   Hold, SS / FF                    +30.1 / +9.1 ps
   Cells (own)                      30,181 (4,450 flops)
   Clock mean and skew, SS          432.9 ps, 30.5 ps
   Port register offset, SS         8.0 ps
   Partition clock pins, SS         213.1 to 214.0 ps
   Global route overflow            11 tracks; detailed route clean
   Drop estimate, floorplan         1.20% VDD, 1.50% VSS
   Flat timing                      setup +40.0 ps (SS), hold +9.1 ps (FF)
   ================================ ==================

The worst setup path of the top alone is ``fill_valid`` into the fill port's
beat register through four hold buffers: the input meets both its setup
budget at SS and its hold at FF with little to spare on either side.

3 Own measurements on the routed layouts
========================================

``make measure MEASURE_STAGE=11_final`` on cluster-route-13 and
segment-route-6 passed every check:

.. code-block:: text

   PASS scan shift attn_segment: 4 chains, 7429 flops, 1954 shifts in 1 s
   PASS scan shift attn_cluster: 20 chains, 34162 flops, 1954 shifts in 6 s
   PASS reset X attn_cluster: no unknown value on 7 outputs and 36 macro enables
   PASS clock-gated flops attn_cluster: 96.19% of 34166 flops gated (bar 95%)
   PASS SLVT share attn_cluster: 9.48% of 166181 instances are SLVT (bar 25%)
   PASS idle chip enables: every enable low through the idle window (36 of 36 macros)
   run      window ns    seq mW   comb mW  clock mW  macro mW  cells mW  annotated
   full    4575..17928    22.361    19.187    21.650     4.640    63.190     100.0%
   idle   15044..17564     1.643     0.325     1.989     4.640     3.956     100.0%
   one     2275..15629     7.117     5.300     7.589     4.640    20.005     100.0%
   PASS standard-cell power attn_cluster: idle/full 6.3% (bar 15%), one/full 31.7% (bar 40%)

The power figures are the final netlists of both levels with their extracted
parasitics, activity from gate-level simulation of each run's window, at TT.
The macro column is the macros' leakage only (their view carries no internal
power), and the ratios are of the cells' column.

4 Partition sign-off
====================

The whole run on segment-route-6 (segment-signoff-2, with ``--record``)
ended ``SIGNOFF PASS attn_segment``: 27 checks passed, in 63 minutes with
four jobs.

.. table:: Partition sign-off (segment-signoff-2)

   ================================ ==================
   Figure                           Value
   ================================ ==================
   Setup slack, SS                  +49.5 ps
   Hold slack, SS / TT / FF         +30.6 / +18.1 / +10.4 ps
   Clock latency, SS                237.5 ps
   Clock skew                       19.6 ps
   Port register offset             8.9 ps (limit 44.4)
   Clock slew, TT                   26.2 ps (limit 60)
   Static drop                      0.24% (limit 0.4%)
   Power, full load                 27.6 mW (macros 13.3)
   Placed cells, utilization        34,000, 52.2%
   Coverage, lines and branches     99.4%, 97.8%
   Mutants, all and control         86.7%, 90.0%
   ================================ ==================

DRC ran on a fifth of the die's windows. Its raw reports hold M4 markers
between the memory macros' M4 signal pins and their own M4 supply rails,
which the fakeram LEF puts 24 nm beyond 35 of the 139 signal pins on the same
track; the router's wire ends flush with the pin. Sign-off takes these as
the abstract's own and does not count them.

5 Top sign-off
==============

A run with ``--only drc`` on cluster-route-13 (before the whole run) found
the spine clean: no V6 spacing and no M7 width marker. What it counted was
16 M4.S.2 markers, all inside bank 7 of u_seg0 and u_seg2:

.. code-block:: text

   FAIL  drc   rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at
               (159.60, 37.34) in attn_cluster, (159.56, 37.34) in attn_cluster, ...
         note: the deck ran on 222 of the die's 1110 windows; --seed draws others

Each lies on a track that one of the macro's M4 signal pins shares with the
macro's own M4 supply rail. The fakeram LEF puts 35 of its 139 signal pins on
such tracks, 24 nm short of the rail; the router's wire ends flush with the
pin, and the partition grid's via pads sit on the rail 39 nm further on. The
partition's own run draws the black box's pins and takes markers among them
as the abstract's own; its raw reports hold the same markers (for example at
27.392, 82.464 um, bank 1) and its drc passed. At the top, a black box inside
a hardened partition is not drawn, and the markers count. The item is a
'tool:' row in signoff/pending, and ``make nested-markers`` stands in: it
maps every marker of the rule through the partition's and the macro's
placements and fails on any that lies off such a track.

.. code-block:: text

   fakeram_256x64: 35 signal pins share their track with a supply rail
        8  u_seg0/u_bank_array.gen_bank\[7\].u_bank.u_macro
        8  u_seg2/u_bank_array.gen_bank\[7\].u_bank.u_macro
   PASS nested macro markers: 16 of 16 M4.S.2 markers lie in a macro's pin-to-rail gap

The first whole run on cluster-route-13 (cluster-signoff-2) was stopped
after 63 minutes, with drc, mutants and levels unfinished. Every other check
had passed but two: ir stopped on a feed point that lay on no wire of its
net, and gatesim (now passing test=errors on the final netlist) failed only
on its stale pending row.

.. code-block:: text

   ERROR ir       error drop/VSS: power.sources: ['M9', 178.996, 141.48] lies on no wire of VSS
   FAIL  gatesim  fail pending/*: nothing fails under the pending row attn_cluster:gatesim: remove the row

The grid stage had paired every M9 strap under a bump with every M8 strap of
the same net anywhere on the die. Over the partitions the M8 under a VDD
bump's pad is often VSS, and pdngen had left one VSS M9 strap in the channel
in two pieces around the spine, so the list named points where no crossing
is. The stage now keeps a point only where both straps of the net are there:
168 VDD and 180 VSS points, against 256 and 201 before. Its database came
out byte for byte the same, so the layout stands. With the new points the
top's drop reads 0.82% (``--only ir``), against 0.72% in cluster-signoff-1,
and with the partition's 0.24% the two levels use 1.06% of the 2.4% they
share.

The whole run on the same layout with the new points and the graded
patterns case (cluster-signoff-3, with ``--record``) ended
``SIGNOFF OPEN attn_cluster``: 28 checks passed, and drc is open only on the
'tool:' row above, in 75 minutes with six jobs. ``make nested-markers``
placed all 16 markers of that run.

.. table:: Top sign-off (cluster-signoff-3)

   ================================ ==================
   Figure                           Value
   ================================ ==================
   Setup slack, SS                  +43.6 ps
   Hold slack, SS / TT / FF         +31.3 / +18.5 / +8.2 ps
   Shift mode setup, SS             +1.43 ns
   Clock latency, SS                437.8 ps
   Clock skew                       29.7 ps
   Port register offset             8.2 ps (limit 44.4)
   Clock slew, TT                   33.9 ps (limit 60)
   Static drop                      0.82% (limit 2.0%; 1.06% with the partition's)
   Power, full load                 121.9 mW (partitions and macros 117.1)
   Cells, synthesized / placed      16,816 / 30,181 (all levels 124,658 synthesized)
   Coverage, lines and branches     99.3%, 98.4%
   Mutants, all and control         27 of 30, 19 of 20
   DRC                              16 M4.S.2 markers ('tool:' row), LVS clean
   ================================ ==================

The levels check found the partition's PASS (segment-signoff-2) on the same
GDS and RTL. gatesim ran every bench run on the final netlist, MBIST
included, and passed.
