===============================
Top clock tree, routing and GDS
===============================

1 Reset bounds behind the tree
==============================

The first clock tree of the top missed setup at SS on three outputs:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: out_valid (output port clocked by clk)
        529.9  529.9   clock network delay (propagated)
        100.0  629.9 v input external delay
               999.4   data arrival time
       1333.9 1333.9   max_delay
       -445.0  888.9   output external delay
              -110.5   slack (VIOLATED)

The bound from ``rst_n`` to the outputs is a ``set_max_delay
-ignore_clock_latency``, meant to give the assertion one core period from pin
to pin on top of the output budget. Behind the tree the input delay counts
from its reference register, and that register's clock arrival (about 500 ps
at SS) stays in the launch, while the bound's capture has none. The pin-to-pin
allowance had shrunk from 789 ps to under 300 ps. The constraint was wrong,
not the logic: both reset bounds (``rst_n`` to the outputs, ``presetn`` into
the core clock) now add the latest mean arrival of their input's clock back,
which is 0 before the tree, so the allowance is the same at every stage.

2 M7 over the partitions
========================

Global routing of the top then failed: 99 nets had to cross the edge of the
area from (187.0, 263.3) to (230.8, 293.8) um, over u_seg1 below the north
edge, and the router counted no track across it. The router's lines for this
and the runs below are kept in ``tools/logs/routing.txt``. The fill pins stand on the north edge above the partitions, and their wires
can only cross a partition on M7. The grid joined each partition's M6 pins to
the M8 straps above them by via stacks along their whole length, and each
stack's M7 landing ran the width of the partition, so M7 had no vertical track
left over any partition. The partitions' M6 pins are now joined to M8 through
M7 straps that cross them (0.544 um, a VDD and VSS pair every 5.12 um), with
vias only at the crossings, which leaves 75% of M7 free. With a pair every
10.24 um the lumped drop estimate on VSS read 1.93%; at 5.12 um it reads
1.74%, inside the top's 2.0%.

Global routing still overflowed at the north and south edges, where pins that
stood under an M7 strap had to step sideways over a partition, which no layer
allows. The north and south pins now keep clear of the tracks under the
straps. The router then left 127 violations, all at the west and east edges:
shorts on M5 between neighbouring query pins (``query_data[0]`` and
``query_data[1]`` at x = 0.048 um) and M6 spacing between pins and the spine's
VDD straps. Query and output pins stood two M6 tracks apart, and the vias of neighbours
down to M5 at the die edge collided. Some pins also lay on the spine's M6
straps. The spine's pins now spread over its whole height, as far apart as
the free tracks allow (up to three), clear of the straps. The router then
closed with no violation.

3 Repair on routed wires
========================

After detailed routing the top missed hold at FF by 4.1 ps on input ports
into the fill port register (``fill_data[146]`` to ``u_fill_port.beat_data``),
whose registers sit 35 ps after the mean arrival that their input delay counts
from. The repair on extracted wires, which the partition takes as well, cured
it with 1,477 hold buffers (1,349 on the last layout).

The figures of the runs are listed below.

.. table:: Top runs

   =============================== =========== ========== ========== ========== ===========
   Run                             Setup SS    Hold FF    Overflow   Router     Cells
   =============================== =========== ========== ========== ========== ===========
   First tree                      -104.9 ps   +10.0 ps   --         --         --
   Reset bounds, global route      --          --         failed     --         --
   M7 straps                       --          --         1,578      --         --
   M7 straps, pins clear           +47.5 ps    +10.0 ps   9          127        --
   Spine pins three tracks apart   +38.9 ps    +10.0 ps   11         49         --
   Pins clear of spine straps      +58.0 ps    -4.1 ps    11         0          30,031
   Repair on routed wires          +58.2 ps    +9.3 ps    11         0          31,508
   Final partition views           +49.6 ps    +10.7 ps   --         0          32,084
   Port buffers kept, new RTL      +48.3 ps    +13.1 ps   18         0          32,501
   =============================== =========== ========== ========== ========== ===========

Setup and hold from the first tree to the last row are the flow's, on
placement estimates up to the router and on extracted parasitics after it.
The overflow left at the end of global routing lies on edges that still have
free tracks, which the router used.

4 Port buffers
==============

