==================================
jewelry-attn design review results
==================================

1 Review of the plan
====================

The plan was reviewed before design work by readers who had only the
requirements and the plan, in three readings: ordinary operation, limits and
mode changes, and budgets. A second reading of the plan added the cases of
section 2. Each row gives the failing case, its severity, the fix in the
specification, and the test or run that covers it. The status column says
whether that test has run on the design and passed. Rows still open are
listed with their figures in the README.

1.1 Ordinary operation
----------------------

The findings on ordinary operation are listed below.

.. table:: Ordinary operation

   ==== ===== ========================================= ========================================= ============================================ ==========
   ID   Sev.  Failing case                              Fix                                       Test or run                                  Status
   ==== ===== ========================================= ========================================= ============================================ ==========
   O1   high  The value walk trails the scores, so M    Each group's weights, dM and first flag   Model test of rising maxima and M jumps;     passed
              and the weights move on before the value  travel with the value addresses. A block  +test=patterns and +test=sustained compare
              path uses them, and a group's share is    is shifted by its own group's dM when it  all 64 dimensions; assertion on the group
              scaled by a later group's M.              is written (spec 4.4, 5).                 state of each block write
   O2   med   One exponent for 64 accumulators loses    Eight blocks with exponents taken from    Model error-bound test on random and         passed
              small values. A 16-bit score cannot hold  the tile, a 24-bit mantissa, and a score  small-magnitude vectors
              a raw dot product.                        scale register with saturation (4.2,
                                                        4.4). The error bound is stated (4.7).
   O3   med   Walks of unequal length overrun one       All active partitions start together,     +test=patterns with unequal limits and       passed
              result register, so the merge pairs       once each has ended its key walk; the     back-to-back queries
              results of different queries.             last group waits for the previous result
                                                        to be taken (5).
   O4   low   The macro's own input register was        G3 is the macro's input register; the     RTL assertion on index-to-lane latency;      passed
              left out, making the gather seven edges.  gather is six cycles (5).                 timing report of the G2-to-macro path
   ==== ===== ========================================= ========================================= ============================================ ==========

1.2 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below.

.. table:: Limits, errors and mode changes

   ==== ===== ========================================= ========================================= ============================================ ==========
   ID   Sev.  Failing case                              Fix                                       Test or run                                  Status
   ==== ===== ========================================= ========================================= ============================================ ==========
   L1   high  Gate enables reset to 0 leave gated       The synchronized reset forces every gate  Four-state netlist run after 16 reset        passed
              units unclocked in reset, and a           enable open for 16 cycles after release;  cycles; +test=resets with valid held high
              registered ready takes a beat in the      ready and valid are qualified by the      across the assertion
              cycle the reset asserts.                  synchronized reset (spec 7, interface 7).
   L2   high  A refused walk gives no output and hangs  A refused walk returns an empty slot with +test=errors: exactly one output per query,   passed
              the merge; dilation 0 never ends; limit   out_error; stride 0, dilation 0, start    ERROR bits, watchdog
              132 wraps; 512 visits overflow.           above 127 and limit above 128 are
                                                        refused at the write; sums cover 512
                                                        visits (interface 6.3, 8.1).
   L3   med   A fill does not order queries: queries    A fill is a barrier for its partition,    +test=backpressure with a head change and    passed
              of the next head run on the old tile.     framed by fill_last (interface 3.3).      overlapping streams
   L4   med   The commit is unsafe against an APB reset Four-phase request and acknowledge with   +test=resets pulsing presetn during a        passed
              and against writes during a commit; a     held data; writes wait while pending; s   pending commit
              stride change mid-fill mixes rotations.   latched at the first beat.
   L5   med   MBIST during traffic collides with walks  MBIST starts only when idle, holds ready  +test=mbist started mid-traffic, then a      passed
              and leaves zeroed tiles marked valid.     low and invalidates every tile.           query after done
   ==== ===== ========================================= ========================================= ============================================ ==========

1.3 Budgets
-----------

The findings on budgets are listed below.

