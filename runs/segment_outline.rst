======================================
Partition outline from first synthesis
======================================

1 Run
=====

The partition RTL was synthesized at full size as soon as it linted, with
LANES = 4 (its default), the SS LVT and SLVT libraries and the macro view
without internal power. The cell count came out well above the plan's
estimate of 28,000, so the outline was derived again from the netlist.

The counts of that first netlist and of the same RTL at the other lane
counts are listed below.

.. table:: First synthesis by lane count

   ====== ======== ========== =============== =========================
   LANES  Cells    Registers  Area (um2)      Outline (um)
   ====== ======== ========== =============== =========================
   2      28,587   8,025      10,175.1        183.168 x 120.960
   3      33,739   8,726      10,909.0        190.080 x 129.600
   4      38,781   9,421      11,636.8        196.992 x 129.600
   ====== ======== ========== =============== =========================

The area includes the eight macros at their Liberty area (5,503.8 um2).

2 Derivation
============

``scripts/outline.py`` takes the synthesized cell report and sizes the core
for 54% utilization on the routed partition. The placed cells are the scan
netlist (each flop replaced by its mux-D twin) grown by 1.15 to routing, plus
five hold buffers at each of the 74 inputs of every macro, the taps, and the
macros at their LEF size. Width steps of 1.728 um and height steps of 8.64 um
keep the outline on the site, row, M6 and M7 grids, so mirrored copies stay
on track. The derivation for LANES = 4 is given below.

.. table:: Outline at LANES = 4

   ============================ ============
   Item                         Area (um2)
   ============================ ============
   Logic cells                  6,133.0
   Scan netlist                 6,819.8
   Grown by 1.15                7,842.8
   Macro hold buffers           215.8
   Macros                       5,617.9
   Outline                      196.992 x 129.600 um (1.52:1)
   Utilization, routed          53.9%
   ============================ ============

The eight macros take 133.76 um of the 196.992 um north edge, which leaves
pin channels of 15.8 um between the facing pairs.

3 Since then
============

The RTL has changed since. At the last run it gave 36,706 cells at LANES = 4
(26,985 at 2 and 31,770 at 3), for which the same script gives 190.080 x
129.600 um. The outline was kept, because the placed design still projects
52.9% routed utilization, inside 54% +- 2, and the outline is frozen only at
RTL freeze. ``scripts/check_floorplan.py`` fails CI once the RTL drifts out
of that band, which is the cue to derive it again.
