=====================================
Closure outline, grid and whole runs
=====================================

1 Outline goals
===============

The locked limits now hold the outline as goals: the partition's die at most
20,750 um2 with an aspect from 1.485 to 1.515, and the top's die at most
104,000 um2. The copies in signoff/ equal the locked files (``--only lock``
passes at both levels).

The frozen partition, 176.256 x 120.960 um, missed both partition goals
(21,320 um2, 1.457), and the die built from it (361.152 x 293.760 um,
106,092 um2) missed the top's. The CI floorplan check now holds the outline
to the specification's bands, and on the frozen partition's scan-stitched
DEF it fails:

.. code-block:: text

   utilization placed 50.8%, routed (x1.02 and hold buffers) 52.3%
   MISS: aspect 1.457 is not 3:2 with the long side horizontal
   MISS: routed utilization 52.3% is outside 54% +- 1
   check_floorplan: FAIL (2 misses)

2 Partition
===========

``scripts/outline.py --routed`` on segment-route-6's routed area
(11,082.8 um2), with the height in rows, gave 176.256 x 117.450 um. Three
runs followed.

.. table:: Partition runs at the closure outline

   =============== =========================================== ======= ======= ========= ======= =========
   Run             Change                                      Setup   Hold    Util.     Cells   Hold
                                                               SS (ps) FF (ps)                   buffers
   =============== =========================================== ======= ======= ========= ======= =========
   segment-route-6 frozen outline, 176.256 x 120.960 um        +40.0   +10.6   52.2%     34,000
   segment-route-7 176.256 x 117.450 um, 17 stack columns      +50.2   +10.5   53.8%     34,026  4,760
   segment-route-8 scan chains by clock gate                   +33.3   +13.8   53.2%     32,232  3,032
   segment-route-9 rows end one row below the north edge;      +34.3   +13.1   53.4%     32,275  2,895
                   18 stack columns
   =============== =========================================== ======= ======= ========= ======= =========

In segment-route-7 the macro row first stood on the die's edge, 0.042 um off
the M4 tracks, and detailed routing found no access point on 1,112 macro
pins (DRT-0073); the row now stands on the M4 pitch. The ECO stage, new in
this run, took hold at FF from +7.1 to +10.5 ps.

Two hops in five of the scan chains carried hold buffers in segment-route-7
(3,067 chains of buffers ending on scan inputs), because a hop between two
leaves of the clock tree sees their skew. With the flops of one clock gate
stitched in a run, 797 remain (segment-route-8, built at six threads in a
scratch folder and again at eight threads in the build folder, with the
same cells, slack and utilization). The floorplan check passes on segment-route-9's
scan-stitched DEF (projected 54.0%).

The review of the grid (design review results, section 4) found the top
row's rail, its vias and 14 M5 straps 23 nm past the north edge, and the
outer stack columns 6.2 um from the pins' ends. In segment-route-9 the rows
end 0.27 um below the edge, the special wires span 0.517 to 117.203 um, and
18 columns stand 1.1 um from the ends. The floorplan drop estimate from the
stack points reads 0.31% on VDD and 0.24% on VSS.

3 Top grid
==========

The grid without M7 straps (physical design document, section 7) was
reviewed before it was built; the findings and their fixes are rows G1 to G6
of the design review results. The grid check on the frozen top's power-grid
DEF fails:

.. code-block:: text

   27322 supply shapes on M7, 1694 longer than one landing (0.800 um), longest 293.200 um
   MISS: VDD has a M7 wire 118.930 um long at (358.976, 0.000)
   check_floorplan: FAIL (21 misses)

and on cluster-route-17's final DEF it passes (20,526 shapes, longest
0.800 um). ``make test-check-grid`` draws one landing 10 um long and the
check fails on it.

.. table:: Top runs on the new grid

   ================ ============================================ ================================================
   Run              Change                                       Outcome
   ================ ============================================ ================================================
   cluster-route-14 origins from track offsets, stacks, covers    router stuck at 7 M6/V6 faults in a 0.216 um
                    bridged; die rounded up to rows (287.010 um)  strip above the north row; stopped
   cluster-route-15 die 286.794 um, partitions placed in the      global route ended with 12 tracks of overflow
                    database                                      (GRT-0116), beside the stack columns under the
                                                                  fill pins
   cluster-route-16 fill and APB pins four tracks apart           clean signal routing; 602 V8 cut shorts where
                                                                  the bridge's cuts overlapped the cover's own
                                                                  cuts on a sliver of the channel's M9 strap
   cluster-route-17 those cover cuts removed first                clean: setup +51.3 ps (SS), hold +10.2 ps (FF)
   ================ ============================================ ================================================