.. table:: Budgets

   ==== ===== ========================================= ========================================= ============================================ ==========
   ID   Sev.  Failing case                              Fix                                       Test or run                                  Status
   ==== ===== ========================================= ========================================= ============================================ ==========
   B1   high  Bumps of one rail 70.7 um apart give 2.3  0.4% inside a partition and 2.0% at the   Floorplan-stage drop estimate at both        passed
              to 3.6% of drop at the top alone.         top; wide M8 and M9 straps; sources at    levels; sign-off ir at both levels and the
                                                        every strap crossing under a pad.         sum of the two drops
   B2   med   Pin channels of 9 um get no taps from     The floorplan script places taps in the   signoff --early on the placed partition;     passed
              stock tap insertion.                      channel rows.                             the CI floorplan check
   B3   med   An outline at 54% has no room for cell    The outline is derived again after the    A flow run through routing before the        passed
              growth and hold buffers.                  first synthesis and frozen at RTL freeze. outline is frozen; the utilization check
   B4   med   The gate-enable flop on the ungated root  The enable flop sits on a balanced        signoff timing on attn_segment (port skew)   passed
              branch is far ahead of the mean arrival.  ungated branch with about 600 ps to the
                                                        gate.
   B5   low   56,000 and 34,000 read as planned sizes.  None: the limits are ceilings, and LANES  Cell counts against 28,000 and 17,000 in     passed
                                                        targets 28,000 cells.                     the README
   B6   med   The macro Liberty charges power on every  The flow and sign-off use a build-time    signoff power on the first routed level      passed
              clock edge, and sign-off adds 1.5 mW on   copy of the macro view without internal
              top.                                      power.
   ==== ===== ========================================= ========================================= ============================================ ==========

2 Second reading
================

The cases below came from a second reading of the plan. None had been run.
Each held for the plan, and each is answered in the specification.

.. table:: Second reading

   ==== ===== ========================================= ========================================= ============================================ ==========
   ID   Sev.  Failing case                              Fix                                       Test or run                                  Status
   ==== ===== ========================================= ========================================= ============================================ ==========
   R1   high  Starting only after the merge has taken   The next walk starts when every key walk  +test=sustained cycles_per_query;            passed
              the result misses the rate, while         has ended; its last group issues only     +test=patterns with one-group walks and
              starting without a bubble lets a short    after the previous result was taken       +test=backpressure with a stalled output
              walk overwrite the single result          (spec 5).
              register.
   R2   high  A commit waiting for queries that wait    A commit applies after every query        Directed test: commit during an open tile    passed
              for an open tile deadlocks.               accepted before it has started; only the  with a waiting query
                                                        first beat of a new tile is held back
                                                        (interface 6.4).
   R3   high  Interleaved tiles of two partitions with  Tiles are contiguous; a beat of another   +test=errors, interleaved partition inside   passed
              a query between them deadlock.            partition inside an open tile is          an open tile
                                                        discarded and both tiles are invalid
                                                        (interface 3.2).
   R4   high  A beat arriving as a branch clock stops   Stream port registers are on the          +test=backpressure and +test=idle with       passed
              is lost.                                  always-on clock, with ready the inverse   beats at random phases against idle
                                                        of full (spec 8).
   R5   med   A keys-only refill leaves a valid tile    A tile is all 512 key and value beats     +test=errors with an early fill_last         passed
              with two layouts.                         with one fill_last; valid is cleared at
                                                        the first beat (interface 3.2).
   R6   high  MBIST can start over a query accepted     The core decides the start after holding  +test=mbist start racing a query             passed
              after APB sampled idle.                   ready low and checking for work; the APB
                                                        write waits for the answer (interface
                                                        6.4).
   ==== ===== ========================================= ========================================= ============================================ ==========

3 Changes since the review
==========================

One change to the plan came from the layout. It was replaced at closure by a
grid that keeps to the plan, which had the review of section 4 before it was
built.

.. table:: Changes since the review

   ==== ===== ========================================= ========================================= ============================================ ==========
   ID   Sev.  Failing case                              Fix                                       Test or run                                  Status
   ==== ===== ========================================= ========================================= ============================================ ==========
   C1   high  Via stacks from the partitions' M6 pins   First M7 strap pairs every 5.12 um over   Grid check (no supply shape on M7 longer     closed
              to the M8 mesh took every M7 track over   the whole die, against the plan's rule    than one landing) fails on the strap-pair
              the partitions, so global routing of the  of no M7 straps; at closure discrete      grid and passes on cluster-route-17;
              top failed; in the spine the same stacks  stacks with an M7 landing of one stack    routed clean (cluster-route-17); top
              broke V6 spacing and M7 width             each (physical design, section 7.1),      sign-off drc and ir (runs/closure.rst).
              (cluster-signoff-1).                      reviewed in section 4.
   ==== ===== ========================================= ========================================= ============================================ ==========

4 Review of the closure grid
============================

