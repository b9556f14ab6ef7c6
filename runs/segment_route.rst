=====================================
Partition clock tree, routing and GDS
=====================================

1 Runs
======

The placed partition (LANES = 2, 177.984 x 120.960 um) was taken through the
clock tree, global and detailed routing, fill, extraction and the GDS merge,
and timed at SS and FF in both modes with the extracted parasitics. Each stage
took seconds (two minutes from floorplan to GDS on eight threads), so every
change below was run through the whole flow.

The tree came out balanced at the first run, with the enable flop of the root
clock gate on the ungated branch and no hand work. The tree builder reported
a latency of 255.6 to 268.0 ps on placement estimates, and
``scripts/clock_arrival.tcl`` on the routed partition gives this at SS:

.. code-block:: text

   corner      min     mean      max     skew   port_off  farthest port register
   ss      227.5    235.2    250.9     23.4       15.7  clock_enable$_DFF_P_ at 250.9

Global routing left no edge short of tracks, and the router ended with no
violation after five iterations. The tools' own lines are kept in
``tools/logs/routing.txt``.

2 Port buffers
==============

The first sign-off timing run on the routed partition failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between:
           bist_clear, bist_compare, bist_enable, bist_write, result_taken and 3 more

These inputs fed gates straight from the pin. Every port now gets a buffer of
its own at the start of detailed placement (``buffer_ports``), which the top
takes as well. The placed setup slack rose from 42.1 to 61.6 ps, because the
repair that follows sizes the port paths afresh.

3 Repair on routed wires
========================

After detailed routing the FF hold slack read 6.3 ps in the flow and 7.1 ps in
sign-off, against the 10 ps margin that the partition keeps for the top's flat
timing. The detailed routing stage now extracts the routed wires, repairs
setup and hold with the same margins as before the route, and routes the
changed nets again. That added 1,163 hold buffers, mostly on scan shift paths
and on inputs whose minimum delay is 0.

The figures of the three routed runs are listed below (flow timing with
extracted parasitics; sign-off where it ran).

.. table:: Routed partition

   ============================= =========== ========== ========== ========== =========
   Run                           Setup SS    Hold SS    Hold FF    Cells      Util.
   ============================= =========== ========== ========== ========== =========
   First route                   +52.3 ps    +25.0 ps   +7.7 ps    --         --
   Port buffers                  +41.2 ps    +16.8 ps   +6.3 ps    33,936     51.6%
   Sign-off of that run          +46.4 ps    --         +7.1 ps    33,936     51.6%
   Repair on routed wires        +41.2 ps    +31.1 ps   +11.7 ps   35,099     51.9%
   ============================= =========== ========== ========== ========== =========

Sign-off compared with the flow within 6 ps on setup and 1 ps on hold, and read
the clock tree as the flow did (mean 235.8 ps at SS, skew 22.3 ps, port
offset 15.8 ps, clock slew 26.7 ps at TT).

4 Sign-off
==========

The whole sign-off run on the port-buffer layout passed every check except
``record``, which needs a first run with ``--record``. The run on the final
layout, with ``--record``, ended ``SIGNOFF PASS attn_segment`` (27 checks
passed, the others not applicable: frozen, antenna, rebuilt, levels, goals and
record's first run). Its main figures are listed below.

.. table:: Partition sign-off, final layout

   ================================ ==================
   Figure                           Value
   ================================ ==================
   Setup slack, SS                  +46.3 ps
   Hold slack, SS / TT / FF         +30.3 / +17.8 / +11.2 ps
   Clock latency, SS                235.8 ps
   Clock skew                       22.3 ps
   Port register offset             15.8 ps (limit 44.4)
   Clock slew, TT                   26.7 ps (limit 60)
   Static drop                      0.26% (limit 0.4%)
   Power, full load                 27.3 mW (macros 13.3)
   Placed cells, utilization        35,099, 51.9%
   Wire length                      260 mm
   ================================ ==================

The run took 36 minutes with eight jobs. DRC ran on 47 of the die's 234
windows and found nothing beyond the 12 rules that stock blocks break. LVS
traced every wire to the cells' pins, with the memory macros as black boxes.

5 Scan enable at the clock gates
================================

After the sign-off run the scan swap stage was changed to join every clock
gate's test enable to ``scan_en``. The partition rebuilt with it reads setup
+39.1 ps at SS, hold +11.6 ps at FF, 33,921 cells at 51.7% and a port
register offset of 18.2 ps, with a tree of 257 buffers (146 before). Its
sign-off run above no longer stands for the current scripts, and the top's
run also found it older than the cluster RTL that its bench reads, so it
must run again.

6 Open
======

The routed utilization is 51.9%, below the 54% +- 2 that the outline was
derived for, because the synthesized netlist at LANES = 2 came out smaller
than the projection. The outline is set again at RTL freeze.

The VSS M5 straps of the partition grid end 23 nm outside the die at the north
and south edges, where they enclose the vias to the edge rails. Routing, DRC
and LVS passed with them. Where the partitions meet the spine, the top's own
DRC run judges them.