The floorplan estimate on the new grid reads 1.29% on VDD and 1.78% on VSS
(1.20% and 1.50% on the strap-pair grid, cluster-route-13), with each
partition lumped at 50 mW. Flat timing on segment-route-9 and
cluster-route-17 meets setup by 34.3 ps at SS and hold by 10.2 ps at FF in
the functional mode, and the shift mode by 1.47 ns and 10.2 ps.

4 Whole runs from a clean checkout
==================================

Commit 09f447b was cloned into an empty folder, with an empty build folder,
and built and signed off by ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=7``, followed by ``make handoff`` and ``make mbist-final``.
The flow rebuilt both levels from synthesis; the partition's and the top's
layouts came out the same as segment-route-9 and cluster-route-17 (the same
cells, slack, utilization and figures), and the whole runs renewed
runs/signoff.csv.

.. table:: Whole runs of the clean checkout

   ================= ======================= ===============================================
   Run               Verdict                 Figures
   ================= ======================= ===============================================
   segment-signoff-4 SIGNOFF PASS, 28 checks setup +40.4 ps (SS), hold +12.7 ps (FF), shift
                                             +5.69 ns, IR 0.28% from the stack points,
                                             27.2 mW, utilization 53.4%, mutants 27/30 and
                                             18/20
   cluster-signoff-4 SIGNOFF OPEN, 28 pass,  setup +51.0 ps (SS), hold +11.9 ps (FF), shift
                     drc open on the 'tool:' +1.51 ns, IR 0.96%, 119.9 mW, clock skew
                     row                     27.5 ps, port skew 15.5 ps, die 103,576 um2,
                                             coverage 99.31% and 98.37%, mutants 30/30 and
                                             20/20
   ================= ======================= ===============================================

The top's drc found 16 M4.S.2 markers, and ``make nested-markers`` placed
all 16 in a macro's pin-to-rail gap (bank 7 of u_seg0, u_seg1 and u_seg2):

.. code-block:: text

   fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (159.60, 35.34) in attn_cluster, ...
   PASS nested macro markers: 16 of 16 M4.S.2 markers lie in a macro's pin-to-rail gap

The grid check, flat timing and the project's own measurements passed in the
same run:

.. code-block:: text

   20526 supply shapes on M7, 0 longer than one landing (0.800 um), longest 0.800 um
   flat func:  ss setup WNS 34.3 ps   ff hold WNS 10.2 ps
   flat shift: ss setup WNS 1472.2 ps ff hold WNS 10.2 ps
   PASS scan shift attn_segment: 4 chains, 7429 flops
   PASS scan shift attn_cluster: 20 chains, 34162 flops
   PASS reset X attn_cluster: no unknown value on 7 outputs and 36 macro enables
   PASS clock-gated flops attn_cluster: 96.19% of 34166 flops gated (bar 95%)
   PASS SLVT share attn_cluster: 6.04% of 158772 instances are SLVT (bar 25%)
   PASS idle chip enables: every enable low through the idle window (36 of 36 macros)

``make handoff`` then wrote both levels' views and read each back in a timer
session of its own, with both modes' constraints and no unmatched name
(partition setup +34.3 ps at SS and hold +13.1 ps at FF, top +51.3 ps and
+10.2 ps; segment-handoff-2, cluster-handoff-2), and ``make mbist-final``
ran MBIST over APB on the top's final netlist with the partition's final
netlist linked in (cluster-mbist-3):

.. code-block:: text

   clean run: MBIST done seen after 2688 core cycles, 2390.0 ns from the start write
   clean run: MBIST PASS fail flags 0x000000000 as expected
   fault run: bit 17 of word 90 stuck at 1 in dut.u_seg2.u_bank_array.gen_bank[5].u_bank.u_macro
   fault run: MBIST PASS fail flags 0x000200000 as expected
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

The whole ``make signoff`` took 6,094 s at seven sign-off jobs and eight
layout threads.