The first whole sign-off run of the top failed ``electrical`` on one port
(``apb_penable`` drove logic with no buffer between) and ``crossings`` on 255
clock crossings that the configuration did not list. Its LVS found the two
mirrored partitions out of place in the GDS (section 5).

``buffer_ports`` passes over a port that already drives a lone buffer, here
one that the scan enable's design repair had put in, and setup repair later
removed that buffer. At the top, such buffers are now kept as they stand (279
of them). Keeping every port buffer instead, those that ``buffer_ports`` adds
included, left its smallest buffer on long output wires and lost about 90 ps of
setup on ``fill_ready`` and ``out_valid``, so that was not kept. The crossings
are listed in the top's configuration, with their schemes: synchronizers for
the status levels, handshakes and error toggles, the reset scheme for the APB
reset into the core, and qualified data for the commit data, the MBIST fail
flags and the MBIST refusal.

5 Mirrored partitions in the GDS
================================

KLayout's DEF reader resolved the partition's LEF path from the DEF's folder,
found no file, and placed an empty stand-in of no size, so each MX copy was
mirrored about its origin instead of its height. ``flow/gds_merge.py`` now
gives every LEF an absolute path and stops when a master of the DEF has no
LEF.

6 Flat timing
=============

``scripts/flat_timing.tcl`` reads the top's and the partition's routed
netlists, links them as one design, and reads each level's parasitics (the
partition's once for each of the four instances). On the last layout, in
functional mode, it reads setup +41.2 ps at SS and hold +27.6 ps at SS and
+11.7 ps at FF, the worst setup path being the partition's own. Shift mode
meets setup by 1.46 ns.

7 Sign-off of the top
=====================

The whole run on the layout of the row "Port buffers kept, new RTL" ended
``SIGNOFF FAIL attn_cluster``, 25 checks passed, in 84 minutes. Setup slack
read +49.1 ps and hold +12.8 ps, the clock 424 ps of mean latency with 23.6 ps
of skew and a port register offset of 12.9 ps. Static drop read 0.72% at the
bump sources, which with the partition's 0.26% stays inside the 2.4% that the
two levels share, at 120.8 mW. Crossings passed with the entries above. The
failing items are these:

.. code-block:: text

   FAIL  drc     rule/V6.S.1-2-3: 43459 of 'Min. spacing between V6 : 45nm'
                 rule/M7.W.2: 51 of 'Max. horizontal width of M7 : 640nm'
                 rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'
   FAIL  levels  attn_segment: report.json says PASS, but changed since: rtl/cluster_output_buffer.sv
   FAIL  gatesim final/test=errors: BENCH FAIL result 18 (refused, zeros) dimension 0:
                 got 0xbeb4 expected 0x0000
   ERROR coverage run test=errors of attn_cluster_tb does not pass (same line)

Every V6 and M7 marker lies in the spine (y 120 to 173 um), none over the
partitions. They come from the spine's via stacks from M6 to M8: their cuts
stand closer than 45 nm, and each stack's M7 landing is a horizontal bar
along the M6 strap, wider than M7 allows. The partitions' M7 straps, with
vias at their crossings, give neither. The cure is the same joint in the
spine, through M7 straps. The M4 markers lie inside the south-east
partition, where the partition's own run checked only 47 of its 234 windows.
``levels`` fails because the partition's run read the older output buffer
RTL. The bench passes on the RTL, and the synthesized netlist passes
``test=errors`` from every start, while the final netlist and the coverage
build fail it alike. The testbench file was being edited while the run went
on, so this is left to the bench's owner.

8 Scan enable at the clock gates
================================

After the run the scan swap stage was changed to join every clock gate's
test enable to ``scan_en``. Both levels were rebuilt with it on the current
RTL. The partition reads setup +39.1 ps, FF hold +11.6 ps and a port register
offset of 18.2 ps at SS. The top reads setup +53.7 ps and FF hold +10.0 ps,
and its mean arrival rises to 460.7 ps at SS, matching the partitions' later
insertion. Timed flat, hold at FF drops to +3.7 ps on the top's input ports,
whose budget then counts from a mean that takes in the partitions' registers.
Neither level has been signed off in this state.

9 Open
======

The drop estimate lumps each partition's current at one node, as before. The
spine's M6 to M8 joint breaks V6 spacing and the M7 width limit, and the M4
markers inside the partition are not yet traced. The partition's sign-off
must run again on the current RTL and scan stage before the top's.
