===========
Spare cells
===========

1 Spare set
===========

Both levels now carry clusters of tied spare cells for metal-only ECOs.
``flow/common/spare_cells.tcl`` inserts them during detailed placement,
after the port buffers and before setup repair. Each cluster holds the twelve
LVT cells listed below. The kit has no OA21 or OA22 below x2, so those two
are OA21x2 and OA22x2. Every input is tied to the cluster's own TIEHI or
TIELO, so each output is a constant, and every output is left open. The
flop's clock and data sit on the TIELO net, away from any clock.

.. table:: Cells of one cluster

   ========== ======================== ===========
   Instance   Cell                     Inputs tied
   ========== ======================== ===========
   ao21       AO21x1_ASAP7_75t_L       high
   ao22       AO22x1_ASAP7_75t_L       high
   ao32       AO32x1_ASAP7_75t_L       high
   nand2      NAND2xp5_ASAP7_75t_L     high
   oa21       OA21x2_ASAP7_75t_L       low
   oa22       OA22x2_ASAP7_75t_L       low
   nor2       NOR2xp33_ASAP7_75t_L     low
   inv        INVx1_ASAP7_75t_L        low
   buf        BUFx2_ASAP7_75t_L        low
   dff        DFFHQNx1_ASAP7_75t_L     low
   tiehigh    TIEHIx1_ASAP7_75t_L      --
   tielow     TIELOx1_ASAP7_75t_L      --
   ========== ======================== ===========

Instances are named ``spare_N_NAME`` and the tie nets ``spare_N_high`` and
``spare_N_low``, with clusters numbered from west to east.

The cluster points come from the rows themselves. Row sites outside blocks,
macros with their halo and placement blockages are sampled every 2.16 um.
The points are then spread by farthest-point selection and refined by
k-means. The script prints the reach, which is the largest Manhattan
distance from any sample to its nearest point plus one sample pitch, and
stops if it exceeds ``spare_reach`` of the level's settings. The counts and
bounds are in the section "Spare cells" of each level's ``config.tcl``.

.. table:: Spare cells per level (final layouts)

   ============ ======== ======= ================= ======= ========= ==============
   Level        Clusters Cells   Placed instances  Share   Reach     Bound
   ============ ======== ======= ================= ======= ========= ==============
   attn_segment 20       240     30,555            0.79%   30.2 um   35 um
   attn_cluster 16       192     22,846            0.84%   34.6 um   40 um
   ============ ======== ======= ================= ======= ========= ==============

Placed instances count every placed cell and macro, less taps, end caps and
fill. The reach is that of the current outlines (partition 174.528 x
116.370 um). Fewer clusters reach farther, as listed below.

.. table:: Reach by cluster count on the current outlines

   ============ ======== =========
   Level        Clusters Reach
   ============ ======== =========
   attn_segment 16       36.7 um
   attn_segment 18       34.6 um
   attn_segment 20       30.2 um
   attn_cluster 12       43.2 um
   attn_cluster 14       41.0 um
   attn_cluster 16       34.6 um
   ============ ======== =========

2 Through the stages
====================

The spares are created with odb and placed as PLACED in three rows at their
point, so the first legal placement moves them little (at most 1.2 um in
the partition). A trace on ``detailed_placement`` then fixes them, so that
annealing and the later stages' legalizers leave them where they are.
``check_placement`` found no fault at any stage.

The gates, the ties and both tie nets are dont_touch once wired. The flop is
left free, because a dont_touch flop stops the tree builder. Its pins sit on
the dont_touch tie nets, and it survived every stage at both levels. The
counts below come from each stage's DEF.

.. table:: Spare cells in each stage's DEF

   ================ ============ ============= =============== ===============
   Stage            Partition    Partition     Top             Top
                    cells        flops         cells           flops
   ================ ============ ============= =============== ===============
   7_detail_place   240          20            192             16
   8_clock_tree     240          20            192             16
   9_global_route   240          20            192             16
   10_detail_route  240          20            192             16
   11_eco           240          20            192             16
   12_final         240          20            192             16
   ================ ============ ============= =============== ===============

