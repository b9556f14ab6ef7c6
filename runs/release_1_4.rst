==========================================
Release 1.4: full-load power at its causes
==========================================

Release 1.4 takes the full-load power goal that release 1.3 missed (60.943
mW against 58.12 mW) to its causes in the synthesis settings and the RTL
(physical design document, section 15). The bench under ``tb/`` is release
1.2's and stays locked, and no clock, uncertainty, derate, port budget or
exception changes.

1 Breakdown of release 1.3
==========================

Release 1.3's layouts were rebuilt from the sources of its commit (dd05f55;
the rebuild ran at 58ff0ac, which changes only documents and the power
table's text) and measured again with equal figures, which is power-9:

.. code-block:: text

   full    4575..17928    22.528    18.648    19.768     5.564    60.943     100.0%
   FAIL standard-cell power attn_cluster: full load 60.943 mW, above its bound of 58.120 mW, idle/full 6.4% (bar 15%), one/full 32.1% (bar 40%)

The goal fails on release 1.3's layouts, as it must. ``make power-groups``
then split each window's power by register group and clock gate, and the
groups add up to the measurement in each window (55.908 mW in the
partitions and 5.035 mW at the top at full load). The tables and the causes
read from them are in the physical design document, sections 15.1 and 15.2.

2 Goals
=======

The die goal was tightened to release 1.3's 101,855.4 um2 (33cedc3) before
the first layout run of this release was committed. Two placements to
global route (the synthesis change alone, and with the RTL change) had run
before that commit on a machine that was then replaced, and their results
were lost; they were run again after it as power-11 and power-12. The other
goals stood as set for release 1.3. Each own check that judges one fails on
its bad inputs in ``make test-measure`` and ``make test-check-spares``, and
the power goal fails on release 1.3's layouts (section 1).

3 Judging at global route
=========================

Each change was judged on the partition at global route, with release 1.3's
final top, netlists and parasitics, against release 1.3's own partition at
the same stage (power-10). The partition's parasitics there are the layout
tool's estimate from the routing guides.

.. table:: Power at global route (full load, standard cells, TT)

   ======== ======================================= ======== ============= ============ ===== ====
   Run      Partition                               Power mW Partition mW  Tree buffers Setup Hold
                                                                                        (SS)  (FF)
   ======== ======================================= ======== ============= ============ ===== ====
   power-10 release 1.3                             61.340   56.299        164          22.6  5.3
   power-11 clock gates up to 1,024 bits            54.066   49.023        645          19.3  5.3
   power-12 as power-11 with the read register's    51.986   46.965        613          19.9  5.4
            enable
   ======== ======================================= ======== ============= ============ ===== ====

The groups that changed most from power-10 to power-11 are those with low
duty and many gates: ``u_result.result_mantissa`` (220 gates to 2, 2.274
to 0.201 mW), the accumulator (224 gates to 8, 10.558 to 9.059 mW), the
query buffer's two sets (0.746 and 0.748 to 0.080 and 0.143 mW) and
``tile_data_q`` (0.393 to 0.058 mW). From power-11 to power-12 the read
register ``u_result.result_data`` went from duty 1.000 to 0.017 and from
1.898 to 0.148 mW. The gates' power fell from 6.41 to 0.98 mW and the
tree's from 10.65 to 9.50 mW, though the tree grew from 164 to 645
buffers, because the subtrees behind gates of low duty stop.

4 Routed runs
=============

.. table:: Routed runs of release 1.4

   ================================ ============================================ ===============================================
   Runs                             Change                                       Result
   ================================ ============================================ ===============================================
   segment-route-22,                both changes, release 1.3's outline          49.859 mW (power-13), idle 5.2%, one 30.6%;
   cluster-route-31                                                              partition routed at 52.9%, below its band
   segment-route-23,                outline 172.800 x 115.290 um from            50.696 mW (power-14), idle 5.4%, one 30.9%;
   cluster-route-32                 segment-route-22's routed area               54.0%; flat setup +29.6 ps, hold +6.0 ps
   ================================ ============================================ ===============================================