The closure outline and the grid without M7 straps (physical design,
sections 2.1, 3.1, 6.1 and 7) were read by a reviewer who had no part in
them, with the specification's floorplan and power sections, the kit's LEF,
tracks and resistances and the sign-off's DRC deck, before the top was built
on them. The reviewer recomputed the areas, bands, track arithmetic and
budgets, ran the deck on a test structure of the stack (only categories
that a stock block also shows), and built a distributed model of the top's
mesh. The findings are listed below.

.. table:: Review of the closure grid

   ==== ===== ========================================= ========================================= ============================================ ==========
   ID   Sev.  Failing case                              Fix                                       Test or run                                  Status
   ==== ===== ========================================= ========================================= ============================================ ==========
   G1   med   The top's sign-off keeps one node per     Each row's M8 covers run across the       Covers bridged in cluster-route-17 (174      passed
              partition, so it does not see the drop    channel, with V8 cuts to the channel's    bridges). make stack-drop feeds each
              at the stacks. A distributed model put    M9 straps, so the middle bump column      partition at its stacks: 1.67% on VSS with
              VSS at 1.65% at u_seg0's last column      feeds both partitions. M9 straps widened  1.6 um M9, 1.34% with 2.4 um (1.68% at
              under the north edge: the middle bump     from 1.6 to 2.4 um for the corners'       1.25x, sum with the partition 2.01% against
              column stands over the channel and the    stacks.                                   3%; cluster-signoff-5, physical design 7.2)
              covers stopped at the partitions' edges.
   G2   med   The redesign gave no top floorplan drop   The estimate runs on the new grid:        cluster-route-15, physical design 7.2        passed
              estimate, which the plan asks for before  1.29% VDD and 1.78% VSS against 2.0%,
              the mesh is fixed.                        50 mW lumped at each partition.
   G3   low   The pin ends beyond the outer columns     ceil(W / P) columns (18), 1.1 um from     segment-route-9; partition sign-off ir       passed
              (6.2 um) are fed from one side, 0.26 mV;  the ends; section 3.1 states the          (runs/closure.rst)
              the densest span carries 19 uA/um, not    density and the end term.
              10.
   G4   low   A 0.544 um landing blocks 11 M7 tracks    Section 7.1 states 11 tracks; the pins    Routed clean (cluster-route-17)              passed
              with the LEF's 0.072 um spacing, so a pin keep 0.40 um from each column.
              five tracks from a column is unroutable.
   G5   low   The top rail, its vias and 14 M5 straps   Rows end one row below the north edge     Special wires 0.517 to 117.203 um            passed
              reach 23 nm past the partition's north    and the macro row stands at the core's    (segment-route-9)
              edge, and so past the die.                top.
   G6   low   Section 2.2 gave the pin channel as       Corrected to 10.624 um.                   Document                                     passed
              11.056 um (the 177.984 um outline).
   ==== ===== ========================================= ========================================= ============================================ ==========

5 Review of the release 1.3 recovery plan
=========================================

The recovery plan (physical design document, section 14, as first written,
with its goals) was read by a reviewer who had no part in it and had only
the specification and the plan. The findings are listed below with the fix
and the run that covers each. Rows marked open are listed in the README.

