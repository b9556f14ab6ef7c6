================================
jewelry-attn physical design
================================

1 Design
========

The cluster is built in two levels on ASAP7. The segment partition
(attn_segment) is placed, routed and signed off once, and the top
(attn_cluster) places four copies of it, two upright in the north row and two
mirrored (MX) in the south row, around a horizontal spine that holds the top's
own logic and its four buffer macros. Both levels use LVT cells, with SLVT
cells where timing repair needs them. Signals route up to M6 in the partition
and up to M7 at the top, and M8 and M9 carry power only.

The flow is a sequence of stage scripts under ``flow/``, one database a stage,
run by make. The steps and the tool that runs each are listed in the tools
folder's README. Every layout run is pinned to eight threads.

2 Partition floorplan
=====================

2.1 Outline
-----------

The partition is a rectangle of 176.256 x 117.450 um (1.5007:1), frozen at
RTL freeze and derived again at closure. Its width is a multiple of
1.728 um, so that the placement site (0.054 um) and the M5 and M7 pitches
(0.048 and 0.064 um) repeat across it, and its height is a whole number of
rows (435 of 0.27 um). The height need not repeat the horizontal layers'
pitches: the top puts each copy on its own tracks by the copy's origin
(section 6.1).

The first outline was derived from the synthesized netlist, from 1.15 times
the scan netlist's cell area plus the macro hold buffers, for 54% on the
routed partition (177.984 x 120.960 um at LANES = 2). Routed, that partition
held 11,082.5 um2 of cells, taps and macros, 51.7% of its core, so the
outline was derived again from the routed area by ``scripts/outline.py
--routed``. Among the outlines with the width on its 1.728 um step and the
height in whole rows, it takes the one whose utilization (54% within
1 point) and aspect (3:2 within 1%) lie furthest inside their bands, the
worse of the two deciding. At freeze the height was held to 8.64 um steps,
on which no outline meets both targets (176.256 x 120.960 um, 52.2% at
1.457:1, was the best). From segment-route-6's routed area (11,082.8 um2),
the row steps give 176.256 x 117.450 um, 53.78% at 1.5007:1 and
20,701 um2 of die. Release 1.3 derived it again from its recovered cells:
174.528 x 116.370 um (section 14.5). The runs are listed below (records in
runs/).

.. table:: Partition outline

   ================= =================== ============ ================== ==========
   Run               Outline (um)        Aspect       Routed utilization Note
   ================= =================== ============ ================== ==========
   segment-route-4   177.984 x 120.960   1.471        51.7%              below band
   segment-route-5   171.072 x 120.960   1.414        53.8%              aspect off
   segment-route-6   176.256 x 120.960   1.457        52.2%              frozen at RTL freeze
   segment-route-9   176.256 x 117.450   1.5007       53.4%              closure outline
   segment-route-13  176.256 x 117.450   1.5007       52.8%              below band (1.3)
   segment-route-14  174.528 x 116.370   1.4998       53.7%              release 1.3 outline
   ================= =================== ============ ================== ==========

The rows start 0.54 um above the south edge, so that the lowest rail has vias
to the grid, and end 0.27 um below the north edge, so that the top rail, its
vias and the straps that reach them stay inside the outline (they reached
23 nm past it in segment-route-7). The core was 176.256 x 116.640 um (174.528 x 115.560 um from release 1.3). The CI check projects the placed partition to routing by the
growth measured between detailed placement and routing (225 um2 of buffers,
about the room kept for the macros' hold buffers), and holds the projection
to 54% within 1 point and the outline to 3:2 within 1%.

2.2 Macros and pins
-------------------

The eight banks (fakeram_256x64, 16.72 x 42.0 um) stand in one row along the
north edge, key banks in the west half and value banks in the east half. Each
pair stands MY then R0, so that the two pin edges face each other across one
channel of 10.624 um. The row stands at the core's top edge, on the M4 pitch
(0.048 um) so that the macros' M4 pins lie on tracks. The channel rows are narrower than the tap step, so the
floorplan script checks each of them and adds a tap where none stands.

Every partition pin lies on the south edge, on M5, four tracks (0.192 um)
apart, in groups ordered by data flow: query, configuration, scan, clock and
reset, tile, BIST and result.

3 Partition power grid
======================

The grid is listed below. The M6 straps are the partition's supply pins. They
are spaced evenly and placed symmetric about the partition's middle, so a
mirrored copy puts each net's straps where an upright copy has them.

.. table:: Partition grid

   ======= =========== =========== ================================
   Layer   Width (um)  Pitch (um)  Use
   ======= =========== =========== ================================
   M1, M2  0.018       0.27        Rails along the rows
   M5      0.12        2.7         Straps, across the macros' M4 rails
   M6      0.288       2.7         Straps, block pins
   ======= =========== =========== ================================

The pitch is a VDD and VSS pair. The partition's share of the static drop is
0.4% of the supply.

The memory macros' M4 signal pins share tracks with their M4 supply rails,
which begin 48 nm inside the pin edge. Where an M5 strap crosses the rails
within 0.2 um of the pin edge, the macro grid's VIA45 there would put its
M4 pad within 40 nm of the router's wire end at a pin on the same track
(M4.S.2). With the straps at offset 0.300 this happens on one strap of
bank 7 (upright, pad 39 nm from the wire end) and one of bank 6 (mirrored,
36 nm). The power-grid stage therefore removes each macro grid via whose
centre lies within 0.2 um of a macro's pin edge, 110 vias in all; each of
those rails keeps the vias of its other five or six straps. The straps, the
channel grid and the placement are unchanged, and the floorplan estimate
stays at 0.31% on VDD and 0.24% on VSS (segment-route-11). A strap phase
that keeps every strap 0.2 um from the pin edges (offset 0.636) was built
first (segment-route-10); it lost one strap in two of the macro channels
and one strap crossing over the macros, and sign-off read 0.35% on VSS
against 0.27% before (segment-signoff-5), so it was not kept. The floorplan
check holds the rule on the partition's placed and routed DEFs and on the
top's (``make check-floorplan``, ``make check-macro-vias`` and
``make check-grid``), and fails on the release 1.0 partition with 18 vias
of banks 6 and 7.

3.1 Supply points
-----------------

The top feeds the M6 pins through discrete via stacks (section 7), which
stand in 18 columns 10.24 um apart (160 M7 tracks), centred on the partition
with the first at x = 1.104 um and each on an M7 track. Every column holds a
stack on every M6 pin it crosses, of both nets, so the columns are the only
M7 tracks that the grid takes over the partition. The power-grid stage
writes these points (774 on VDD, 792 on VSS) to ``supply_points.csv``, from
which the top places its stacks, and to ``power_sources.toml``, which the
partition's sign-off configuration carries as its feed points. The
partition's drop is therefore measured from the points where the top's
current enters, not from its whole pin metal.

The column pitch follows from the drop budget. At full load the partition
took 27.6 mW (segment-signoff-2), 39.4 mA from 43 VDD pins 176 um long, or
5.2 uA/um of pin on average; with each cell's power on its nearest pin, the
densest span carries about 19 uA/um. A pin of 0.288 um on M6 (0.38 ohm a
square, 1.32 ohm/um) fed at both ends of a span P drops by q r P^2 / 8 in the
middle, ignoring the M5 straps that share the current. The partition's own
drop with its whole pin metal as the source was 0.24% (segment-signoff-2),
which leaves 0.16% (1.12 mV) of its 0.4%. At 19 uA/um that margin allows
P = 19 um; 10.24 um spends 0.33 mV (0.05%) of it and puts about 50 uA through
each stack. The number of columns is the pin length over the pitch, rounded
up, so the outer columns stand 1.1 um from the pins' ends, which are fed
from one side only (q r L^2 / 2 = 0.015 mV there). The floorplan estimate
fed from the stack points, at an activity of 0.2 and 1.63 mW for each macro,
reads 0.31% on VDD and 0.24% on VSS (segment-route-9).

4 Partition clock tree
======================

4.1 Structure
-------------

The partition clock enters at ``clk`` on the south edge and drives two loads:
the root clock gate (``u_clock_gate.u_icg``, ICGx1), behind which every other
register and every macro of the partition sits, and the gate's enable flop
(``clock_enable``), loaded from ``clock_on``. The tree builder balances that
ungated branch against the gated tree, so the enable flop reaches the mean
arrival like any other port register, and the path from it to the gate keeps
about 600 ps of the 888.9 ps period.

The tree is built from BUFx4, BUFx8 and BUFx12 LVT buffers with a BUFx12 root,
and a skew bound of 25 ps. Clock wires are estimated on M5, where they are
routed, because the platform's default clock wire is over twice as resistive.

4.2 Timing behind the tree
--------------------------

Once the tree stands, the constraints are read again, so that the port budgets
count from the registers' mean arrival at each corner. Setup is then repaired
at SS and hold at SS and FF, each with a margin of 10 ps, because a partition
path reads a few ps worse inside the top's flat timing than alone. The macros'
inputs need 50 ps of hold at every corner, which takes up the hold buffers
that the outline allowed for.

