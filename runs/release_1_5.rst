============================================================
Release 1.5: fill deadlock, ERROR around rst_n, MBIST answer
============================================================

Release 1.5 mends three faults of release 1.4 in the top's RTL and gives
the flat timing check a verdict. The partition's RTL, every constraint, the
floorplans and the flow settings are those of release 1.4, so both levels
were laid out once more from synthesis rather than by a functional ECO on
databases that the replaced machine no longer held. The testbench files are
no longer locked, and the new checks went into them (verification plan,
section 1.4).

1 Faults and mends
==================

.. table:: Faults of release 1.4 and their mends

   ========================== ======================================== ======================================= ============
   Fault                      Cause                                    Mend                                    Run that
                                                                                                               failed
   ========================== ======================================== ======================================= ============
   A first fill beat that met The fill port recorded commit_waiting in The slot's flag has a reset and falls   commit_fills
   a pending commit waits for each queue slot at the push and never    when commit_waiting falls, so the beat
   every later commit, and    cleared it, and the loader holds a first waits for the commit pending when it
   the streams and APB stop   beat while that flag and the live        arrived and the walks before it
                              commit_waiting are both high
   ERROR events delayed after The core cleared the toggles in reset,   Each event kind raises a four-phase     resets
   a core reset and lost      raised a blocking flag around that and   request that only the power-up overlap
   before it                  held it 64 cycles after the release; the of both resets clears, and the APB side
                              APB side ignored toggles while it saw    sets its bit on the request's rise and
                              the flag                                 returns it as the acknowledge
   MBIST refusal changed      In reset the refusal was set in every    The reset sets the refusal only while   mbist (RTL
   under its acknowledge      cycle while the acknowledge stayed high, the acknowledge is low                  assertion)
                              and the APB side samples it raw
   Flat timing has no verdict make flat-timing failed only on the      scripts/flat_verdict.py fails on any    test-flat-
                              timer's exit code                        negative WNS and on an unread summary   verdict
   ========================== ======================================== ======================================= ============

Each mend is its own commit, after the commit that added its checks to the
testbench. The runs at each commit are in the verification plan, section
1.4: each of commit_fills, resets and mbist fails on the release 1.4 RTL and
passes from the commit of its own mend on. The flat verdict's test runs it
on a good pair of summaries and twelve bad copies, each of which must fail.

With the new checks the bench's ten runs take about 4 s together in the
sign-off's simulator. On the mended RTL the top's coverage check passes and
its mutant run caught 30 of 30 and 20 of 20 (``--only
lock,design,bench,coverage,mutants`` before the release run).

2 Layout
========

A placement to routing of both levels from synthesis of the mended RTL, in
a build folder of its own (segment-route-25 and cluster-route-34), gave
flat setup +39.6 ps (SS) and hold +6.0 ps (FF), 20,306 cells added at all
levels, 4,906 hold buffers and 293 design-repair cells at the top, all
inside the goals. The partition's DEF equals that of release 1.4 rebuilt
from ae909cf in another build folder, byte for byte. The top lost 132 cells
in synthesis (16,303 against 16,435 in the cell-growth count), mostly the
three 7-bit spacing counters and the 7-bit window counter of the old event
crossing. The release run's layouts equal these (section 4).

A first whole run of ``make signoff`` in the working tree, with the
testbench of release 1.4, was stopped during the partition's sign-off once
the new checks were ready; it decided nothing.

3 Power and clock gating
========================

Full-load standard-cell power rose from 50.696 to 51.038 mW and idle from
2.721 to 3.117 mW (power-16 against power-15, which a measurement of the
rebuilt release 1.4 repeated exactly). Synthesis gave release 1.5's top 50
clock gates for 3,037 bits and left 268 bits without a gate because their
enable was late or untimed, where release 1.4's had 54 gates for 3,317 bits,
257 of them keeping a multiplexer, and none left for a late enable (the
excerpts are in tools/logs/cluster_synthesis.txt).

The query port's 256 data bits are among the 268. Their RTL is unchanged,
and their enable comes from query_valid through the port's ready, which
synthesis now judged too late to gate. ``make power-groups`` on both
releases' final layouts gives that group 0.531 mW in every window against
0.030 mW. Flops behind clock gates fell from 96.78% to 96.04% (bar 95%).
Every goal is met, and no synthesis setting was changed, since the release
was to mend the three faults and nothing else.

4 Release run
=============

Release 1.5 is commit e7cf8a2. In a clean checkout of it, beside the locked
limits, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=7`` (6,233 s), ``make handoff`` and ``make mbist-final`` (58 s
together) ran once. The layouts are segment-route-26 and cluster-route-35,
whose DEFs equal those of segment-route-25 and cluster-route-34.

.. code-block:: text

   SIGNOFF PASS attn_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   attn_cluster mutants all | 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   attn_cluster mutants control | 100 % (at least 70), 20 of 20 caught (4 others proved equivalent)
   attn_cluster slack setup/func/SS | 0.031038 ns (at least 0), fill_valid to u_fill_port.beat_data[183]$_DFFE_PP_/D
   attn_cluster slack hold/func/FF | 0.012793 ns (at least 0), u_commit.walk_dilation[2]$_DFFE_PP_/QN to u_query_port.beat_data[57]$_DFFE_PP_/SI
   VSS: stack drop 8.851 mV 1.264% x1.25 1.581% (limit 2.0%); sum x1.25 1.766% (limit 3.0%); stack drop: PASS
   PASS flat timing: setup and hold met at SS and FF in func, shift
   goal added: 20,306 against at most 22,600: pass
   PASS standard-cell power attn_cluster: full load 51.038 mW (bound 58.120 mW), idle/full 6.1% (bar 15%), one/full 31.3% (bar 40%)
   PASS clock-gated flops attn_cluster: 96.04% of 34256 flops gated (bar 95%)
   PASS MBIST final attn_cluster: 36 macros clean, and the fault in macro 21 reported over APB

The partition's sign-off figures equal segment-signoff-11's. The flat
summaries read setup +39.6 ps (SS) and hold +6.0 ps (FF) in func, +8.8 ps
at the top, and shift setup +1580.4 ps; the verdict passed, after its test
failed each of its twelve bad summaries. ``make handoff`` read the views
back at setup +39.9 ps and hold +6.0 ps for the partition and +26.0 ps and
+8.8 ps for the top. MBIST on the final netlists finished its clean run
after 2,688 core cycles, and ID reads 0xA7C1_0142. The top's coverage is
99.11% of lines and 98.15% of branches.

CI (``.ci/run`` from a clean checkout with an empty HOME) passed in 996 s
at 75b1569, the commit with this record's figures.

Not run: any crosstalk or glitch analysis, a metal-only ECO on the spare
cells, dynamic drop, a report of enable slack by clock gate, and any clock
ratio other than 1.125 GHz and 100 MHz in the testbench.