No spare moved or changed its cell after detailed placement. They were put
in after the scan swap and the stitch, so the flops stay plain DFFHQNx1
outside the chains. The repair steps warn once or more per stage
(``RSZ-9918``) that the spare ties hold too many pins and were left as they
are. That is expected, because they are dont_touch.

3 Check
=======

``scripts/check_spares.py`` reads a level's DEF with the kit's LEF (and the
partition's LEF at the top). It checks the mix of each cluster, that every
spare input is driven by a tie cell of its own cluster, that no spare output
drives anything, that the spares are placed, and that every standard cell
lies within ``spare_reach`` of a cluster centre. It also prints the spares'
count and share, and fails above ``--max-share-pct``. It reads connectivity
from the DEF, so it needs no netlist. On the final layouts it printed the
following.

.. code-block:: text

   reach: 30,307 standard cells, farthest 29.5 um from a cluster (hold5978, cluster 5), bound 35.0 um
   spare cells: 240 in 20 clusters, 0.79% of 30,555 placed instances (taps and fill apart)
   check_spares: PASS (0 misses)

   reach: 22,646 standard cells, farthest 33.7 um from a cluster (_29684_, cluster 13), bound 40.0 um
   spare cells: 192 in 16 clusters, 0.84% of 22,846 placed instances (taps and fill apart)
   check_spares: PASS (0 misses)

``scripts/test_check_spares.py`` runs the check on a good DEF and on faulty
copies of it, and requires each fault to fail with its own miss. Both
levels' final DEFs gave 7 passed, 0 failed. The misses are listed below.

.. table:: Check on bad inputs

   =========================== ====== ============================================= ==========================================
   Case                        Exit   Partition                                     Top
   =========================== ====== ============================================= ==========================================
   Good layout                 0      none                                          none
   Share bound of 0.1%         1      0.79% of the placed instances                 0.84% of the placed instances
   No such DEF                 2      cannot run, FileNotFoundError                 cannot run, FileNotFoundError
   Cluster missing its NOR2    1      cluster 10 has no NOR2xp33                    cluster 8 has no NOR2xp33
   AO22 input untied           1      spare_0_ao22 pin B1 is not tied               spare_0_ao22 pin B1 is not tied
   INV output on a net         1      spare_19_inv pin Y drives 7 pins              spare_15_inv pin Y drives 3 pins
   Cluster removed             1      19 clusters, 3 cells over 35.0 um,            15 clusters, 1,953 cells over 40.0 um,
                                      the farthest at 60.8 um                       the farthest at 60.5 um
   =========================== ====== ============================================= ==========================================

The removed cluster is the one whose loss leaves a cell farthest from the
others, and the test stops if no single cluster takes any cell past the
bound.

4 Sign-off
==========

Sign-off ran on copies of the levels' configurations with their files in the
spare-cell build folder. Both levels passed structure, equiv, placement,
electrical, clocks, slack and routing, the top in two runs (structure,
placement and equiv first). No check named a spare cell, and the equivalence
checks proved every register and output against the synthesized netlist with
the spares present.

.. table:: Sign-off groups run

   ============ ======================================= ========== ============ ===========
   Level        Groups                                  Result     Setup slack  Hold slack
   ============ ======================================= ========== ============ ===========
   attn_segment structure, equiv, placement,            7 PASS     36.1 ps      4.5 ps
                electrical, clocks, slack, routing
   attn_cluster structure, placement, equiv             3 PASS     --           --
   attn_cluster electrical, clocks, slack, routing      4 PASS     60.1 ps      9.6 ps
   ============ ======================================= ========== ============ ===========

5 Open points
=============

The spare set has not been used in an ECO yet. The top's share is 0.84% of
its final instances and 0.93% at detailed placement, closer to 1% than the
partition's. Fourteen clusters would bring it to 0.74%, but their reach is
41.0 um. Neither level has run the DRC, LVS, antenna or power groups with the
spares in place. ``spare_cells.tcl`` is not a prerequisite of the detailed
placement stage in the Makefile, so an edit to it alone does not rerun that
stage.