.. table:: Review of the recovery plan

   ==== ===== ======================================== ============================================ ==================================== =======
   ID   Sev.  Failing case                             Fix                                          Test or run                          Status
   ==== ===== ======================================== ============================================ ==================================== =======
   R1   high  The margin cut and the end of padding    Margin set per level from flat timing, which make flat-timing: inside partitions  passed
              come at once, on one worst end, and hold now reports hold inside the partitions apart 5.1 ps at FF, equal to the partition
              inside a partition may read worse in     from the top's: 5 ps in the partition, 15 ps alone; top 11.7 ps (section 14.2)
              flat timing than alone.                  at the top. Padding of ends that meet the
                                                       margin stays off.
   R2   high  With noise cures off, nets into and over None in the flow. No analysis of crosstalk   Sign-off electrical passes at both   open
              the partitions (scan enable, clock-gate  or glitches runs on this machine, and no     levels; no crosstalk or noise
              enables, resets) get no repair against   limit of the specification asks for one;     analysis
              coupling.                                slew, load and fan-out limits are still
                                                       repaired.
   R3   high  The die shrinks with the outline, and    The die is given anew (357.696 x 284.754 um) Sign-off ir and make stack-drop on   passed
              the bumps and supply points are copied   in the integration notes. The lists are      the new grid; integration notes,
              from the flow's own lists.               derived by the power-grid stages from the    section 14
                                                       fixed 50 um bump pitch and 10.24 um stack
                                                       pitch, as in release 1.2.
   R4   high  The grid and the drop are not checked    The partition grid is built anew for the     make signoff (grid, ir, stack-drop,  passed
              again after the outline change.          outline; sign-off's grid and ir checks and   check-grid, check-macro-vias)
                                                       the stack drop check run on it.
   R5   high  The new outline and the clock-power      The top is built on the views of the same    Flat timing of both modes; power-6   passed
              setting change the partition's           build. The clock-power setting was measured  against power-3 (0.25 mW less
              insertion, and the top could balance     with and without (power-3 against power-6)   without it)
              against stale figures; the setting       and dropped.
              itself is untested.
   R6   med   Hold ends on scan inputs are not         The shift mode is timed by sign-off and flat Sign-off slack in shift mode, flat   passed
              explained, and scan mode is not timed.   timing, and every chain is shifted by the    timing in shift mode, measure-scan
                                                       own scan check.
   R7   med   The spare flop has its clock tied off,   Not changed. A flop ECO reconnects its clock No metal-only ECO on a spare has     open
              no reset and no scan, and none is placed to a nearby leaf of the wanted clock; the    been run
              for pclk.                                integration notes say so. A clocked spare
                                                       would need the tree to carry it.
   R8   med   The mix lacks XOR, MUX2 and a stronger   Not changed. An XOR takes an AO22 and two    make check-spares on both final      open
              buffer, and the reach is a distance, not inverters of one cluster. The reach (30.2    layouts
              a delay.                                 and 34.6 um) is stated with the cluster
                                                       points.
   R9   med   Power recovery can leave a wall of near- Recovery keeps the 10 ps setup margin; setup Sign-off slack and flat timing at SS passed
              critical paths.                          is repaired again on the routed database.
   R10  med   The power goals' activity is not stated, The activity is the sign-off bench's three   make measure on release 1.2's        passed
              and the idle and one-partition bounds    windows on the final netlists at TT, as in   layouts and on the final ones
              are ratios.                              release 1.2 (section 11). The ratio bars are
                                                       the specification's and stay.
   R11  med   The class table does not seem to         The table's removed row reconciles it        make cell-growth on release 1.2      passed
              reconcile, and not every goal could fail (26,975 - 720 + 6,020 = 32,275). The own     (FAIL), power bound on release 1.2
              on release 1.2.                          checks (cell growth, power bound) fail on    (FAIL), test-check-spares
                                                       release 1.2's layouts; the spare bound fails
                                                       on a faulty copy. Sign-off's goals are its
                                                       own checks.
   R12  med   The outline's utilization figure and its Utilization is of the core (20,168.5 um2);   Sign-off goals (utilisation_pct,     passed
              single run.                              the routed figure with spares comes from     partition_aspect)
                                                       sign-off's placement check.
   R13  med   The function must include ECO 1, and     ECO 1 is folded into the RTL exactly; spares Sign-off bench, equiv and rtl at     passed
              spares must pass equivalence.            pass sign-off's equiv and rtl checks at both both levels
                                                       levels.
   R14  low   No list of what goes to the integrator.  make handoff builds and reads back the       make handoff; integration notes,     passed
                                                       views; the integration notes list the        section 14
                                                       changes and the spare clusters.
   R15  low   Hold repair moves to the routed step,    Those buffers were padding of ends that met  Stage logs (RSZ-0032 counts) in      passed
              and 11 buffers an end at global route    the margin; with padding off, global route   runs/release_1_3.rst
              point at skew.                           adds few (section 14.8).
   ==== ===== ======================================== ============================================ ==================================== =======

6 Review of the release 1.4 power plan
======================================

The power plan (physical design document, section 15, with its goals) was
read by a reviewer who had no part in it and had only the specification and
the plan. The findings are listed below with the response and the run that
covers each, from the clean-checkout run of release 1.4 unless named.