With the same flops and 983 fewer gates the partition routed at 52.9% of
release 1.3's core (10,675.8 um2 of cells, taps and macros in 20,168.5
um2), outside the band of 53% to 55%. ``scripts/outline.py --routed`` gave
172.800 x 115.290 um (1.4988:1, 427 rows) at 53.97%, and the next run routed
at 54.0%. The partition's supply points (17 columns, from 18) and the top's
bumps were copied again from the power-grid stages' lists. Full-load power
moved by 0.8 mW between the two outlines, in the tree (10.62 to 11.25 mW of
clock), which varies from one placement to the next as in release 1.3.

The top was synthesized with the same setting: 54 gates for 3,317 bits
(468 before), and its 256 query-port data bits now sit behind a gate too.
Its power at full load fell from 5.035 to 3.247 mW, and in idle from 3.393
to 2.210 mW. Flops behind clock gates rose from 96.03% to 96.78%.

5 Proof of the read register
============================

The read register holds unless its block or the result register changed,
and ``make prove`` proves that it equals a load in every cycle from the
first cycle after reset (SymbiYosys, engine abc pdr, a few seconds). Each
term of its enable left out, and the block compare with its top bit stuck
at 0, give a counterexample:

.. code-block:: text

   PASS proof result_read_proof: the engine answered PASS
   PASS proof result_read_proof (mutant): the engine answered FAIL
   PASS proof result_read_proof (mutant): the engine answered FAIL
   PASS proof result_read_proof (mutant): the engine answered FAIL

The last of these is a mutant that sign-off's mutant run left alive
(survivor 4, segment-mutants-2): the merge reads the blocks in order, so the
bench never jumps from block 0 to block 4. The bench is locked and was not
changed, and the mutant check passes its bar.

6 Release run
=============

Release 1.4 is commit ae909cf. In a clean checkout of it, beside the locked
limits and bench, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``, ``make handoff`` and ``make
mbist-final`` ran once (5,070 s in all, 5,010 s of it ``make signoff``).
The layouts are segment-route-24 and cluster-route-33, whose DEFs are
equal to those of segment-route-23 and cluster-route-32.

.. code-block:: text

   SIGNOFF PASS attn_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   VSS: stack drop 8.844 mV 1.263% x1.25 1.579% (limit 2.0%); sum x1.25 1.765% (limit 3.0%); stack drop: PASS
   flat func ss setup WNS 29.6 ps; ff hold WNS 6.0 ps (inside partitions 6.0 ps, at the top 10.3 ps)
   goal added: 20,068 against at most 22,600: pass
   goal hold buffers: 4,916 against at most 7,500: pass
   goal design repair (slew, capacitance, length)@attn_cluster: 21 against at most 1,500: pass
   check_spares: PASS (both levels), and FAIL on each faulty copy
   PASS standard-cell power attn_cluster: full load 50.696 mW (bound 58.120 mW), idle/full 5.4% (bar 15%), one/full 30.9% (bar 40%)
   PASS clock-gated flops attn_cluster: 96.78% of 34282 flops gated (bar 95%)
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

Flat timing, both levels' sign-off, the grid, macro via and spare checks,
the stack drop and every own measurement pass. ``make handoff`` read the
views back at setup +39.9 ps and hold +6.0 ps for the partition and +29.6
ps and +10.3 ps for the top. MBIST on the final netlists finished its clean
run after 2,688 core cycles, and ID reads 0xA7C1_0142. Sign-off's mutant
runs caught 26 of 30 and 18 of 20 in the partition (release 1.3: 27 and
18) and all at the top. CI (``.ci/run`` from a clean checkout with an empty
HOME) passed in 1,096 s at 3b1fe9d and in 1,231 s at eb64980, over the
20 minutes aimed at, because the top's mutant step (mutating, building its
simulator and running 114 mutants) ran on six cores. With nine cores for the
top's bench run and five for the partition's it passed in 765 s at 5270e51;
a split of nine for the partition and five for the top took 1,276 s.

Not run: any crosstalk or glitch analysis, a metal-only ECO on the spare
cells, dynamic drop, and a report of enable slack by clock gate.