4.3 Figures
-----------

The tree on the routed partition, with extracted parasitics, gives the figures
below. The mean and skew are over every register clock pin, with the macros
and the clock gate left out. The port offset is the largest distance of a
register on a port path from the mean, against the 44.4 ps that sign-off
allows.

.. table:: Partition clock tree, routed (segment-route-6)

   ======= =========== ============ =========== ===========================
   Corner  Mean (ps)   Skew (ps)    Port (ps)   Farthest port register
   ======= =========== ============ =========== ===========================
   SS      238.4       19.9         8.7         u_bank_array.bist_fail[1]
   TT      175.0       16.5         7.0         clock_enable
   FF      138.8       13.6         6.0         u_bank_array.bist_fail[1]
   ======= =========== ============ =========== ===========================

The tree has 208 buffers. The figures come from ``scripts/clock_arrival.tcl``.
Sign-off (segment-signoff-2) read a mean of 237.5 ps at SS, a skew of
19.6 ps, a port register offset of 8.9 ps and a clock slew of 26.2 ps at TT
against a limit of 60 ps.

5 Partition routing
===================

Signals route on M2 to M6 and clocks on M4 to M6, with 25% of each layer's
capacity held back in global routing. Timing is repaired again on the global
routes. The detailed-route stage writes the routed database, and the ECO
stage reads it, repairs setup and hold on the extracted wires and routes the
changed nets incrementally into a database of its own (``11_eco``), from
which the final stage fills every row with plain filler cells (decap cells
over routed wires can break spacing) and writes ``12_final``. The routed
partition is shown below (segment-route-9), macros at the top.

.. figure:: images/attn_segment.png
   :width: 600

   The routed partition, drawn by ``flow/picture.tcl`` from its final DEF.

6 Top floorplan
===============

6.1 Outline
-----------

The die is 357.696 x 284.754 um (101,855 um2) from release 1.3 (361.152 x
286.794 um before). It holds two rows of two partitions, with a
plain channel of 8.64 um between the partitions of a row and a spine of
about 51.84 um between the rows. The north row (u_seg0 west, u_seg1 east)
stands upright with its macros along the die's north edge, and the south row
(u_seg2, u_seg3) is mirrored, so that every partition's pins face the spine.

Each copy is put on the top's tracks by its origin, which the floorplan script
computes from the track offsets. An upright copy at y keeps an inner track
at offset t on the top's track when y is a multiple of the pitch; the north
row's y is taken as a multiple of 0.192 um, which serves M4 (0.048 um) and M6
(0.064 um) together. A mirrored copy at y maps an inner track at t to
y + H - t, which must fall on the top's track at t: for M6 (t = 0.016 um,
pitch 0.064 um) that is y + H = 0.032 um modulo 0.064 um. M4 would need
y + H = 0.024 um modulo 0.048 um, which no y meets together with M6, so the
mirrored row keeps M6, the layer of the partition's supply pins and its
highest signal layer. With H = 116.370 um the south row stands at
y = 0.014 um, the spine runs from 116.384 um to 168.384 um (52.000 um, the
first multiple of 0.192 um at least 51.84 um above it), and the north row
stands at 168.384 um, its top on the die's north edge. The core is cut in
whole rows and ends 0.054 um below that edge, so the partitions are placed
in the database rather than by the macro placer, which keeps macros inside
the core. A die rounded up to whole rows left a strip of 0.216 um above the
north row, where the router jogged the fill wires on M6 and could not clear
seven spacing faults (cluster-route-14).

The channels hold no rows. The spine holds the top's logic, the query buffer
macros at its west end and the output buffer macros at its east end, each
pair with its pin edges facing across a channel of 8.928 um. The strips above
and below these macros are too low for the grid to reach and hold no rows.

6.2 Pins
--------

The pins are placed as listed below. Fill and APB wires cross the partitions
on M7, so their pins keep clear of the M7 tracks that the partitions' stack
columns take (section 7). Query and output pins fill the spine's edges on M6
and keep clear of the spine's M6 straps.

.. table:: Top pins

   ========== ======= =========================================== ===============
   Edge       Layer   Ports                                       Spacing
   ========== ======= =========================================== ===============
   North      M7      fill stream                                 2 tracks
   South      M7      APB, pclk, presetn, scan, clk, rst_n        2 tracks
   West       M6      query stream, within the spine              up to 3 tracks
   East       M6      output stream, within the spine             up to 3 tracks
   ========== ======= =========================================== ===============

At two tracks apart, the vias from neighbouring M6 pins down to M5 collided at
the die's edge, so the spine's pins spread over its whole height, as far
apart as the free tracks allow, up to three tracks.

7 Top power grid
================

The top's grid carries the partition's rails and straps in the spine, and a
mesh on M8 and M9 over the whole die, fed by bumps. M7 carries signals only:
its only supply shapes are the landings of via stacks, each 0.544 x 0.8 um.
The layers are listed below.

.. table:: Top grid

   ======= =========== =========== ===============================================
   Layer   Width (um)  Pitch (um)  Use
   ======= =========== =========== ===============================================
   M1, M2  0.018       0.27        Rails along the spine's rows
   M5      0.12        5.4         Spine straps, and straps over the spine macros
   M6      0.288       5.4         Spine straps
   M7      0.544       (landings)  Stack landings only, 0.8 um long
   M8      1.6         5.4         Mesh, on the spine's M6 straps
   M8      0.8         2.7         Over the partitions, on their M6 pins
   M9      2.4         8.0         Mesh
   ======= =========== =========== ===============================================

7.1 Joins to M8
---------------

M6 and M8 both run east-west, so a via stack along a pair of them becomes an
M7 bar as long as the pair. The first top grid had such stacks in the spine,
which put V6 cuts closer than the deck's 45 nm and left M7 bars wider than
640 nm (run cluster-signoff-1); the grid that followed joined M6 to M8
through M7 strap pairs every 5.12 um over the whole die, which took a fifth
of M7. The plan allows M7 no power straps, so the joins are now discrete
stacks: V6 cuts (7 x 4 at 0.078 um) from the M6 strap, an M7 landing of
0.544 x 0.8 um, and V7 cuts (5 x 7 at 0.114 um) up to M8. These are the via
arrays of the strap-pair grid, which passed the deck's via spacing and width
rules (cluster-signoff-3); only the M7 between them is gone.

Over each partition, M8 straps of 0.8 um lie on its M6 pins, net on net, and
a stack stands on each of the partition's supply points (section 3.1),
mapped through the copy's origin and orientation. The partition's pins are
symmetric about its middle and the columns do not depend on y, so one list
serves upright and mirrored copies. With the LEF's spacing of 0.072 um next
to a wide shape, each column blocks the tracks within 0.36 um of its centre,
11 of every 160 M7 tracks over the partitions, against 34 with the strap
pairs. The north and south pins keep 0.40 um from each column's centre.

The partitions of a row have their pins at the same heights, so each row's
M8 covers run straight across the channel between them, in place of the
mesh's M8 there, with V8 cuts to the channel's M9 straps. The middle column
of bumps stands over the channels, and without these bridges the covers
ended at the partitions' edges, so the east end of u_seg0 and u_seg2 drew
VSS from pads 40 um or more away (design review G1).

In the spine the cell grid is joined where its layers cross: a stack stands
where an M5 strap crosses an M6 strap of the same net under the M8 mesh
strap that lies on it, so current goes from M8 straight down to the M5 strap
and the rails. Every second such M5 strap of a net carries a stack, 10.8 um
apart along each M6 strap. The spine's load is about 5 uA/um of M6 strap
(11.3 mW: 4.8 mW of the top's cells in cluster-signoff-3 and four macros at
1.63 mW, over 9 straps a net 361 um long), which drops by 0.1 mV (0.014%)
between stacks at that pitch. Between the rows the channels carry the mesh's
M9 and the bridged covers, and no stack.

7.2 Bumps and drop
------------------

Bumps lie on a 50 um grid, with VDD and VSS alternating in a checkerboard.
Each bump feeds its net at every crossing of that net's M8 and M9 straps under
its 16 um pad (192 points on VDD and 180 on VSS). The top's share of the
static drop is 2.0% of the supply. The floorplan estimate, with each
partition at 50 mW lumped at its pins and the spine's cells on a rough
placement at an activity of 0.2, reads 0.99% on VDD and 1.38% on VSS with
2.4 um M9 straps (cluster-route-19), against 1.29% and 1.78% with 1.6 um
straps (cluster-route-15) and 1.20% and 1.50% on the strap-pair grid
(cluster-route-13).

