===================
Release 1.1 closure
===================

1 Macro vias at the rails' pin ends
===================================

Release 1.0 left the top's drc open on 16 M4.S.2 markers, all in bank 7 of
three partitions. Bank 7 stands upright at x = 159.536 um, with its M4
signal pins from 159.536 to 159.560 um and its M4 supply rails from
159.584 um. The M5 strap of the partition grid centred at 159.600 um
(159.540 to 159.660) covers the first 76 nm of those rails, and the macro
grid put a VIA45 at x = 159.622 um. Its M4 pad begins at 159.599 um, 39 nm
from the router's wire, which ends flush with the pin, against the 40 nm of
M4.S.2. The partition's drc does not count the marker because it lies
inside the macro's pin shapes, which that run draws; the top draws no
macro nested in a hardened partition. The floorplan check now holds the
rule (no supply via's M4 shape within 40 nm of a macro's M4 signal pin on
the same track), and on the release 1.0 partition it also finds bank 6,
whose mirrored pins stand 36 nm from the vias of the strap at 148.800 um:

.. code-block:: text

   smallest via to pin spacing on a track: 0.036 um, VSS via VIA45_1_2_58_58 at (148.800, 113.616), pin addr_in[1] of u_bank_array.gen_bank[6].u_bank.u_macro
   MISS: VSS via VIA45 at (159.622, 113.616) has its M4 shape 0.039 um from pin addr_in[1] of u_bank_array.gen_bank[7].u_bank.u_macro (N), under 0.040 um on the same track
   check_floorplan: FAIL (18 misses)

The first fix moved the M5 straps to offset 0.636 um, the one phase on the
M5 tracks that keeps every strap 0.2 um or more from a pin edge in both
orientations and keeps 131 straps (segment-route-10). The top rebuilt on it
(cluster-route-18) and its drc found no M4.S.2 marker (cluster-drc-1), and
the partition passed its whole run (segment-signoff-5). But the new phase
put one strap of two macro channels into the macros' halos and took one
strap crossing off the macros, and the partition's drop rose from 0.28% and
0.27% to 0.31% and 0.35%.

The grid therefore keeps offset 0.300, and the power-grid stage removes
every VIA45 of the macro grid whose centre lies within 0.2 um of a macro's
pin edge (segment-route-11):

.. code-block:: text

   removed 110 macro grid vias within 0.2 um of a pin edge
   smallest via to pin spacing on a track: 0.144 um, VSS via VIA45_1_2_58_58 at (16.500, 113.616), pin addr_in[1] of u_bank_array.gen_bank[0].u_bank.u_macro
   check_floorplan: PASS (0 misses)

The straps are unchanged, and the placement is the same as release 1.0's,
cell for cell. Each rail of banks 6 and 7 keeps the vias of its other
straps (five or six a net).

.. table:: Partition grid before and after

   ======================= ================= ================= =================
   Figure                  Release 1.0       Offset 0.636      Vias removed
                           (segment-route-9) (segment-route-10 (segment-route-11
                                             and -signoff-5)   and -signoff-6)
   ======================= ================= ================= =================
   Vias within 40 nm of a  18                0                 0
   pin on its track
   Closest via to a pin    0.036 um          0.186 um          0.144 um
   M4-M5 vias of the       5,500             5,445             5,390
   macro grid
   Floorplan estimate      0.31% / 0.24%     0.37% / 0.24%     0.31% / 0.24%
   (VDD / VSS)
   Sign-off drop           0.28% / 0.27%     0.31% / 0.35%     0.28% / 0.27%
   (VDD / VSS)
   Setup / hold (sign-off) +40.4 / +12.7 ps  +38.6 / +13.5 ps  +40.4 / +12.7 ps
   ======================= ================= ================= =================

With no marker left under it, the pending row for M4.S.2 is removed, and
``make nested-markers``, which stood in for it and exits 2 on an input with
no marker, is removed from ``make signoff`` together with its script.

2 Drop at the via stacks
========================

