=================================
Partition grid and drop estimate
=================================

1 Cause
=======

The first placed partition (outline 196.992 x 129.600 um) carried the
partition grid with M5 and M6 straps every 5.4 um. The floorplan-stage drop
estimate, on a rough placement at an activity of 0.2 with each macro at
1.63 mW (the budgeted 1.5 mW and its view's leakage), read 0.57% on VDD and
0.67% on VSS, over the partition's share of 0.4%.

The worst nodes sat on the bottom row, whose supply rail lies on the core
edge and gets no via up to M5, and on clusters of clock gates in the pin
channels. The excerpts are kept in ``tools/logs/drop_estimates.txt``.

2 Fix
=====

The straps were halved in pitch (2.7 um on M5 and M6), and the rows start
0.54 um above the south edge, so the edge rail has its vias. The M6 straps,
which are the partition's supply pins, are now placed symmetric about the
partition's middle, so an MX copy puts each net's straps where an upright
copy has them. The top's M8 then lies on them net on net in both rows.

The estimates before and after are listed below. The partition drew 48.3 mW
in the first estimate and 46.2 mW with the last RTL.

.. table:: Drop estimate of the partition

   ================================ ========== ==========
   Grid                             VDD (%)    VSS (%)
   ================================ ========== ==========
   M5, M6 pitch 5.4 um              0.57       0.67
   M5, M6 pitch 2.7 um, row margin  0.38       0.21
   Symmetric M6 pins                0.25       0.21
   Same grid, last RTL              0.21       0.20
   ================================ ========== ==========

3 Open
======

The estimate gives each clock gate 10 uW in place of its whole branch,
because before the clock tree a gate drives all its registers. Activity is a
flat 0.2, not the sustained workload. Sign-off's drop at full-load power is
still to be run on the routed partition.