Both the estimate and sign-off's ir take each partition as one load on its
pins, so neither measures the drop at the stacks where each partition's
current enters. ``make stack-drop`` measures it. It solves the top's supply
wiring from the final DEF (rails, straps, landings and every via array, with
sign-off's sheet and cut resistances), holds the bump points at the supply,
and draws each partition's current at its stacks, in the shares that the
partition's own sign-off drop run (fed from the same points) gives each
point. The spine's cells draw their sign-off power on their rails and the
macros theirs over their own vias. The check prints the worst stack per net
and the sum with the partition's own drop, each also at 1.25 times the
power, and fails when the stacks read more than the top's 2.0% at 1.25
times the power, which is stricter than the share at full load, or the sum
more than 3%. The results are listed below.

.. table:: Drop at the via stacks (make stack-drop)

   ======= ================= ============= ============= ============ ==============
   Net     Layout            Stacks        Stacks x1.25  Partition    Sum x1.25
   ======= ================= ============= ============= ============ ==============
   VDD     Release 1.0       1.063%        1.328%        0.280%       1.678%
   VSS     Release 1.0       1.674%        2.092%        0.267%       2.426%
   VDD     M9 2.4 um         0.830%        1.038%        0.280%       1.388%
   VSS     M9 2.4 um         1.344%        1.680%        0.267%       2.014%
   ======= ================= ============= ============= ============ ==============

The worst stacks stand in the die's corners, beyond the last row and column
of bumps. Nearly all of their drop lies in the mesh between the bumps and
the stacks, and each stack's own V6 and V7 cuts (0.29 and 0.23 ohm) add
about 0.05 mV. Release 1.0 had 1.6 um M9 straps, and its VSS corner stacks
read 2.09% at 1.25 times the power. M9 carries the current towards the
corners, so its straps are now 2.4 um wide, which keeps 1.6 um between the
nets against the 1.0 um that wide M9 needs. The figures of the table come
from cluster-signoff-4 and segment-signoff-4 (release 1.0) and from
cluster-signoff-6 and segment-signoff-7 (release 1.1), whose figures equal
those of cluster-signoff-5 and segment-signoff-6.

The static drop at full load from the whole runs of the clean checkout
of release 1.1 (segment-signoff-7 and cluster-signoff-6) is mapped below by
``make ir-maps`` from sign-off's node voltages. The partition reads 0.28% on
VDD and 0.27% on VSS against its 0.4%, fed from the stack points, and the top
0.61% on VDD and 0.86% on VSS against its 2.0%, which sum to 1.14% against
2.4% (3% at 1.25 times the power, 1.43% there). In the top's maps each
partition and macro is one node, drawn as a square, as sign-off takes them.

.. figure:: images/ir_attn_segment_VDD.png
   :width: 600

   Partition, VDD (segment-signoff-7).

.. figure:: images/ir_attn_segment_VSS.png
   :width: 600

   Partition, VSS (segment-signoff-7).

.. figure:: images/ir_attn_cluster_VDD.png
   :width: 600

   Top, VDD (cluster-signoff-6).

.. figure:: images/ir_attn_cluster_VSS.png
   :width: 600

   Top, VSS (cluster-signoff-6).

The estimate warns that on each net 4 partition pins have metal that no wire
or via joins to a source (0.0% of their area). These are the 0.018 um
squares where the partition's M1 and M2 rails meet its west and east edges,
which the abstract lists as pin shapes. They join the partition's grid
inside it, and nothing at the top needs to reach them.

8 Top clock tree
================

The core clock enters at the south channel. The tree builder takes the four
partition clock pins as sinks whose insertion their timing views give (about
230 to 270 ps at SS), and balances the top's own registers against the
partitions' registers. The top's root clock gates (loader, query buffer,
merge, output buffer and MBIST) sit at their branch roots. The APB clock has a
tree of its own. The settings are the partition's.

.. table:: Top clock tree, routed (cluster-route-19)

   ======= ============ =========== =========== ===================
   Corner  Mean (ps)    Skew (ps)   Port (ps)   Partition pins (ps)
   ======= ============ =========== =========== ===================
   SS      419.5        28.1        16.5        206.6 to 208.8
   TT      310.7        21.2        11.6        152.4 to 155.2
   FF      248.8        18.1        9.2         121.8 to 124.8
   ======= ============ =========== =========== ===================

With the partition's own mean insertion (228.1 ps at SS and 132.0 ps at FF,
segment-route-11), the partitions' registers sit 15 to 17 ps after the top's
mean at SS and 5 to 8 ps after it at FF. Timed flat, from both levels'
routed netlists and parasitics (``make flat-timing``), the cluster meets
setup by 34.3 ps at SS and hold by 10.2 ps at FF in both modes.

Sign-off reads the skew as 27.6 ps (cluster-signoff-5 and -6), and the flow's
report as 28.1 ps at SS. It lies among the top's own registers, not between
them and the partition pins or on the APB tree (``pclk`` is timed apart).
The routed clock report (``clock_arrival.rpt``) lists the registers that set
it: the earliest are ungated registers nine buffers below the clock port
(the commit block's walk registers and the query port's beat registers, at
403.0 ps), and the latest are ungated registers eleven buffers below it (the
clock control's branch holds and the output buffer's MBIST flags, at
431.1 ps). Between them the arrivals spread evenly over the 436 gate and
register branches. The tree builder reports 22.3 ps on its own estimate,
within the 25 ps it was given, and allows for up to 23 ps more from routing.
Given 15 ps in place of 25, or asked to balance the levels of gates, it
built the same tree and the routed skew did not change (cluster-skew-1 and
cluster-skew-2), so the builder has no tighter balance to offer on this
floorplan. A balance by hand would put delay cells on the early leaf nets
after the tree and shift hold on every path from them. No limit applies to
the skew. Sign-off's bar is on the registers at ports, which sit at most
16.5 ps from the mean against 30 ps, and flat timing meets with the margins
above, so the tree stays as built.

9 Top routing
=============

Signals route on M2 to M7 and clocks on M4 to M7. The partitions are
obstructions on M1 to M6, so only M7 crosses them. Repair, the ECO stage and
fill follow the partition's steps. The routed top is shown below with each
partition's own layout in its place (cluster-route-19 and segment-route-11),
drawn by ``make cluster-picture``.

.. figure:: images/attn_cluster_full.png
   :width: 600

   The routed cluster: partition macros orange, spine macros red, partitions
   outlined in white, the spine hatched, signal wiring blue and green up to
   M6 and light grey on M7.

10 Views and hand-off
=====================

The views of both levels are written from the final database (``12_final``)
and its extracted parasitics. The Liberty views take one session a corner,
from the functional constraints without their driving cells. A view written
with several corners loaded takes the slow clock-to-output at every corner,
and a driving cell on the clock port adds its delay to every arc. The
partition's views feed the top's own flow. ``make handoff`` writes the set
that each level hands off into ``build/handoff/LEVEL/``, the top's from the
partition's hand-off views, and reads it back (section 10.1). Its files are
listed below.

.. table:: Hand-off files of each level

   ========================== =====================================================
   File                       Content
   ========================== =====================================================
   ``LEVEL.gds``              GDS with cells as instances (section 10.2)
   ``LEVEL.lef``              Abstract: signal pins, supply pins, obstructions
   ``LEVEL_CORNER.lib``       Timing view at SS, TT and FF
   ``LEVEL.v``                Final netlist (``LEVEL_power.v`` with supplies)
   ``LEVEL_CORNER.spef``      Extracted parasitics at SS, TT and FF
   ``LEVEL.MODE.sdc``         Constraints of the func and shift modes
   ========================== =====================================================

The kit has one set of extraction rules, so the three SPEF files of a level
are copies of one file. The SDC files are written by the timer from each
mode's constraints on the final database, read as the routed timing reads
them. The reference register of every port budget and the bounds from the
reset pins therefore stand in them as numbers, and they need neither the
sign-off helper nor a clock tree when they are read. The abstract blocks
every layer that the level uses over its whole outline and carries the
supply wiring as pins (M1, M2 and M6 in the partition, M6 to M9 at the top).
Note that the top's timing model leaves out every exception with a ``-to`` or
``-through`` list, such as the bounds from the reset pins, so the model can
be tighter than the constraints there.

10.1 Read-back
--------------

Each level's set is read back in a timer session of its own: the kit's LEF
and the level's abstract, the Liberty views of all three corners (at the top
with the partition's hand-off views as its cells), the netlist, the SPEF of
each corner and the SDC of both modes, with one scene for each mode and
corner. The read-back fails where the abstract or a Liberty view of the level
has other pins than the netlist's ports, where the abstract lacks a supply
pin or an obstruction, and on every warning of the timer except four that a
clean read gives (tools : synthesis, layout and equivalence, section 4). A
pin that is not found, a constraint that names nothing and a SPEF net that
the netlist lacks are such warnings. ``make test-handoff`` breaks one file of a copy of the set
at a time, and the read-back must fail on each case below.

