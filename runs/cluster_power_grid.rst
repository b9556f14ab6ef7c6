==========================
Top grid and drop estimate
==========================

1 Cause
=======

The top carries an M8 and M9 mesh fed by bumps on a 50 um checkerboard,
each bump modelled as sources at every crossing of its net's M8 and M9
straps under a 16 um pad. The first grid joined the mesh to the partitions'
M6 pins and to the spine's M6 straps by stacks from M9. The estimates from
it could not be used, for three causes found one after the other:

- Stacks from M9 cleared the mesh's M8 over the partitions, and where M8
  stayed, most M6 to M9 stacks in the spine were not built. The whole spine
  sat 100 to 190 mV low on VDD.
- The vertical channels between the partitions held cells (the fill port
  registers went there, below the fill pins), reached only by a few M5
  straps from the spine. Likewise the 4.9 um strips above and below the
  spine's macros.
- The partitions' M6 pins of a mirrored copy did not lie where an upright
  copy has them, and one cover strap by the spine edge was dropped for its
  spacing, so one pin strap of each partition stayed unjoined. The analysis
  lumps a partition's current at one node, joined at that pin.

2 Fix
=====

The changes kept the plan's layers (no M7 straps):

- Over each partition, M8 straps 0.8 um wide lie on its M6 pins, net on
  net, joined by stacks along their length. The partition places its M6
  pins symmetric about its middle, so one pattern serves both rows.
- In the spine, M8 lies on the spine's own M6 straps in the same way, both
  placed from the spine's centre line so that the straps nearest the rows
  clear the partitions' covers.
- The channels between the partitions are plain: their rows are removed
  and a hard blockage covers them. The strips above and below the spine
  macros are treated alike.
- Each partition counts 50 mW, its own estimate (46.2 mW) rounded up, in
  place of the 40 mW taken before it was known.

The estimates before and after are listed below.

.. table:: Drop estimate of the top

   ================================= ========== ========== =============
   Grid                              VDD (%)    VSS (%)    Power (mW)
   ================================= ========== ========== =============
   Stacks from M9, first run         25.0       51.3       169
   M8 on partition pins, channels    27.5       9.8        181
   M8 on spine M6                    1.12       50.7       181
   Symmetric pins, 0.8 um covers     1.02       0.85       181
   Last run                          1.20       1.09       221
   ================================= ========== ========== =============

With the partition's 0.21% the estimate stays inside the 2.4% that the two
levels share at full-load power.

3 Open
======

The analysis lumps each partition's current at one node joined to its
nearest pin, which the sign-off drop may not do alike. The source points lie
on the straps under each pad, as the sign-off configuration must name them
(``build/attn_cluster/bumps_VDD.csv`` and ``bumps_VSS.csv`` list them).
Partitions with their internal grids were not analysed flat.
