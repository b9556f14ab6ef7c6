=========================================
Release 1.3: power and area recovery
=========================================

Release 1.3 rebuilds both levels from synthesis with release 1.2's function
and recovers the cells that the flow added without need (physical design
document, section 14). ECO 1 is folded into the RTL, the bench is locked as
release 1.2's, the project's own measurements run on the team's tools, and
both levels carry spare cells.

1 RTL and bench
===============

The RTL takes exactly the change of release 1.2's RTL patch (ID revision 1,
fail flags kept through presetn; interface document, section 8.4), and the
bench under ``tb/`` is release 1.2's patched bench, which sign-off's lock
check now compares. The model keeps the ID reading of revision 0, which the
bench adds the revision to. Release 1.2 is rebuilt from its own commit,
85f573e.

2 Measurements on the team's tools
==================================

``make measure`` now builds the RTL and gate-level benches with the team's
simulator (its verilate command, with Verilator's options) and reports power
with the layout tool, and reads the flow's final netlists where they exist.
No step failed on the team's tools, so no open tool stands in
(``tools/logs/measure_tools.txt``). Release 1.2's layouts measured both ways:

.. table:: Release 1.2's power both ways (TT, mW)

   ============ ====== ========== ============= ====== ============== ======
   Window       Route  Sequential Combinational Clock  Standard cells Ratio
   ============ ====== ========== ============= ====== ============== ======
   Full load    open   22.190     18.812        19.962 60.957
   Full load    team   22.309     18.911        19.962 61.182
   Idle         open   1.646      0.252         1.782  3.679          6.0%
   Idle         team   1.646      0.252         1.782  3.680          6.0%
   One          open   7.074      5.137         7.015  19.226         31.5%
   One          team   7.108      5.166         7.015  19.289         31.5%
   ============ ====== ========== ============= ====== ============== ======

The difference is the macros' read data: the open timer left the activity
of ``rd_out`` and of the cells that it drives at zero, and the layout tool
reads it from the activity file. The team route's 61.182 mW is the
baseline, and the goal is 58.12 mW (95%). With that bound the measurement
fails on release 1.2's layouts, as it must:

.. code-block:: text

   FAIL standard-cell power attn_cluster: full load 61.182 mW, above its bound of 57.900 mW, ...
   PASS standard-cell power attn_cluster: full load 61.182 mW (bound 70.000 mW), ...

(The first line is from the bound's first value, 57.9 mW, set before the
baseline was measured; 58.12 mW fails the same figure.)

3 Plan, goals and review
========================

The goals were committed (bfdb649) before the first layout run of this
release: the sign-off goals of both levels, and ``make cell-growth``, which
fails on release 1.2's layouts:

.. code-block:: text

   goal added: 33,953 against at most 22,600: FAIL
   goal hold buffers: 15,704 against at most 7,500: FAIL
   goal design repair (slew, capacitance, length)@attn_cluster: 5,383 against at most 1,500: FAIL

The spare share bound fails on a copy of the final layout with a bound of
0.1% (``make test-check-spares``). The causes were read from release 1.2's
repair logs (physical design document, sections 14.1 and 14.2): hold repair
inserted 1,127 buffers in the partition's routed repair where 3 ends were
under the margin, and the top's global-route repair inserted 5,060 buffers
into 4,557 nets after finding 5,358 nets into or over blocks that needed
sharper edges (RSZ-9972). The plan was reviewed once by a reviewer with only
the specification and the plan; the findings and their runs are in the
design review results, section 5.

4 Recovery runs
===============

Each run below is a whole build of the level from its floorplan on the
synthesized netlist of the folded RTL, and each decided the next.

.. table:: Recovery runs

   ================== =================================================== ==========================================
   Run                Change                                              Result
   ================== =================================================== ==========================================
   segment-route-12   hold margin 5 ps, noise cures off, power recovery,  1,881 hold buffers; global route padded
                      registers drawn along their clock                   951 ends that met the margin (RSZ-9495)
   segment-route-13   padding only of ends under the margin               650 hold buffers, 3,136 cells added;
                                                                          routed 52.8%, below the band
   cluster-route-20   top on segment-route-13                             all cell goals met (17,094 added, 3,563
                                                                          hold, 291 design repair)
   segment-route-14   outline 174.528 x 116.370 um                        53.7% routed, setup +32.4 ps, hold +5.1 ps
   cluster-route-21   top on it, hold margin 5 ps                         die 357.696 x 284.754 um; flat hold
                                                                          -2.0 ps at the fill port registers
   cluster-route-22   top hold margin 10 ps                               flat hold -0.9 ps
   cluster-route-23   top hold margin 15 ps                               flat hold met: 5.1 ps inside the
                                                                          partitions, 9.7 ps at the top
   ================== =================================================== ==========================================

The floorplan check failed once on segment-route-14's layout: it took two
macros that touch at x = 130.896 um as overlapping, from the float sum of
their DEF coordinates. It now takes boxes within 1 nm as touching.

5 Power attempts
================

Per instance on power-1 (segment-route-14 with cluster-route-21, open
route), the removed hold buffers carried 0.016 mW in all: they sit on
quiet paths. The power is in the flops (22.5 mW), the logic (18.6 mW), the
clock-tree buffers (13.7 mW, mostly BUFx12) and the clock gates (6.5 mW).
Each attempt below acts at one of these and was measured on all three
windows of the sign-off bench.

.. table:: Power attempts (full load, standard cells, TT)

   ======== ================================================== ===== ======== ========
   Run      Layouts and change                                 Route Power mW Clock mW
   ======== ================================================== ===== ======== ========
   power-1  segment-route-14, cluster-route-21                 open  61.057   20.197
   power-2  segment-route-14, cluster-route-23                 team  61.276   20.195
   power-3  segment-route-15, cluster-route-24: trees of BUFx4 team  61.164   19.716
            and BUFx8 below the root
   power-4  segment-route-16, cluster-route-25: BUFx2 and      open  75.441   33.929
            BUFx4 (477 tree cells a partition)
   power-5  segment-route-17, cluster-route-26: the            team  62.142   20.635
            partition's port activity prices placement and
            repair
   power-6  segment-route-18, cluster-route-27: as power-3,    team  60.919   19.925
            registers not drawn along their clock
   power-7  segment-route-19, cluster-route-28: as power-6     team  62.006   21.114
            with the spare cells (242 tree cells a partition,
            194 leaves)
   power-8  segment-route-20, cluster-route-29: as power-7,    team  60.943   19.768
            leaves aimed at 45 ps of slew (164 tree cells, 130
            leaves)
   ======== ================================================== ===== ======== ========

Only the spare cells changed between power-6 and power-7, and the
partition's tree took a third more leaves on the changed placement, so the
trees' power varies by about 1 mW from one placement to the next. The flow
takes power-8's settings. The goal of 58.12 mW is missed by about 2.8 mW
after these attempts, and stands in signoff/pending with its figure.

6 Release run
=============

Release 1.3 is commit dd05f55. In a clean checkout of it, beside the locked
limits and bench, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``, ``make handoff`` and ``make
mbist-final`` ran once (5,378 s in all). The layouts are segment-route-21
and cluster-route-30, equal in every figure to segment-route-20 and
cluster-route-29 of the working tree.

.. code-block:: text

   SIGNOFF PASS attn_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   stack drop VSS 10.833 mV 1.548%  x1.25 1.935%  (limit 2.0%); sum x1.25 2.247% (limit 3.0%): PASS
   flat func ss setup WNS 28.2 ps; ff hold WNS 5.2 ps (inside partitions 5.2 ps, at the top 15.3 ps)
   goal added: 17,695 against at most 22,600: pass
   goal hold buffers: 5,043 against at most 7,500: pass
   goal design repair (slew, capacitance, length)@attn_cluster: 248 against at most 1,500: pass
   check_spares: PASS (both levels), and FAIL on each faulty copy
   FAIL standard-cell power attn_cluster: full load 60.943 mW, above its bound of 58.120 mW, idle/full 6.4% (bar 15%), one/full 32.1% (bar 40%)
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

``make signoff`` exits 1 on the power goal alone, which stands in
signoff/pending. Flat timing, both levels' sign-off, the grid, macro via
and spare checks, the stack drop and the other measurements pass. ``make
handoff`` read the views back at setup +28.2 ps and hold +5.2 ps for the
partition and +44.4 ps and +15.0 ps for the top. CI (``.ci/run`` from a
clean checkout with an empty HOME) passed in 1,113 s at 0a45b41 and in
1,115 s at dd05f55.

Not run: any crosstalk or glitch analysis, a metal-only ECO on the spare
cells, and dynamic drop.