Sign-off's drop run of the top takes each partition as one load on its
pins, and the design review's distributed model read about 1.30% on VSS at
the stacks. ``make stack-drop`` (``scripts/stack_drop.py``) now solves the
top's supply wiring from its final DEF, with each partition's current
entering at its stacks in the shares of the partition's own sign-off drop
run, whose sources are the stack points, and with the spine's cells and
macros at their places and powers as sign-off takes them. On the release
1.0 layouts (the clean checkout's runs) it read:

.. code-block:: text

   VSS: 3168 stacks in 4 partitions, 171.23 mA drawn (spine cells and macros 15.83 mA), 41564 nodes
     u_seg1 worst stack 11.716 mV at (360.080, 283.419)
     stack drop            11.716 mV  1.674%   x1.25 2.092%  (limit 2.0%)
     partition's own drop   1.870 mV  0.267%   x1.25 0.334%
     sum                   13.586 mV  1.941%   x1.25 2.426%  (limit 3.0%)

The worst stacks stand in the die's corners, beyond the last row and
column of bumps, and almost all of the drop lies in the M8 and M9 mesh
between the bumps and the stacks; a stack's own V6 and V7 cuts take about
0.05 mV. At full load the top's share of 2.0% held, but at 1.25 times the
power the stacks alone read 2.09%. With the model's M9 conductance scaled
by 1.5 the VSS stacks read 1.34% (1.67% at 1.25x), and with 2.0 1.14%.
M9's wide-metal spacing is 1.0 um, which allows 3.0 um straps at the 4.0 um
spacing of the two nets, and the grid now has 2.4 um M9 straps
(cluster-route-19). On its whole run (cluster-signoff-5) the check reads:

.. code-block:: text

   VSS: 3168 stacks in 4 partitions, 171.23 mA drawn (spine cells and macros 15.83 mA), 41458 nodes
     stack drop             9.407 mV  1.344%   x1.25 1.680%  (limit 2.0%)
     partition's own drop   1.870 mV  0.267%   x1.25 0.334%
     sum                   11.277 mV  1.611%   x1.25 2.014%  (limit 3.0%)
   stack drop: PASS

.. table:: Drop before and after the wider M9

   ============================== ================== ==================
   Figure                         M9 1.6 um          M9 2.4 um
                                  (release 1.0)      (cluster-route-19)
   ============================== ================== ==================
   Floorplan estimate, VDD / VSS  1.12% / 1.78%      0.99% / 1.38%
   Sign-off ir, VDD / VSS         0.72% / 0.96%      0.61% / 0.86%
   Stacks, VDD / VSS              1.06% / 1.67%      0.83% / 1.34%
   Stacks at 1.25x, VSS           2.09%              1.68%
   Sum with partition at 1.25x,   2.43%              2.01%
   VSS
   ============================== ================== ==================

``make test-stack-drop`` runs the check with the partitions' current at 2.5
times and requires it to fail on the 3% bound:

.. code-block:: text

   FAIL VDD: stack drop 2.586% at 1.25x power is above the top's 2.0%
   FAIL VDD: stack and partition drop 3.461% at 1.25x power is above 3.0%
   FAIL VSS: stack drop 4.177% at 1.25x power is above the top's 2.0%
   FAIL VSS: stack and partition drop 5.012% at 1.25x power is above 3.0%
   stack drop: FAIL

The check reads sign-off's drop runs: the top's script for the powers, the
bump points and the sheet and cut resistances, and the partition's branch
currents for the shares of its stack points, whose sum it holds to the
partition's total current within 2%. It joins the M1 rails to the M2 rails
along their length (the V1 arrays run the full rail) and splits each spine
cell's current between the two rail nodes it lies between, so the drop
inside the spine's rows is not resolved; the stacks' drop does not depend on
it.

3 Top clock tree
================

The top's routed skew is set among its own registers (section 8 of the
physical design document gives the registers and the reasons). Two tree
runs on the same placement, one with ``-max_skew 15`` (cluster-skew-2) and
one with ``-balance_levels`` (cluster-skew-1), built the same tree as the
stock settings, with 22.3 ps on the builder's own estimate and 28.8 ps
routed:

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 22.3 ps, and routing may add 23.2 ps. That passes -max_skew.
   ss      421.3    433.8    450.1     28.8       14.6  u_query_buffer.query_data[122]$_DFFE_PP_ at 448.4