.. table:: Broken views of the read-back test

   ======== ========================================== ===================================
   Case     Broken file                                Read-back fails on
   ======== ========================================== ===================================
   liberty  Partition TT Liberty, ``clock_on`` renamed Partition: its own pin check.
                                                       Top: the TT scene's missing arc
   spef     Partition FF SPEF, one net renamed         The SPEF net named otherwise
   sdc      Partition shift SDC, a false path from     The port not found
            a port that does not exist
   ======== ========================================== ===================================

The read-back also times every scene. Its figures are kept with the run that
made them, in the record "Hand-off views and MBIST on the final netlists".

10.2 GDS
--------

The GDS is streamed from the routed DEF by ``flow/gds_merge.py`` in KLayout,
with the platform's layer map. Each cell's LEF view is replaced by its own
layout from the platform's GDS, so every cell stays an instance. The top takes
the partition's GDS in the same way. The memory macro ships no layout and is
kept as an empty cell (a black box), which sign-off reads by its LEF pins.

11 Power
========

The three power results are measured on the final netlists of both levels,
the partitions included, over the windows that the sign-off bench prints
(verification plan, section 1), by ``make measure-power``. The 1.5 mW that
the specification assumes for each macro at one access per cycle is not in
this measurement. Sign-off counts it in its own power figure, so macro power
there is an estimate.

.. power-table begin: make power-table rewrites this table

The power of the three windows of the sign-off bench (runs test=sustained,
test=idle and test=one_partition) is listed below in mW, at TT with
extracted parasitics and activity from gate-level simulation of the final
netlists (cluster-route-35 and segment-route-26, power-16). The macro column
is what the macros' view charges, their leakage and the switching of their
read data, and the ratio is that of the standard cells. The last two columns
are release 1.4's (cluster-route-33 and segment-route-24, power-15; rebuilt
from ae909cf with equal figures), measured the same way.

.. table:: Power by window (mW)

   ============= ================ ========== ============= ====== ============== ====== =================== ================== ================
   Load          Window (ns)      Sequential Combinational Clock  Standard cells Macros Of full load        Standard cells 1.4 Of full load 1.4
   ============= ================ ========== ============= ====== ============== ====== =================== ================== ================
   Full load     4,575 to 17,928  21.605     18.212        11.220 51.038         5.692                      50.696
   Idle          15,044 to 17,564 1.647      0.231         1.240  3.117          4.640  6.1% (at most 15%)  2.721              5.4%
   One partition 2,275 to 15,629  6.943      4.963         4.084  15.990         4.923  31.3% (at most 40%) 15.649             30.9%
   ============= ================ ========== ============= ====== ============== ====== =================== ================== ================

.. power-table end

Sign-off's own power figure at full load (the same sustained window, at TT)
is 27.2 mW for a partition, of which 13.3 mW for its eight macros, and
119.9 mW for the cluster with its four partitions (segment-signoff-7,
cluster-signoff-6). There each macro counts the 1.5 mW that the
specification assumes at one access per cycle on top of its view's leakage,
so the macro figures, and the drops that rest on them, are estimates.

12 Cell growth
==============

The flow adds cells to the synthesized netlists at each level. The table
below sorts them by the step that added them, from the names each step gives
its cells, and is made by ``make cell-growth`` (``scripts/cell_growth.py``)
from the synthesized netlists and the final DEFs: release 1.3's
(segment-route-21 and cluster-route-30) beside release 1.4's
(segment-route-24 and cluster-route-33). Taps, end caps and fill are left
out, and the all-levels columns count the partition four times.

.. table:: Cells added by the flow, releases 1.3 and 1.4

   ========================================== =========== ========= ========= =========== ========= =========
   Class                                      Segment 1.3 Top 1.3   All 1.3   Segment 1.4 Top 1.4   All 1.4
   ========================================== =========== ========= ========= =========== ========= =========
   Synthesized                                26,975      16,799    124,699   26,100      16,435    120,835
   Removed or merged                          -700        -710      -3,510    -1,272      -1,077    -6,165
   Port buffers                               714         755       3,611     714         781       3,637
   Design repair (slew, capacitance, length)  5           248       268       4           21        37
   Clock tree                                 164         341       997       643         467       3,039
   Timing repair                              2,058       2,907     11,139    2,797       3,269     14,457
   Hold buffers                               720         2,163     5,043     649         2,320     4,916
   Tie cells                                  36          3         147       36          3         147
   Spare cells                                240         192       1,152     240         192       1,152
   Placed                                     30,212      22,698    143,546   29,911      22,411    142,055
   Added, spares apart                        2,997       5,707     17,695    3,571       5,784     20,068
   ========================================== =========== ========= ========= =========== ========= =========

In release 1.4 synthesis puts one clock gate on each enable (section 15),
so the synthesized partition has 875 cells fewer (983 gates fewer) and the
clock tree gains the subtrees behind the gates (643 buffers a partition
against 164). Release 1.2's columns stand in this table as of commit dd05f55.
Release 1.3's causes and fixes are in section 14. The rest of this section
describes release 1.2, whose placed and added figures counted the ECO's one
AO32x1, which no class holds. The placed total is 158,768 against the specification's estimate of about
129,000 instances; the estimate is not a target. Each class and its cause:

* Hold buffers are the largest class. In the partition, two hops in five of
  the scan chains needed them at the fast corner while the chains went by
  location alone, because a hop between two leaves of the clock tree sees
  their skew. The chains now take the flops of one clock gate in a run
  (flow scan stitching), which took the partition's hold buffers from 4,760
  to 3,032 and those on scan inputs from 3,067 to 797 (segment-route-7 and
  segment-route-8). Of the top's 4,124, about 900 end on functional data
  inputs and 670 on scan inputs; the rest feed further buffers and gates.
* Design repair at the top (5,383, nearly all slew and load buffers) builds
  fan-out trees for two kinds of nets: the scan enable, which reaches about
  2,000 scan and clock-gate pins, and the select lines of the 256-bit
  multiplexers of the query and output buffers (about 3,000 AO32 inputs).
  These follow from the logic, not from the floorplan or the pins. Repeaters
  on the fill and query buses, which reach all four partitions, are 31 cells
  (17 of them on fill data), because those buses cross the partitions on M7
  straight from their pins.
* Timing repair (2,224 and 2,972) sizes and rebuffers paths at the slow
  corner; the partition's cells it replaces appear as removed.
* Port buffers are one a port, at both levels, and clock-tree buffers are
  143 in the partition and 249 at the top.

13 Release 1.2 ECO
==================

Release 1.2 changes the APB register block so that the MBIST fail flags
survive an APB reset and ID bits 11 to 8 read revision 1 (interface section
8.4). It is made as a change to release 1.1's routed top, as after tape-out.
The partition, the top's RTL, scripts and databases stay as released, and
``make`` still rebuilds them. The RTL and bench changes are patches in
``eco/``, applied to copies in ``build/attn_cluster_eco1/``, and the ECO stage
``flow/attn_cluster/eco1.tcl`` reads release 1.1's ``12_final`` database and
writes ``13_eco1`` beside the copies.

13.1 Plan
---------

Resynthesis of the patched RTL changes the next state of 37 registers, found
by ``scripts/eco_cone.py`` from random patterns on both synthesized netlists
(``make eco-cone``): the 36 fail flags and ``apb_prdata[8]``. Synthesis
restructures the netlist far beyond that, so the edits are made by hand on
the release's gates and proved by sign-off's equivalence check against the
resynthesized netlist.

In the release each fail flag's next state is one AO32 gate, (enable and
APB reset and fail) or (flag and not enable), with the enable (not
previous and done) or reset from an AO21. The change needs no new gate:

* the AO21's reset input moves to the synchronized done's complement, the
  QN of its last stage, so the enable becomes (not previous or not done);
* the AO32s' reset input moves to the synchronized done, so the flag is
  held at 0 while done is low. The reset buffer rebuffer1147 is turned over
  to carry done. Its 16 loads of other registers move to rebuffer1148 beside
  it, which carries the same reset, and the 18 flags on two other reset
  buffers move onto it.

The revision bit needs an OR term in read data bit 8 for word 0. No gate
of that bit has an input to spare, and the edit frees no gate, so a
metal-only change is not possible for it: one AO32x1 is added, (word 0 and
a read out of reset) or the old bit 8, in a run of four fillers exactly its
width 0.4 um from the gates that it joins. No other cell moves.

The targets stand as goals in the ECO's sign-off configuration, set from
this plan before the first ECO run:

.. table:: ECO targets

   ============== ====== ===========================================================
   Figure         Goal   Plan
   ============== ====== ===========================================================
   cells_added    1      the AO32x1 of the revision bit
   cells_moved    0      the new cell goes in free sites
   nets_rerouted  20     the 13 nets whose pins change, and up to 7 neighbours that
                         detailed routing may move
   ============== ====== ===========================================================

13.2 Result
-----------