.. table:: Review of the release 1.4 power plan

   ==== ======================================== ============================================ ================================== =======
   ID   Failing case                             Response                                     Test or run                        Status
   ==== ======================================== ============================================ ================================== =======
   P1   Enables late for their gates at SS: a    The layout tool times every gate's enable    Sign-off slack and clocks at both  passed
        gate now sits above its own subtree, so  against the gate's own clock pin, with       levels, flat timing
        its clock comes earlier than its flops'  propagated clocks, at SS and FF in both      (segment-signoff-11,
        by the subtree's insertion.              modes, and repair acts on those ends like    cluster-signoff-9)
                                                 any other. No report of enable slack by gate
                                                 was written.
   P2   A gate added in the scan shift mode: the Synthesis ties every inferred gate's test    make measure (measure-scan, every  passed
        new gates' test enables, and hold        enable to the scan enable. On the release    chain), sign-off slack in shift
        between subtrees in shift.               netlists all 75 gates of the partition and   mode, flat timing in shift mode
                                                 59 of the top trace back to scan_en through
                                                 buffers and inverter pairs (a one-off read,
                                                 not a committed check). Shift is timed at SS
                                                 and FF, and every chain is shifted on the
                                                 final netlists.
   P3   The first cycle after each reset: the    The read register's enable is forced by a    make prove; make measure           passed
        read register's enable, and gates over   flag that the reset clears, so it loads in   (measure-reset, four states on the
        up to 1,024 flops whose enables may be   the first cycle after every reset, and the   final netlists); the bench's nine
        unknown.                                 proof starts in reset. No bench assertion    runs on RTL and netlists
                                                 that every gate is open in reset was added,
                                                 since the bench is locked.
   P4   The idle and one-partition ratios rise   Measured on the final layouts. Idle falls    make measure: idle 5.4%, one       passed
        as full load falls.                      too, because the top's gates now cover its   partition 30.9% (bars 15% and
                                                 query-port data and the tree above the fill  40%), power-15
                                                 port's gates stops.
   P5   The share of flops behind clock gates    The 88 were release 1.3's enable nets with   make measure (measure-gating):     passed
        has one point of margin, and 88 enable   their buffered copies counted apart. A flop  96.78% of 34,282 flops (release
        nets do not match 74 gates.              counts as gated when its clock passes a      1.3: 96.03%)
                                                 clock gate, which the gated-flop measurement
                                                 traces.
   P6   Gates whose enables come from partition  The port budgets are unchanged and timed at  Sign-off slack (port paths) at     passed
        input ports spend the subtree's          both levels, and flat timing times the ports both levels; flat timing
        insertion out of a half-period port      across the boundary.
        budget.
   P7   The read register's new hold is checked  A property proof over every input sequence   make prove (also in CI)            passed
        only by bench runs.                      from reset, and three mutants of its enable
                                                 that the proof must fail, one of them the
                                                 mutant that the bench left alive.
   P8   The larger tree and hold repair eat the  Counted on the final layouts.                make cell-growth: 20,068 added     passed
        cell budget, and less of the clock path                                               against 22,600, 4,916 hold
        is shared.                                                                            buffers; sign-off slack at FF
   P9   The top balances against a longer        The partitions' clock pins arrive later than Flat timing in both modes; make    passed
        partition insertion, in an unstated      in release 1.3 (about 200 against 175 ps at  measure (idle)
        direction.                               SS), and the top's tree balances its
                                                 registers against them as before. Its power
                                                 in idle fell.
   P10  The outline was derived from a route in  The final route reads the utilization, and   Sign-off goals (utilisation_pct    passed
        the old outline, with about one point of the supply points and bumps were copied from 54.0%), sign-off grid and ir at
        margin each side.                        the lists of the same build's power-grid     both levels
                                                 stages.
   P11  The drop at the stacks with 17 columns   The check scales the currents that           make stack-drop: VSS 1.26% (1.58%  passed
        instead of 18.                           sign-off's ir run of this release writes, so at 1.25 times, limit 2.0%), VDD
                                                 the lower power is in it.                    0.83% (1.04%); release 1.3: VSS
                                                                                              1.94% at 1.25 times
   P12  The savings were judged at global route  Each change was judged at global route       power-10 to power-12; power-9      passed
        against another baseline than the        against release 1.3's partition at global    against power-15
        goal's, and one figure of the plan did   route, and the goal on final layouts against
        not add up.                              release 1.3's final layouts, both on the
                                                 sign-off bench's three windows. The plan's
                                                 35.5 mW was corrected to 34.7 mW.
   P13  Equivalence of the regated netlists,     Each level's final netlist is proved equal   Sign-off equiv and rtl at both     passed
        while the RTL now differs from release   to its synthesized netlist and matched to    levels; make prove
        1.3's at the read register.              this release's RTL. The change against
                                                 release 1.3's RTL is covered by the proof
                                                 and the bench.
   ==== ======================================== ============================================ ================================== =======