The tree is kept as built.

4 Interface readings
====================

The interface document now gives the clk edge at which rst_n clears the
MBIST done flag (edge 1 after the assertion), what rst_n alone and presetn
alone leave in each APB register, the MBIST number of every macro, and the
registers in a one-partition load. Each reading has a testbench check
(verification plan, section 1.2), each seen to fail on a mutated copy of
the RTL or of the expected value. All nine bench runs pass in Verilator and
in the four-state simulator. ``make mutant-last-group`` runs sustained in
four states on the RTL and on a copy whose weights' last-group flag is never
loaded, and requires the first to pass and the second to fail:

.. code-block:: text

   RTL run: BENCH PASS (exit 0, 1 s)
   mutant run: BENCH FAIL result 0 (expect line 0) dimension 0: got 0xxxxx expected 0x4080 (0 s)
   PASS mutant last-group flag never loaded: +test=sustained +period_ns=0.8889 passes on the RTL and fails on the mutant

5 Whole runs and release
========================

Both levels were rebuilt on the final partition grid and the wider M9
(segment-route-11, cluster-route-19) and ran their whole sign-off with
``--record`` in the working tree: segment-signoff-6 and cluster-signoff-5
both ended SIGNOFF PASS (28 and 29 checks), the top's drc with no marker.

Commit 016b154 was then cloned into an empty folder, with an empty build
folder, and built and signed off with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=7``, followed by ``make handoff`` and ``make mbist-final``. The
flow rebuilt both levels from synthesis to the same layouts, and the whole
runs wrote a runs/signoff.csv equal to the committed one.

.. code-block:: text

   SIGNOFF PASS attn_segment: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3096 s
   SIGNOFF PASS attn_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check_floorplan: PASS (0 misses)
   stack drop: PASS
   flat func: 4 partitions from their routed netlist and parasitics
   ss   setup WNS     34.3 ps  TNS        0.0 ps   hold WNS     35.0 ps  TNS        0.0 ps
   ff   setup WNS    212.8 ps  TNS        0.0 ps   hold WNS     10.2 ps  TNS        0.0 ps
   PASS standard-cell power attn_cluster: idle/full 6.0% (bar 15%), one/full 31.5% (bar 40%), build 413 s, simulation 879 s of CPU
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

The clone's folder has no locked limits beside it, so the lock check had
nothing to compare in those two runs; ``--only lock`` passes at both levels
in the working tree, whose signoff/ files equal the release's. The whole
``make signoff`` took 6,602 s.

.. table:: Release 1.0 and release 1.1, clean-checkout runs

   ========================== ============================= =============================
   Figure                     Release 1.0 (09f447b)         Release 1.1 (016b154)
   ========================== ============================= =============================
   Partition verdict          SIGNOFF PASS                  SIGNOFF PASS
   Top verdict                SIGNOFF OPEN (M4.S.2 'tool:'  SIGNOFF PASS
                              row, 16 markers)
   Setup, partition / top     +40.4 / +51.0 ps              +40.4 / +51.1 ps
   Hold, partition / top      +12.7 / +11.9 ps              +12.7 / +11.9 ps
   Flat setup / hold          +34.3 / +10.2 ps              +34.3 / +10.2 ps
   Drop, sign-off, VDD / VSS  0.72% / 0.96% (top)           0.61% / 0.86% (top)
   Drop at the stacks, VSS    1.67% (2.09% at 1.25x)        1.34% (1.68% at 1.25x)
   Top clock skew (sign-off)  27.5 ps                       27.6 ps
   Placed cells, top          29,672                        29,668
   Power, top at TT           119.9 mW                      119.9 mW
   Mutants, partition / top   27/30, 18/20 / 30/30, 20/20   27/30, 18/20 / 30/30, 20/20
   ========================== ============================= =============================