The ECO stage made the planned edits and no others: one AO32x1 in four
fillers, 13 nets rerouted, no cell moved, no route or antenna violation
(cluster-eco1-1). In the clean-checkout run of release 1.2
(eco1-signoff-2), sign-off's frozen check found ports, pins, pin order,
outline, placement and clock tree unchanged from release 1.1's routed top,
its goals passed (1 cell added, 0 moved, 13 nets rerouted), and the whole
run ended SIGNOFF PASS. Setup (+51.1 ps at SS), hold (+11.9 ps at FF), the
clock skew (27.6 ps), the drop (VDD 0.61%, VSS 0.86%; 1.34% at the stacks)
and the power (119.9 mW at TT) read as release 1.1's; the worst slack of
the cone's registers moved by 0.1 ps (runs/release_1_2.rst, sections 3 and
4).

14 Release 1.3 recovery
=======================

Release 1.3 rebuilds both levels from synthesis with release 1.2's function
and recovers the cells and power that the flow spent without need. The
causes below were read in the logs and reports of release 1.2's
clean-checkout run (segment-route-11, cluster-route-19 and the ECO top),
and each fix acts at its cause. No clock, uncertainty, derate, port budget
or exception of the constraints changes.

14.1 Cells by cause
-------------------

The table below gives each class of the cell growth table (section 12) with
its cause as read and the fix.

.. table:: Causes of the flow's added cells in release 1.2

   ============== ======= ======= ============================================== ========================================
   Class          Segment Top     Cause as read                                  Fix
   ============== ======= ======= ============================================== ========================================
   Hold buffers   2,895   4,124   Repair pads ends that already meet the 10 ps   Ends that meet the margin get no
                                  margin, for coupling and variation. At the     padding, and the margin is set per level
                                  partition's routed repair 3 ends were under    from flat timing (section 14.2).
                                  the margin and 1,127 buffers went in, at its
                                  global route 86 ends and 934 buffers, and at
                                  the top's routed repair 12 ends and 694
                                  buffers.
   Design repair  8       5,383   The layout tool's noise cures buffer every net Noise cures off. Slew, load and fan-out
                                  into or over a hardened partition for sharper  limits are still repaired.
                                  edges (5,358 nets at the top's global route).
   Timing repair  2,224   2,972   Setup repair at placement, behind the tree and Kept. Cells off the critical paths are
                                  on global routes.                              sized down afterwards (section 14.3).
   Port buffers   714     632     One buffer a port.                             Kept.
   Clock tree     143     249     Tree depth set by the partitions' insertion.   Kept (section 14.4).
   ============== ======= ======= ============================================== ========================================

Section 12 put the top's design repair down to fan-out trees of the scan
enable and of the buffer multiplexers' selects. The repair's log shows
otherwise: the 5,060 buffers of its global-route step went into 4,557 nets
after it found 5,358 nets into or over blocks that need sharper edges. No
limit of the specification asks for that, so the cures are turned off in
the layout tool's own settings (``tools/hooks/load.tcl``). The scan enable
and the selects then keep only what the slew, capacitance and fan-out
limits need, and the RTL keeps its single select registers.

14.2 Hold margin
----------------

Of the partition's 2,173 chains of hold buffers in release 1.2, 1,368 end
on functional D inputs and 697 on scan inputs, three on a macro input and
the rest on inverters and ports. At the top, of 2,245 chains, 912 end on D
inputs, 675 on scan inputs and 117 on the select inputs of the buffer
multiplexers' AO32 gates. They serve FF in the functional mode with the
scan enable free, which times the shift paths in the same session. SS needed
none after the tree: its worst hold before the routed repair was 28.6 ps in
the partition and 21.2 ps at the top, against 9.3 and 7.4 ps at FF.

The 8 ps hold uncertainty of the specification covers variation. The flow's
margin covers what timing one level alone does not see, and it was set per
level from flat timing (``make flat-timing``, which now reports the worst
hold inside the partitions apart from the top's own):

* Partition, 5 ps. Flat timing read the worst hold inside the partitions
  equal to the partition alone (5.1 ps at FF in both, segment-route-14 in
  cluster-route-21), so nothing beyond the uncertainty is lost across the
  boundary.
* Top, 15 ps. With 5 ps, flat timing read the top's fill and query port
  registers at -2.0 ps where the top alone read at least 5.1 ps, and with
  10 ps at -0.9 ps (cluster-route-21 and -22). The port budgets count from
  the clock arrival at the registers nearest the mean, and with the
  partitions' registers in, flat timing takes another reference. With 15 ps
  flat hold is met with 11.7 ps at the top (cluster-route-23).

Repair aims at the margin only at ends that miss it (the layout tool's
``-hold_missed_only``, in ``tools/hooks/load.tcl``), since padding every
narrow end at each of three steps added buffers that later steps found
unneeded.

The top's scan chains are stitched by the same script as the partition's,
so the flops of one clock gate already follow each other in each chain
(``flow/common/scan_stitch.tcl``), and the order stays. With padding gone,
the chains of hold buffers on scan inputs fall with the rest (section 14.8).

14.3 Power
----------

Full-load standard-cell power at TT was 61.18 mW on release 1.2's layouts,
measured by ``make measure`` on the team's tools (60.96 mW on the open
tools, which left the macros' read data without activity). By group, per
instance on the first recovered layout (power-1), the power sits in:

.. table:: Full-load power by kind of cell (power-1, mW)

   ============================ =========== ====== ====================
   Kind                         Partitions  Top    Note
   ============================ =========== ====== ====================
   Flops (internal mostly)      20.6        1.9    clock pins
   Logic                        18.4        0.2    data switching
   Clock tree buffers           11.3        2.4    BUFx12 most of it
   Clock gates                  6.2         0.3    1,057 a partition
   Hold buffers                 0.01        0.002  on quiet paths
   ============================ =========== ====== ====================

The hold and design-repair buffers that the recovery removes sit on quiet
paths (scan inputs, slow controls and wide buses over the partitions), so
removing them saves cells and area but almost no power. The fixes tried at
the other causes, each measured on the same three windows:

.. table:: Power attempts (full load, standard cells, TT)

   ========= ======================================================= ========= ==========
   Run       Change                                                  Power     Clock
   ========= ======================================================= ========= ==========
   baseline  release 1.2's layouts                                   61.18 mW  19.96 mW
   power-2   cells recovered, power recovery on global routes,       61.28 mW  20.20 mW
             registers drawn together along their clock
   power-3   as power-2, clock trees of BUFx4 and BUFx8 below the    61.16 mW  19.72 mW
             BUFx12 root
   power-4   as power-3, BUFx2 and BUFx4 (477 tree cells a           75.44 mW  33.93 mW
             partition; open tools)
   power-5   as power-2 with the activity of the partition's ports   62.14 mW  20.64 mW
             pricing placement and repair
   power-6   as power-3 without drawing registers together           60.92 mW  19.93 mW
   power-7   as power-6 with the spare cells (the tree took 242      62.01 mW  21.11 mW
             cells a partition, 194 of them leaves)
   power-8   as power-7 with the leaves aimed at 45 ps of slew       60.94 mW  19.77 mW
             (164 tree cells, 130 leaves)
   ========= ======================================================= ========= ==========

Between power-6 and power-7 only the spare cells changed, and the
partition's tree took a third more leaf buffers on the changed placement,
so the clock power of these trees varies by about 1 mW from one placement
to the next. The flow keeps power-8's settings. The goal of 58.12 mW (95%
of the baseline) is missed: what remains is set by the flops' clock pins, the
clock gates and the data switching of the arithmetic, which the layout does
not change. A saving at that scale needs finer clock gating or operand
isolation in the RTL, which this release leaves as it is. The miss stands
in signoff/pending with its figure (section 14.8).

14.4 Clock structure
--------------------

The top's tree is nine to eleven buffers deep, with 419.5 ps of mean
insertion at SS in release 1.2, because the tree builder balances the top's
registers against the partitions' registers: each partition pin sits at
about 207 ps and the partition adds 228 ps inside. Every partition port is
registered inside and budgets half a period on each side, so the top's
registers must stay near the partitions' registers. An earlier top register
would move the same time onto hold at the partitions' inputs and setup at
their outputs. The trunk's buffers are few and shared, so the depth stays.
The structure of both trees is unchanged; only their cells are, BUFx4 and
BUFx8 below the BUFx12 root (section 14.3). The top's tree is built on the
views of the partition of the same build, so it balances against the new
partition's insertion.

14.5 Outline
------------

With the recovered cells, the partition at release 1.2's outline routed at
52.8% of its core (segment-route-13, 10,858.7 um2 of cells, taps and
macros in 20,558.5 um2), below the 54% band of one point. The outline was
derived again as in section 2.1 from that run's routed area: 174.528 x
116.370 um (1.4998:1, 431 rows, 20,310 um2 of die and 20,168.5 um2 of
core), at 53.8% of the core. The spares and the final repairs give 53.9%
routed (section 14.8). The die follows (section 6.1): 357.696 x 284.754 um
(101,855 um2). Pins are placed again by ``flow/pins.py`` on the new edges,
and the supply points and bumps of both sign-off configurations are copied
again from the lists that the power-grid stages write, which derive them
from the 10.24 um stack pitch and the 50 um bump pitch as before.

14.6 Spare cells
----------------

Each level carries a designed set of spare cells for later metal-only ECOs,
in clusters of twelve cells spread over its standard-cell area. Release
1.2's change would have been metal only with them: its revision bit needed
an AO32, and no gate of the top had a spare input.

.. table:: Spare cluster

   ============================ ====== ===================================
   Cell                         Count  Use
   ============================ ====== ===================================
   AO21x1, AO22x1, AO32x1       1 each AND-OR logic, a mux leg
   OA21x2, OA22x2               1 each OR-AND logic (the kit has no x1)
   NAND2xp5, NOR2xp33           1 each NAND and NOR logic
   INVx1, BUFx2                 1 each polarity, a repeater
   DFFHQNx1                     1      a register (not scanned)
   TIELOx1, TIEHIx1             1 each tie-offs of the cluster's inputs
   ============================ ====== ===================================

The partition has 20 clusters (240 cells) and the top 16 in its spine
(192 cells), under 1% of each level's placed instances. Every standard cell
lies within the reach that each level's settings state (35 um in the
partition, 40 um at the top, Manhattan) of a cluster. The spares are placed
after the first global placement and legalized with the rest. The gates
and ties keep their place and size through every later step, and the flop
is left free for the tree builder, with its clock tied off. Every input is
tied to a tie cell of its cluster and every output is open, so a metal-only
ECO reconnects a spare's pins and leaves the rest of the cluster as it is.
Their instances are named ``spare_N_*`` after their cluster, and
``scripts/check_spares.py`` checks the mix, the ties, the open outputs and
the reach on a final DEF.

