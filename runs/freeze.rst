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