14.7 Goals
----------

The goals were set in the sign-off configurations and in the project's own
measurements before the first layout run of this release. They are listed
below with release 1.2's figures.

.. table:: Recovery goals

   =============================================== ============ ============ ==========================
   Goal                                            Bound        Release 1.2  Judged by
   =============================================== ============ ============ ==========================
   Cells added by the flow, all levels, spares     22,600       33,953       ``make cell-growth``
   apart
   Hold buffers, all levels                        7,500        15,704       ``make cell-growth``
   Design-repair cells at the top                  1,500        5,383        ``make cell-growth``
   Spare cells, each level                         1% of placed none         ``make cell-growth``
   Cells added, a partition (sign-off)             4,240        5,300        sign-off goals
   Cells added, the top (sign-off)                 6,792        12,752       sign-off goals
   Full-load standard-cell power at TT             95% of the   60.96 mW     ``make measure``
                                                   baseline
   Idle and one-partition power                    15% and 40%  6.0%, 31.5%  ``make measure``
   Partition utilization, routed                   53% to 55%   53.4%        sign-off goals
   Partition aspect                                1.485 to     1.5007       sign-off goals (locked)
                                                   1.515
   Die area                                        103,576 um2  103,576 um2  sign-off goals
   =============================================== ============ ============ ==========================

The sign-off goals of each level count its spare cells in, so each bound is
the level's share of the 22,600 plus its spares (4,000 and 240 for a
partition, 6,600 and 192 for the top). Each own check that judges a goal
was seen to fail on release 1.2's layouts (runs/release_1_3.rst).

14.8 Result
-----------

The clean-checkout run of release 1.3 (commit dd05f55) gives the figures
below, against the goals of section 14.7 (runs/release_1_3.rst, section 6).
Both levels' whole sign-off runs end SIGNOFF PASS (segment-signoff-10 and
cluster-signoff-8), sign-off's goals included.

.. table:: Release 1.3 against its goals

   ============================================ ============ ==============================
   Goal                                         Bound        Release 1.3
   ============================================ ============ ==============================
   Cells added by the flow, all levels          22,600       17,695 (release 1.2: 33,953)
   Hold buffers, all levels                     7,500        5,043 (15,704)
   Design-repair cells at the top               1,500        248 (5,383)
   Spare cells, partition and top               1% each      0.79%, 0.85%
   Cells added, a partition, spares in          4,240        3,235
   Cells added, the top, spares in              6,792        5,897
   Full-load standard-cell power at TT          58.12 mW     60.943 mW, missed (61.182)
   Idle and one-partition power                 15%, 40%     6.4%, 32.1%
   Partition utilization, routed                53% to 55%   53.84%
   Partition aspect                             1.485-1.515  1.4998
   Die area                                     103,576 um2  101,855 um2
   ============================================ ============ ==============================

Setup is met by 36.6 ps in the partition and 55.8 ps at the top at SS, and
hold by 4.8 and 13.8 ps at FF; flat timing meets setup by 28.2 ps and hold
by 5.2 ps, inside the partitions as alone. The drop at the partitions'
stacks reads 1.55% on VSS (1.94% at 1.25 times the power, against 2.0%),
more than release 1.2's 1.34% on the smaller die, and 2.25% with the
partition's own drop against 3%. The power goal stays open in
signoff/pending, with the cause given in section 14.3.

15 Release 1.4 power
====================

Release 1.4 takes the full-load power goal of 58.12 mW, missed by release
1.3 (section 14.3), to its causes in the RTL's enables and in the synthesis
settings that turn enables into clock gates. The function, the bench and
every target of the specification stay as they are, and no clock,
uncertainty, derate, port budget or exception changes.

15.1 Breakdown of release 1.3
-----------------------------

The breakdown is read from release 1.3's final layouts, rebuilt from its
commit's sources with the same figures (60.943 mW at full load, power-9),
on the same three windows of the locked bench. ``make power-groups`` takes
each window's activity from ``make measure``, asks the layout tool for the
power of every leaf instance, and splits it by register group
(``scripts/measure/power_by_group.py``): a group's flops (their internal
power, which the clock pin and the D input set, and the switching of their
outputs), its clock gates, the tree buffers that carry its clock (shared by
the flops below each buffer), and the logic whose outputs reach only its
registers (logic reaching several groups is shared evenly). The groups add
up to the measurement's standard-cell total in each window. A partition
group's bits and gates are one copy's, its power the four copies' sum. The
duty of a group is the mean over its bits of the gated clock's pulses per
clock cycle; an ungated bit counts 1. Tables are printed by
``scripts/measure/group_table.py`` from the CSV files.

.. table:: Release 1.3 power by kind of cell and window (power-9, mW)

   ========================== =============== =============== ============== ======== ======== =======
   Kind                       Partitions full Partitions idle Partitions one Top full Top idle Top one
   ========================== =============== =============== ============== ======== ======== =======
   Flops, clock and internal  17.83           0.09            4.57           1.85     1.55     1.85
   Flops, output switching    2.81            0.00            0.73           0.04     0.00     0.03
   Clock gates                6.33            0.01            1.59           0.30     0.09     0.30
   Tree below and above gates 10.50           0.17            2.75           2.64     1.72     2.64
   Logic                      18.44           0.22            4.90           0.21     0.02     0.18
   All standard cells         55.91           0.51            14.54          5.03     3.39     5.00
   ========================== =============== =============== ============== ======== ======== =======

In the partitions, the flops' clock pins, the clock gates and the tree take
34.7 of the 55.9 mW and the logic 18.4 mW. In idle the top holds 3.39 of
3.90 mW, in its ungated port and configuration registers and the tree above
them.


.. table:: Release 1.3's largest register groups in the partitions, full load (power-9, four copies, mW)

   ===================================== ==== ===== ===== ===== ======== ==== ===== =====
   Group                                 Bits Gates Duty  Flops Gates mW Tree Logic Total
   ===================================== ==== ===== ===== ===== ======== ==== ===== =====
   u_value_accumulator.accumulator       1536 224   0.124 3.01  1.05     1.72 4.79  10.57
   u_value_accumulator.update_total      136  20    0.988 1.47  0.34     0.16 2.38  4.36
   u_value_accumulator.product_magnitude 224  32    0.988 1.71  0.50     0.29 1.75  4.24
   gen_lane[*].u_lane.product_fine       176  26    0.988 1.41  0.40     0.22 1.25  3.29
   gen_lane[*].u_lane.partial_sum        66   11    0.988 0.64  0.15     0.08 1.65  2.53
   gen_lane[*].u_lane.partial_carry      66   12    0.988 0.60  0.15     0.08 1.64  2.48
   u_result.result_mantissa              1536 220   0.002 0.10  0.39     1.74 0.04  2.27
   u_value_reorder.lane_data             128  19    0.988 1.37  0.34     0.17 0.35  2.23
   u_key_reorder.lane_data               128  19    0.988 1.19  0.30     0.15 0.54  2.19
   u_bank_array.key_read_data            256  40    0.494 1.42  0.37     0.33 0.01  2.12
   gen_lane[*].u_lane.key_word           128  19    0.988 1.29  0.30     0.15 0.10  1.85
   u_result.result_data                  192  1     1.000 1.03  0.00     0.71 0.03  1.77
   u_value_accumulator.product_shift     64   10    0.988 0.97  0.18     0.08 0.28  1.52
   u_query_buffer.query_word             64   10    0.988 0.62  0.14     0.08 0.47  1.31
   gen_lane[*].u_lane.dot                66   10    0.988 0.52  0.15     0.08 0.35  1.10
   gen_lane[*].u_lane.product_coarse     48   9     0.988 0.43  0.12     0.06 0.40  1.01
   u_score.product_terms                 147  22    0.247 0.30  0.14     0.18 0.26  0.88
   u_query_buffer.spare                  512  76    0.002 0.02  0.13     0.58 0.00  0.74
   u_query_buffer.current                512  74    0.002 0.02  0.13     0.59 0.00  0.74
   tile_data_q                           256  37    0.000 0.00  0.06     0.32 0.00  0.39
   ===================================== ==== ===== ===== ===== ======== ==== ===== =====

.. table:: Release 1.3's largest register groups at the top, full load (power-9, mW)

   ========================= ==== ===== ===== ===== ======== ==== ===== =====
   Group                     Bits Gates Duty  Flops Gates mW Tree Logic Total
   ========================= ==== ===== ===== ===== ======== ==== ===== =====
   u_fill_port.beat_data     256  0     1.000 0.37  0.00     0.18 0.00  0.55
   u_query_port.beat_data    256  0     1.000 0.37  0.00     0.17 0.00  0.54
   u_fill_port.data_field[*] 512  74    0.000 0.00  0.05     0.46 0.00  0.51
   u_merge.sample_value[*]   96   15    0.124 0.03  0.02     0.07 0.04  0.16
   u_output_buffer.out_data  256  38    0.008 0.01  0.02     0.12 0.00  0.15
   u_query_port.void_flags   64   0     1.000 0.09  0.00     0.05 0.00  0.14
   u_merge.scaled_value[*]   96   17    0.124 0.03  0.02     0.06 0.01  0.11
   u_merge.shift_value[*]    96   17    0.124 0.03  0.02     0.06 0.00  0.11
   ========================= ==== ===== ===== ===== ======== ==== ===== =====

.. table:: Release 1.3's clock gates in the partition by enable duty, full load (power-9; gate power of four copies)

   =========== ===== ==== =========== =======
   Enable duty Gates Bits Bits a gate Gate mW
   =========== ===== ==== =========== =======
   0.0 to 0.1  493   3365 6.8         0.88
   0.1 to 0.5  355   2379 6.7         1.93
   0.5 to 0.9  0     0    -           0.00
   0.9 to 1.0  209   1684 8.1         3.52
   All         1057  7428 7.0         6.33
   =========== ===== ==== =========== =======


15.2 Causes and fixes
---------------------

Each cause below was read in the tables of section 15.1 and, for the
registers, in the RTL. Savings are full-load standard-cell power at TT of
the cluster; a fix was judged on the partition at global route with release
1.3's top (release 1.4 run record, section 3) against release 1.3's
partition at the same stage (61.340 mW, power-10), before it went to
routing.

.. table:: Power plan by cause (full load)

   ================== ============================================ ============================================ ===========
   Item               Cause as read                                Fix                                          Expected
   ================== ============================================ ============================================ ===========
   Gate granularity   Synthesis sized each inferred gate by its    One gate for every bit of an enable, up to   -5 to -7 mW
                      drive: 1,057 ICGx1 of seven bits a partition 1,024, and the tree behind each gate built
                      on 88 enable nets (up to 59 gates on one     by layout (the bits behind one gate are a
                      net). Every gate's clock pin toggles in      bound of the synthesis script). Gates behind
                      every cycle (6.33 mW), 209 gates whose       a low duty then stop their whole subtree,
                      enables are high in over 90% of cycles cost  and a high-duty enable costs one gate
                      3.52 mW, and the tree above 493 gates of     instead of up to 59.
                      duty under 0.1 toggles in every cycle (1.74
                      mW above the 220 gates of
                      ``u_result.result_mantissa`` alone).
   Unused loads       ``u_result.result_data`` and                 The read register loads only when its block  -1.7 mW
                      ``result_exponent`` (196 bits) load          select or the result register changed since
                      ``result_mantissa[result_block]`` in every   its last load, and holds otherwise. It then
                      cycle, though the result changes once a walk holds in every cycle what an every-cycle
                      and the merge reads 64 blocks of it (1.03 mW load gives, which an assertion compares in
                      of flops and 0.71 mW of tree).               the bench runs.
   Other registers    The accumulator's 64 x 24 bits load one      None. Each already loads only with valid     none
                      block of eight at a time (duty 0.124). The   data or a used value. Holding the lanes'
                      lanes' and the accumulator's pipeline stages stages in the 1.2% of cycles without valid
                      load with their valid (0.988 in the          data saves at most 0.2 mW.
                      sustained window), the running maximum and
                      sum (``u_softmax.total``, 0.371, 0.20 mW)
                      with their step, and ``key_read_data``
                      (0.494) only in the cycle after a walk read.
   Operand isolation  The FP8 multipliers (lane products and       None. The inputs of each unit are registers  none
                      partial sums, 6.2 mW of logic), the          that load only with valid data, so the logic
                      accumulator's products and shifts (4.5 mW),  behind them is already still when no valid
                      the exp2 table and interpolation             result is taken. An isolation AND on the
                      (``u_softmax``, 0.3 mW) and the top's        lanes' critical paths would save at most the
                      log-sum-exp merge (``u_merge``, 0.1 mW)      1.2% of cycles without valid data (about
                      switch with their operands, which change in  0.15 mW).
                      98.8% of the sustained window.
   Accumulator D pins The 1,536 accumulator flops of a partition   None in this release. An AND per bit (1,536  not pursued
                      share one adder output per element, so the D cells a partition) would cost about what it
                      pins of the seven blocks that do not load    saves.
                      switch too (3.0 mW of flop internal power at
                      duty 0.124).
   Top share          The top's 5.03 mW: the ungated port          Coarser gates at the top as well (the same   -0.5 mW
                      registers ``beat_data`` of both ports (1.09  synthesis setting). The port registers stay
                      mW, loaded in every cycle), the tree above   ungated, because their enable would come
                      the 74 gates of the fill port's              from the input port within its budget.
                      ``data_field`` at duty 0.000 (0.46 mW) and
                      the merge (0.6 mW in all).
   ================== ============================================ ============================================ ===========

15.3 Clock tree after coarser gating
------------------------------------

With 74 gates a partition instead of 1,057 the tree builder builds a tree
behind each gate: at global route the partition's tree has 613 buffers
(11 BUFx12, 432 BUFx8, 170 BUFx4) on 7,442 sinks, against 164 buffers and
130 leaves in release 1.3. The tree's cells are more, but below gates of
low duty they stop: the tree's power at global route fell from 10.65 to 9.50
mW and the gates' from 6.41 to 0.98 mW (power-11). On the routed partition
the mean insertion at SS is 285.1 ps against 267.9 ps in release 1.3
(skew 28.8 against 23.8 ps), the partitions' clock pins at the top arrive
at 197 to 210 ps against 174 to 176 ps, and the top's registers, which its
tree balances against the partitions' as before (section 14.4), at 493.9
ps mean against 426.8 ps. The flow's clock-tree settings stay as in release
1.3.

An enable now reaches a gate whose clock arrives earlier than its flops'
by the subtree's insertion, so its setup at the gate is tighter: the
layout tool times each gate's enable against the gate's own clock pin at
SS, as it did before, and synthesis reports its estimate without the tree
behind the gates (tools' notes, section 4).

15.4 Outline
------------

With fewer gates and the same flops the partition routed at 52.9% of
release 1.3's core (10,675.8 um2 in segment-route-22), below the band of
one point around 54%. The outline is derived again as in section 14.5 by
``scripts/outline.py --routed``: 172.800 x 115.290 um (1.4988:1, 427 rows,
19,922.1 um2 of die and 19,782.1 um2 of core), at 53.97%. The die follows:
354.240 x 282.522 um (100,081 um2, from 101,855). Pins are placed again by
``flow/pins.py``, the partition's supply points (17 columns at the 10.24 um
stack pitch, from 18) and the top's bumps are copied again into both
sign-off configurations from the lists that the power-grid stages write.

15.5 Review
-----------

The plan was reviewed once by a reviewer who had no part in it and read
only the specification and this section; the findings, and the test or run
that covers each, are in the design review results, section 6.

15.6 Goals
----------

The goals were set before the first layout run of this release was
committed, in the sign-off configurations (the die) and in the project's
own measurements (the others stood as set for release 1.3). Each own check
that judges one fails on release 1.3's layouts or on its bad inputs
(``make test-measure``, ``make test-check-spares``); the power goal fails on
release 1.3's layouts (60.943 mW against 58.12 mW, power-9).

.. table:: Release 1.4 goals

   =============================================== ============ ============ ==========================
   Goal                                            Bound        Release 1.3  Judged by
   =============================================== ============ ============ ==========================
   Full-load standard-cell power at TT             58.12 mW     60.943 mW    ``make measure``
   Idle and one-partition power of full load       15% and 40%  6.4%, 32.1%  ``make measure``
   Flops behind clock gates                        95%          96.0%        ``make measure``
   No macro enabled in idle                        0 of 36      0            ``make measure``
   Cells added by the flow, all levels, spares     22,600       17,695       ``make cell-growth``
   apart
   Hold buffers, all levels                        7,500        5,043        ``make cell-growth``
   Design-repair cells at the top                  1,500        248          ``make cell-growth``
   Spare cells, each level                         1% of placed 0.79%, 0.85% ``make cell-growth``
   Partition utilization, routed                   53% to 55%   53.84%       sign-off goals
   Partition aspect                                1.485 to     1.4998       sign-off goals (locked)
                                                   1.515
   Die area                                        101,855 um2  101,855 um2  sign-off goals
   Drop at the partitions' stacks at 1.25 x power  2.0%         1.94% (VSS)  ``make stack-drop``
   =============================================== ============ ============ ==========================

15.7 Result
-----------

The clean-checkout run of release 1.4 gives the figures below, against the
goals of section 15.6 (release 1.4 run record, section 6). Both levels'
whole sign-off runs end SIGNOFF PASS (segment-signoff-11 and
cluster-signoff-9), sign-off's goals included, and ``make signoff`` exits
0. Its layouts (segment-route-24 and cluster-route-33) are equal in every
figure to segment-route-23 and cluster-route-32 of the working tree.

.. table:: Release 1.4 against its goals

   ============================================ ============ ==============================
   Goal                                         Bound        Release 1.4 (release 1.3)
   ============================================ ============ ==============================
   Full-load standard-cell power at TT          58.12 mW     50.696 mW (60.943)
   Idle and one-partition power of full load    15%, 40%     5.4%, 30.9% (6.4%, 32.1%)
   Flops behind clock gates                     95%          96.78% (96.03%)
   Macros enabled in idle                       none         0 of 36 (0)
   Cells added by the flow, all levels          22,600       20,068 (17,695)
   Hold buffers, all levels                     7,500        4,916 (5,043)
   Design-repair cells at the top               1,500        21 (248)
   Spare cells, partition and top               1% each      0.80%, 0.86% (0.79%, 0.85%)
   Cells added, a partition, spares in          4,240        3,809 (3,235)
   Cells added, the top, spares in              6,792        5,974 (5,897)
   Partition utilization, routed                53% to 55%   53.97% (53.84%)
   Partition aspect                             1.485-1.515  1.4988 (1.4998)
   Die area                                     101,855 um2  100,081 um2 (101,855)
   Drop at the stacks at 1.25 times the power   2.0%         VSS 1.58%, VDD 1.04% (1.94%)
   ============================================ ============ ==============================

The power is measured on the final layouts with the same bench windows and
route as release 1.3's. By kind of cell and by register group it changed as
listed below (``make power-groups`` on both).

.. table:: Full-load power by kind of cell, release 1.3 (power-9) and 1.4 (power-15), and release 1.4 in idle (mW)

   ========================== ============== ============== =================== ======= ======= ============
   Kind                       Partitions 1.3 Partitions 1.4 Partitions 1.4-idle Top 1.3 Top 1.4 Top 1.4-idle
   ========================== ============== ============== =================== ======= ======= ============
   Flops, clock and internal  17.83          16.69          0.09                1.85    1.48    1.18
   Flops, output switching    2.81           3.03           0.00                0.04    0.03    0.00
   Clock gates                6.33           0.92           0.00                0.30    0.08    0.01
   Tree below and above gates 10.50          8.81           0.20                2.64    1.45    0.99
   Logic                      18.44          18.01          0.21                0.21    0.20    0.02
   All standard cells         55.91          47.45          0.51                5.03    3.25    2.21
   ========================== ============== ============== =================== ======= ======= ============


The partitions' groups that changed most are listed below.

.. table:: Partition groups that changed most at full load, release 1.3 (power-9) and 1.4 (power-15), four copies (mW)

   ================================= ========= ========= ======== ======== ====== ====== ======
   Group                             Gates 1.3 Gates 1.4 Duty 1.3 Duty 1.4 mW 1.3 mW 1.4 Change
   ================================= ========= ========= ======== ======== ====== ====== ======
   u_result.result_mantissa          220       2         0.002    0.002    2.270  0.244  -2.026
   u_result.result_data              1         1         1.000    0.017    1.774  0.132  -1.642
   u_value_accumulator.accumulator   224       8         0.124    0.124    10.567 9.344  -1.224
   u_query_buffer.current            74        1         0.002    0.002    0.736  0.075  -0.661
   u_query_buffer.spare              76        4         0.002    0.002    0.739  0.109  -0.630
   (outputs)                         0         0                           1.409  0.859  -0.550
   tile_data_q                       37        1         0.000    0.000    0.388  0.049  -0.339
   u_value_accumulator.product_shift 10        1         0.988    0.988    1.519  1.248  -0.270
   gen_lane[*].u_lane.product_fine   26        1         0.988    0.988    3.287  3.107  -0.180
   u_score.product_terms             22        1         0.247    0.247    0.876  0.702  -0.174
   All groups                                                              55.908 47.447 -8.461
   ================================= ========= ========= ======== ======== ====== ====== ======


The partition's gates by the duty of their enables are listed below.

.. table:: Release 1.4's clock gates in the partition by enable duty, full load (power-15; gate power of four copies)

   =========== ===== ==== =========== =======
   Enable duty Gates Bits Bits a gate Gate mW
   =========== ===== ==== =========== =======
   0.0 to 0.1  31    3564 115.0       0.08
   0.1 to 0.5  29    2379 82.0        0.36
   0.5 to 0.9  0     0    -           0.00
   0.9 to 1.0  15    1490 99.3        0.48
   All         75    7433 99.1        0.92
   =========== ===== ==== =========== =======


The saving is where the plan put it. The gates' own power fell from 6.33
to 0.92 mW in the partitions, and the tree's from 10.50 to 8.81 mW, though
it has 643 buffers a partition against 164, because the subtrees behind the
gates of low duty stop. The read register saved 1.64 mW. The top saved 1.79
mW, more than the 0.5 mW planned, because synthesis now also gates the query
port's 256 data bits (0.544 to 0.029 mW) besides the fill port's fields.
The logic's 18 mW is the arithmetic's own work and stays. Full-load power
at global route and on the final layouts differ by 1 to 2 mW, and the two
final layouts of section 15.4 by 0.8 mW in the tree, so the figures of
section 15.2 are a guide and not a bound.

Setup is met by 44.9 ps in the partition and 40.9 ps at the top at SS, and
hold by 5.3 and 13.2 ps at FF. Flat timing meets setup by 29.6 ps and hold
by 6.0 ps inside the partitions and 10.3 ps at the top. The power goal's row
has left signoff/pending.

16 Release 1.5 layout
=====================

Release 1.5 changes only the top's logic (run record of release 1.5), so
both levels were laid out again from synthesis with the settings of release
1.4. The partition's DEF is equal to that of a rebuild of release 1.4
(segment-route-26), and its figures are those of section 15. The top's
figures against release 1.4's are listed below.

.. table:: The top, releases 1.4 and 1.5

   =================================== =================== ===================
   Figure                              Release 1.4         Release 1.5
   =================================== =================== ===================
   Cells at synthesis                  16,437              16,305
   Placed cells                        22,411              22,517
   Cells added, with spares            5,974               6,212
   Hold buffers at the top             2,320               2,310
   Design repair at the top            21                  293
   Setup at SS, top alone              +40.9 ps            +31.0 ps
   Hold at FF, top alone               +13.2 ps            +12.8 ps
   Flat setup at SS                    +29.6 ps            +39.6 ps
   Flat hold at FF, at the top         +10.3 ps            +8.8 ps
   Clock insertion, clk at SS          493.8 ps            476.3 ps
   Worst static drop in sign-off       0.71%               0.82%
   Flops behind clock gates (all)      96.78%              96.04%
   Full-load standard-cell power       50.696 mW           51.038 mW
   Idle standard-cell power            2.721 mW            3.117 mW
   =================================== =================== ===================

The event crossing's counters left synthesis (132 cells fewer). Synthesis
gave the top 50 clock gates for 3,037 bits and left 268 bits without one
because their enable was late or untimed, among them the query port's 256
data bits, which release 1.4's synthesis had gated keeping a multiplexer.
That group now draws 0.531 mW in every window against 0.030 mW (make
power-groups on both releases' final layouts), which is most of the rise in
idle power. Every goal is still met, and no synthesis setting was changed to
win it back.
