======================================
jewelry-attn cluster integration notes
======================================

1 Design
========

The attn_cluster block computes one attention head for one query at a time,
and the accelerator carries 24 copies of it. Each copy is a hard block with
its own bumps and its own clock and reset pins. The chip reaches it over three 256-bit
valid/ready streams on the core clock (fill, query and output) and a 32-bit
APB port on its own clock. Inside are four segment partitions (attn_segment,
instances u_seg0 to u_seg3), the top's own logic and 36 fakeram_256x64
macros, built on ASAP7 at a core clock of 1.125 GHz and a supply of 0.70 V.

The function is given in the specification (jewelry-attn dilated sparse
attention cluster), and the ports, streams and registers in the interface
document (jewelry-attn cluster interface). This document gives what the chip
must provide around each copy and what it can rely on at the block's edge.
The files for the chip are listed below. They are written under ``build/``
by the make targets named in the README.

.. table:: Files for the chip

   ================================ ===================================================
   File                             Content
   ================================ ===================================================
   ``attn_cluster/*.gds``           GDS with the partitions and cells as instances. The
                                    memory macro ships no layout and stays an empty
                                    cell (physical design document, section 10.1)
   ``attn_cluster/12_final.def``    Routed and filled layout of the top
   ``attn_cluster/12_final.v``      Final netlist of the top, instantiating attn_segment
   ``attn_segment/12_final.v``      Final netlist of the partition
   ``12_final.spef`` of each level  Extracted parasitics of the top and the partition
   Functional and shift constraints ``constraints/attn_cluster.func.sdc`` and
                                    ``attn_cluster.shift.sdc``
   ================================ ===================================================

The top's abstract (LEF) and its timing views at SS, TT and FF are written by
``make handoff`` from the final layout (section 17).

2 Outline and placement
=======================

The block is a rectangle with its origin at the south-west corner. It holds
two rows of two partitions around a horizontal spine, as listed below
(physical design document, section 6).

.. table:: Outline

   ========================= ============================================================
   Figure                    Value
   ========================= ============================================================
   Block outline             357.696 x 284.754 um (101,855 um2)
   Partition outline         174.528 x 116.370 um, four copies
   North row                 u_seg0 (west) and u_seg1 (east), upright, macros along the
                             block's north edge
   South row                 u_seg2 (west) and u_seg3 (east), mirrored (MX), macros
                             along the block's south edge
   Channel between the       8.64 um, wires only
   partitions of a row
   Spine                     52.000 um high (116.384 to 168.384 um), between the rows. It holds the top's
                             logic, the two query buffer macros at its west end and the
                             two output buffer macros at its east end
   Macros                    36 fakeram_256x64 (16.72 x 42.00 um), eight in each
                             partition and four in the spine
   ========================= ============================================================

3 Pins
======

Every signal pin lies on the block's edge, as a shape of 0.032 x 0.070 um
whose long side crosses the edge, and every input and output is registered
next to its pin inside the block. The pins are placed as listed below, in
order from west to east on the north and south edges and from south to
north on the west and east edges.

.. table:: Pins by edge

   ====== ====== ================================================== ===== ============ ======================
   Edge   Layer  Ports, in order                                    Pins  Spacing      Span (um)
   ====== ====== ================================================== ===== ============ ======================
   North  M7     fill_valid, fill_ready, fill_last, fill_addr,      270   4 tracks     x 142.736 to 218.256
                 fill_data
   South  M7     APB ports (apb_paddr to apb_pwrite, by name),      123   4 tracks     x 137.872 to 222.608
                 presetn, pclk, then scan_mode, scan_en, scan_in,
                 scan_out, then clk, rst_n
   West   M6     query_valid, query_ready, query_last, query_data   259   up to 3      y 118.032 to 168.784,
                                                                          tracks       within the spine
   East   M6     out_valid, out_ready, out_last, out_error,         260   up to 3      y 118.032 to 168.784,
                 out_data                                                 tracks       within the spine
   ====== ====== ================================================== ===== ============ ======================

A track is 0.064 um on M6 and M7, and buses run from bit 0 upward. The
south edge holds three groups apart from each other, the APB group, the scan
group and the core clock with its reset, around the channel between the
south partitions, where the core clock tree starts (physical design
document, section 8).

4 Supply and bumps
==================

The block has one supply domain, VDD at 0.70 V and VSS, with no power
switch. It is fed only by bumps over its own area, which land on its M9
straps. The bump pattern that the block expects is listed below.

.. table:: Bump pattern

   ================ =================================================================
   Figure           Value
   ================ =================================================================
   Grid             50 um square, centred on the block
   Count            7 columns by 5 rows, 18 VDD and 17 VSS bumps
   Pattern          Checkerboard, with VDD at the south-west bump (row 0, column 0)
                    and wherever row plus column is even
   First bump       (30.576, 43.397) um, the centre of the south-west bump
   Pad              16 um square
   Feed points      Every crossing of the bump's own net's M8 and M9 straps under its
                    pad, 192 on VDD and 180 on VSS
   ================ =================================================================

The nearest bump of the same net is 70.7 um away. The block's supply pins
are VDD and VSS, each drawn on M9 (45 straps), M8 (190 and 192 shapes) and M6 (18 and 20 shapes) in the block's LEF. The layers of the top's grid are listed below, each
pitch being that of a VDD and VSS pair (physical design document, section 7).

.. table:: Top grid

   ======= =========== =========== ==========================================================
   Layer   Width (um)  Pitch (um)  Use
   ======= =========== =========== ==========================================================
   M1, M2  0.018       0.27        Rails along the rows
   M5      0.12        5.4         Spine straps, and straps over the spine macros
   M6      0.288       5.4         Spine straps. The partitions' M6 straps (2.7 um pitch)
                                   are their supply pins
   M7      0.544       (landings)  Landings of the via stacks from M6 to M8 only, 0.8 um long,
                                   in columns 10.24 um apart over the partitions; no straps
   M8      1.6         5.4         Mesh, on the spine's M6 straps
   M8      0.8         2.7         Over the partitions, on their M6 pins
   M9      2.4         8.0         Mesh, across the M8 straps, under the bumps
   ======= =========== =========== ==========================================================

5 Routing layers and keep-outs
==============================

The block takes every layer from M1 to M9 over its whole outline, as listed
below, so the chip places and routes nothing over it. Only the bumps above
M9 are the chip's, on the pattern of section 4.

.. table:: Layers over the block

   ========= =============================================================== ===========
   Layer     Use inside the block                                            Chip
   ========= =============================================================== ===========
   M1        Cell pins and supply rails                                      Keep out
   M2 to M6  Signals (clocks from M4), partition grids on M5 and M6          Keep out
   M7        Top's signals and clocks, which cross the partitions,           Keep out
             and the landings of the via stacks
   M8, M9    Supply mesh only                                                Keep out
   Above M9  Nothing                                                         Bumps
   ========= =============================================================== ===========

The chip's wires reach each pin from outside the block, on the pin's layer
and straight across the edge. The block keeps no halo of its own beyond its
outline.

6 Clocks
========

The block has two clock inputs, listed below for each mode. Their settings
come from the functional and shift constraints of the top.

.. table:: Clocks

   ====== ====== ===================== ========================== ======================================
   Port   Mode   Period                Uncertainty, setup / hold  Drives
   ====== ====== ===================== ========================== ======================================
   clk    func   888.9 ps (1.125 GHz)  27 / 8 ps                  Core, partitions, streams, MBIST
   pclk   func   10 ns (100 MHz)       27 / 8 ps                  APB register file
   clk    shift  10 ns                 27 / 8 ps                  Scan chains 0 to 18
   pclk   shift  10 ns                 27 / 8 ps                  Scan chain 19
   ====== ====== ===================== ========================== ======================================

clk and pclk are asynchronous, so the chip can drive them from unrelated
sources. Every crossing passes through a two-stage synchronizer or a bus held
static under a four-phase handshake, and the constraints bound each
crossing's wire and logic delay to one core period (888.9 ps), with no hold
relation between the clocks. Both clocks must run for an APB write that
waits for the core, which is a configuration write while a commit is
pending and an MBIST start (interface document, section 6.4). In shift mode
the two clocks are applied apart.

The block is timed for clk up to 1.125 GHz and pclk up to 100 MHz. No
crossing relies on a ratio of the two, because each is a level under a
two-stage synchronizer or a four-phase handshake, the error events included,
so a slower pclk only lengthens the handshakes. The testbench runs the two
clocks at 1.125 GHz and 100 MHz only. pclk may stop while the core raises
error events, which then wait in the core and set their ERROR bits once pclk
runs again (interface document, section 8.2).

Timing is signed off with 5% on-chip variation on cells and wires, and 10%
on the macros, whose view is typical-only. Setup and hold are checked at SS
(0.63 V, 100 C), TT and FF, and power and IR drop are taken at TT.

6.1 Clock insertion
-------------------

The port budgets count from the mean clock arrival at the block's own
registers (section 9), not from its clock pins. The chip's clock must
therefore reach clk and pclk earlier, by the block's insertion delay, than
it reaches the registers on the chip's side of each port. The mean insertion
of each clock at each corner is listed below (cluster-signoff-10, release
1.5).

.. table:: Clock insertion from the block's pins

   ====== ============================ ============================ ============================
   Port   SS (ps)                      TT (ps)                      FF (ps)
   ====== ============================ ============================ ============================
   clk    476.3                        349.3                        277.5
   pclk   203.7                        150.2                        119.6
   ====== ============================ ============================ ============================

Every core-clock register on a port path lies within 44.4 ps (5% of the
core period) of that mean at every corner, which sign-off checks. The
partitions' clock pins lie inside the block and are balanced by the top's
clock tree.

7 Resets
========

Each reset is asynchronous on assertion and released through a two-stage
synchronizer in its own clock domain, and a reset of one domain leaves the
other running. What each reset does alone is listed below (interface
document, section 7).

.. table:: Resets

   ======== ====== ==================================================================
   Port     Clock  Effect alone
   ======== ====== ==================================================================
   rst_n    clk    Clears every tile's valid flag, the query and output buffers, the
                   walks, the merge, MBIST status and the core's configuration.
                   fill_ready, query_ready and out_valid are low from the cycle of
                   assertion. After the synchronized release every clock gate is
                   held open for 16 cycles, and fill_ready and query_ready first rise
                   at the 19th rising edge of clk after rst_n rises. APB traffic goes
                   on, and a pending commit is acknowledged without effect
   presetn  pclk   Returns the APB holding registers to their reset values and
                   clears the error flags, with apb_pready low while asserted. A
                   commit that the core has not applied when it sees the reset is
                   dropped. The core's configuration and all stream traffic go on
   ======== ====== ==================================================================

At power-up, rst_n must be asserted with clk running before presetn is
released, and the core's reset must have reached the APB side by then. The
core clears its error event requests only while it is in reset and sees the
APB side in reset too, so this overlap also starts the error crossing from
zero, while rst_n alone leaves it standing. The
MBIST fail flags (revision 1) have no reset of their own. They are cleared
while the core's done flag, which rst_n clears, reads low through its
two-stage synchronizer into the pclk domain. With presetn released first, a
read of MBIST_FAIL0 or MBIST_FAIL1 returns unknown bits until that has
happened (interface document, section 8.4). Asserting rst_n at least four
pclk cycles and one clk cycle before presetn is released meets this order.

Control flops reset synchronously, so each reset's clock must run through
its release. In scan mode both resets bypass their synchronizers and act
straight from their pins. The rst_n assertion reaches the ready and valid
outputs through the synchronizer's clear, a path that the constraints bound
pin to pin to one core period beyond the output budget.

8 Modes
=======

The modes and how each is entered are listed below. scan_en and scan_mode
are held low in every mode but scan.

.. table:: Modes

   ============ ========== ======== ================================== ==========================================
   Mode         scan_mode  scan_en  Entered by                         Behaviour
   ============ ========== ======== ================================== ==========================================
   Functional   0          0        Releasing both resets              Fills, queries and APB accesses as in the
                                                                       interface document
   Idle         0          0        No open tile, no query and no      Only the scheduler's always-on part, the
                                    result outstanding (STATUS bit 0)  synchronizers, the stream port registers
                                                                       and the gate-enable flops see clk. No macro
                                                                       is enabled
   MBIST        0          0        Writing 1 to MBIST_START while     fill_ready and query_ready stay low until
                                    idle (section 11)                  it ends
   Scan shift   1          1        Holding both pins high             Every chain shifts at 10 ns, every clock
                                                                       gate is open, the resets act from their
                                                                       pins
   Scan capture 1          0        Lowering scan_en between shifts    Flops load their functional inputs. This
                                                                       mode has no constraints of its own
   ============ ========== ======== ================================== ==========================================

9 Port timing
=============

Each budget below is the part of the period that the chip takes outside the
block. An input's data reaches its pin at most that long after the clock
edge, and an output's data must be at its pin that long before the next
edge. Both count from the mean clock arrival at the block's registers of
that clock, at each corner (section 6.1). The minimum of every budget is
0 ps, every input is timed as driven by a BUFx4_ASAP7_75t_L and every output
as loaded by 10 fF.

.. table:: Port budgets, functional mode

   ================================================= ===== ====== ============= ================
   Ports                                             Dir   Clock  Outside (ps)  Inside (ps)
   ================================================= ===== ====== ============= ================
   fill_valid, fill_data, fill_addr, fill_last       in    clk    400           461.9
   fill_ready                                        out   clk    445           416.9
   query_valid, query_data, query_last               in    clk    355           506.9
   query_ready                                       out   clk    445           416.9
   out_ready                                         in    clk    445           416.9
   out_valid, out_data, out_last, out_error          out   clk    445           416.9
   apb_psel, apb_penable, apb_pwrite, apb_paddr,     in    pclk   4,000         5,973
   apb_pwdata
   apb_prdata, apb_pready, apb_pslverr               out   pclk   4,000         5,973
   rst_n                                             in    clk    100           761.9
   presetn                                           in    pclk   100           9,873
   scan_in[0] to [18], scan_out[0] to [18]           both  clk    100           761.9
   scan_in[19], scan_out[19]                         both  pclk   100           9,873
   ================================================= ===== ====== ============= ================

The inside figure is the period less the outside budget and the 27 ps of
setup uncertainty. The scan ports carry nothing in functional mode and get a
token budget there. In shift mode every port has 4,000 ps outside on the
10 ns period of its clock, which is pclk for the APB ports, presetn and
chain 19, and clk for all the others.

10 Scan
=======

The block has 20 scan chains of mux-D flops (SDFH), each within one clock
domain. Each partition's four chains pass through its own scan ports, and no
chain ends on a synchronizer's first stage. The chains are listed below, as
counted in the final layouts of cluster-route-19 and segment-route-11.

.. table:: Scan chains

   ========== ========================== ====== ============================ ====================================
   Chains     Ports                      Clock  Flops                        Contents
   ========== ========================== ====== ============================ ====================================
   0 to 15    scan_in[k], scan_out[k],   clk    1,857 for c = 0 to 2,        Chain c of partition u_seg p
              k = 4p + c                        1,858 for c = 3
   16         scan_in[16], scan_out[16]  clk    1,339                        The top's core-clock flops
   17, 18     scan_in[17] to [18],       clk    1,340 each                   The top's core-clock flops
              scan_out[17] to [18]
   19         scan_in[19], scan_out[19]  pclk   427                          The APB flops
   ========== ========================== ====== ============================ ====================================

The 20 chains hold 34,162 flops. They shift with scan_en and scan_mode high
at 10 ns, clk for chains 0 to 18 and pclk for chain 19, the two clocks
applied apart. Each flop takes its scan data from the inverted output of the
flop before it, so a pattern must follow each chain's inversions. A shift
simulation of every chain of those layouts passed (run record Frozen
outline, spine grid and whole runs, section 3).

11 MBIST over APB
=================

The MBIST controller runs March C- over all 36 macros at once, which takes
about 2,580 cycles of clk (2.3 us). It starts only while the block is idle
and marks every tile invalid. The registers it uses are listed below
(interface document, section 8).

.. table:: MBIST registers

   ============ ======= ====== =======================================================
   Register     Offset  Bits   Use
   ============ ======= ====== =======================================================
   STATUS       0x0C    0      Idle: no open tile, no query, no result, no MBIST
   STATUS       0x0C    2      MBIST running
   STATUS       0x0C    3      MBIST done since the last start
   ERROR        0x10    4      MBIST start refused (write 1 to clear)
   MBIST_START  0x14    0      Write 1 to start
   MBIST_FAIL0  0x18    31:0   Fail flag of macros 0 to 31
   MBIST_FAIL1  0x1C    3:0    Fail flag of macros 32 to 35
   ============ ======= ====== =======================================================

A run takes the following steps:

1. Stop sending fills and queries, drain the output stream and wait until
   STATUS bit 0 reads 1.
2. Write 1 to MBIST_START. The write completes once the core has decided.
   apb_pslverr high means the start was refused, because work was still
   outstanding, MBIST was running or the core was in reset, and sets ERROR
   bit 4.
3. Poll STATUS until bit 3 reads 1. Status crosses to pclk through
   synchronizers and trails the core by up to three pclk cycles.
4. Read MBIST_FAIL0 and MBIST_FAIL1. A set bit marks a failing macro,
   numbered 8p + b for bank b of partition p (banks 0 to 3 hold keys and 4
   to 7 values), 32 and 33 for the query buffer's u_low and u_high, and 34
   and 35 for the output buffer's (interface document, section 8.3). In
   release 1.2 (ID bits 11:8 read 1) the flags hold the last finished run's
   result whenever STATUS bit 3 reads 1, also after an APB reset. In release
   1.1 (revision 0) an APB reset clears them while STATUS bit 3 still reads
   1, so software that must serve both reads them before any APB reset.
5. Load every tile again before the next query, since MBIST left them all
   invalid.

12 Power and IR drop
====================

At full load (the sign-off bench's sustained run) the block draws
109.6 mW at TT in sign-off (cluster-signoff-10, release 1.5; 109.3 mW in
release 1.4), in which each macro counts the 1.5 mW that the specification
assumes at one access per cycle. The standard-cell power of the full-load,
idle and one-partition windows is given in the physical design document,
section 11.

The static drop is limited to 3% of the supply on each rail at 1.25 times
full-load power, which is 2.4% at the full-load power that sign-off uses.
The drops of the two levels add, so the budget is split between them as
listed below. Each level's drop counts from ideal sources, the partition's at
the points where the top's via stacks land on its M6 supply pins and the
top's at the bumps' feed points. The top's figure takes each partition as
one load on its pins, so it does not show how the drop at the stacks varies
across a partition (section 17).

.. table:: Static drop at full-load power

   ========================= ====================== ============================ =====================
   Part                      Budget                 Used                         Run
   ========================= ====================== ============================ =====================
   Partition (attn_segment)  0.4% (2.8 mV)          0.24% (1.66 mV)              segment-signoff-12
   Top (attn_cluster)        2.0% (14.0 mV)         0.82% (5.75 mV)              cluster-signoff-10
   Both levels               2.4% (16.8 mV)         1.06%
   Left to the chip          3% less 1.25 times     1.68%
                             both levels' drop
   ========================= ====================== ============================ =====================

What the bumps, the package and the chip's own supply network lose is not
in these figures.

13 Changes in release 1.2
=========================

Release 1.2 is release 1.1's routed top with one functional ECO in the APB
register block (interface document, section 8.4, physical design document,
section 13). For the chip nothing changes at the block's edge: the ports,
pin shapes and their order, the outline, the supply grid and bumps, the
placement of every release 1.1 cell and the clock tree are as released,
which sign-off's frozen check holds. The changes are the following:

- ID reads 0xA7C1_0142 (LANES 2), with revision 1 in bits 11 to 8.
- MBIST_FAIL0 and MBIST_FAIL1 keep their result through presetn, and read
  0 while STATUS bit 3 reads 0.
- The GDS, DEF, netlist, parasitics and the top's hand-off views are
  rebuilt from the ECO's layout. One AO32x1 is added and 13 nets are
  routed again inside the top's APB logic, so the views' timing is that of
  release 1.1 within a picosecond (runs/release_1_2.rst).
- The partition, its views and its GDS are unchanged.

14 Changes in release 1.3
=========================

Release 1.3 rebuilds both levels from synthesis with release 1.2's function
(ID 0xA7C1_0142 at LANES 2), with fewer cells added by the flow, spare
cells, and a smaller partition (physical design document, section 14). For
the chip the following changes against release 1.2:

- Outline. The partition is 174.528 x 116.370 um (was 176.256 x
  117.450 um) and the block 357.696 x 284.754 um (was 361.152 x
  286.794 um). The channel between the partitions of a row stays 8.64 um,
  and the spine is 52.000 um high (116.384 to 168.384 um).
- Pins. The ports, their layers, order and pitch rules are as in release
  1.2. Their positions follow the new edges, and the top's pins are placed
  again by the same rules (section 3).
- Bumps and grid. The bumps keep their 50 um pitch, pad size, count (7
  columns by 5 rows) and nets, centred on the die as before, so each moves
  1.728 um west and 1.020 um south. The grid
  keeps its layers, widths and pitches (section 4).
- Views and timing. GDS, LEF, Liberty, netlist, parasitics and SDC of both
  levels are rebuilt. The constraints, port budgets and clocks are
  unchanged.
- Spare cells. Each partition holds 20 clusters and the top's spine 16, each
  of twelve cells: AO21x1, AO22x1, AO32x1, OA21x2, OA22x2, NAND2xp5,
  NOR2xp33, INVx1, BUFx2, a DFFHQNx1 and a TIEHIx1 and TIELOx1 to which
  every input is tied. Outputs are open and the flop's clock is tied low, so
  using the flop means tying its clock to a nearby leaf of the wanted clock
  tree. Instances are named ``spare_N_CELL`` (for example ``spare_7_ao32``);
  every standard cell lies within 35 um (partition) or 40 um (top,
  Manhattan) of a cluster. The cluster centres in um, from each level's
  final DEF, are: partition 0 (14, 13), 1 (14, 37), 2 (16, 63), 3 (22, 97),
  4 (42, 54), 5 (42, 19), 6 (63, 99), 7 (68, 13), 8 (68, 65), 9 (70, 37), 10
  (96, 17), 11 (98, 56), 12 (109, 95), 13 (120, 37), 14 (128, 13), 15 (130,
  60), 16 (154, 97), 17 (156, 37), 18 (158, 13), 19 (158, 63); top 0 (20,
  142), 1 (59, 153), 2 (66, 130), 3 (94, 153), 4 (109, 130), 5 (132, 153), 6
  (150, 129), 7 (171, 155), 8 (191, 130), 9 (212, 155), 10 (228, 132), 11
  (254, 155), 12 (264, 132), 13 (292, 155), 14 (297, 130), 15 (336, 142).

15 Changes in release 1.4
=========================

Release 1.4 keeps the function of release 1.3 (ID 0xA7C1_0142 at LANES 2)
and lowers its power: synthesis puts one clock gate on each enable, and the
partition's result read register loads only when its block or its result
changed (physical design document, section 15). For the chip the following
changes against release 1.3:

- Outline. The partition is 172.800 x 115.290 um (was 174.528 x
  116.370 um) and the block 354.240 x 282.522 um (was 357.696 x
  284.754 um). The channel between the partitions of a row stays 8.64 um,
  and the spine runs from 115.296 to 167.232 um.
- Pins. The ports, their layers, order and pitch rules are as before. Their
  positions follow the new edges.
- Bumps and grid. The bumps keep their pitch, pad size, count and nets,
  centred on the die. The top's via stacks onto each partition stand in 17
  columns at the 10.24 um pitch (was 18). The grid keeps its layers, widths
  and pitches.
- Views and timing. GDS, LEF, Liberty, netlist, parasitics and SDC of both
  levels are rebuilt, and the constraints, port budgets and clocks are
  unchanged. The clock insertion from the block's pins grows to 493.8 ps
  (clk) and 215.0 ps (pclk) at SS, from 426.8 ps for clk in release 1.3,
  because the partition's tree now runs below fewer and larger clock gates
  (section 6.1). A chip tree that balances against the block must allow for
  it.
- Power. Full-load standard-cell power at TT falls from 60.943 to 50.696 mW,
  idle from 3.900 to 2.721 mW and one partition from 19.544 to 15.649 mW.
  Sign-off's own full-load figure, with the macros' assumed power, falls from
  119.7 to 109.3 mW.
- Current at the stacks. With less current and one column fewer, the drop at
  the partitions' stacks reads 1.26% on VSS and 0.83% on VDD at full load
  (1.58% and 1.04% at 1.25 times the power, against 2.0%), from 1.55% and
  0.89% in release 1.3.
- Spare cells. The clusters keep their mix, count and naming, at new places.
  Their centres in um, from each level's final DEF: partition 0 (14, 63),
  1 (16, 13), 2 (16, 37), 3 (20, 97), 4 (42, 54), 5 (46, 17), 6 (63, 99),
  7 (66, 65), 8 (68, 39), 9 (79, 15), 10 (96, 60), 11 (104, 37), 12 (107,
  13), 13 (109, 95), 14 (126, 56), 15 (133, 19), 16 (150, 99), 17 (156,
  41), 18 (156, 65), 19 (158, 13); top 0 (20, 127), 1 (20, 153), 2 (59,
  151), 3 (66, 127), 4 (94, 151), 5 (111, 127), 6 (135, 151), 7 (154,
  127), 8 (176, 151), 9 (197, 127), 10 (217, 151), 11 (243, 127), 12 (258,
  151), 13 (288, 127), 14 (294, 151), 15 (334, 140). Every standard cell
  lies within 30.8 um (partition) and 35.2 um (top) of a cluster.

16 Changes in release 1.5
=========================

Release 1.5 mends three faults of release 1.4 in the top's logic. ID still
reads 0xA7C1_0142 at LANES 2, and the ports, their timing budgets, the
outline, pins, bumps and grid are those of release 1.4. For the chip the
following changes:

- Fill and commit. A first fill beat accepted while a commit is pending
  waits for that commit alone. In release 1.4 it could wait for a later
  commit that itself waited for queries behind the beat, which stopped the
  streams and the APB port for good (interface document, sections 3.3 and
  6.4).
- ERROR through rst_n. Error events cross to the APB side as four-phase
  requests that rst_n leaves standing, so an event just before a core reset
  still sets its bit, and events after the release set their bits within
  three pclk cycles. Release 1.4 lost the first and held the second for
  about 64 core cycles after the release. The power-up overlap of both
  resets (section 7) also clears this crossing (interface document, section
  8.2).
- MBIST answer through rst_n. An MBIST start that the core answered before
  rst_n keeps its answer, so apb_pslverr and ERROR bit 4 always agree.
- Layout. The partition's RTL is unchanged, and its layout, views and
  figures equal release 1.4's. The top was laid out again from synthesis
  with 132 cells fewer. The clock insertion from the block's pins is
  476.3 ps (clk) and 203.7 ps (pclk) at SS (release 1.4: 493.8 and
  215.0 ps), and the top's worst static drop in sign-off is 0.82% (release
  1.4: 0.71%). The drop at the partitions' stacks is unchanged.
- Power. Full-load standard-cell power at TT is 51.038 mW (release 1.4:
  50.696 mW), idle 3.117 mW (2.721 mW) and one partition 15.990 mW
  (15.649 mW). Synthesis left the query port's 256 data flops without a
  clock gate this time, so idle rises most. Sign-off's own full-load figure
  is 109.6 mW.
- Spare cells. The top's clusters keep their mix, count and naming, at the
  places that the new placement gave them.

17 Open items and estimates
===========================

The items below are open, or rest on assumed figures.

- The top's LEF and Liberty views come from ``make handoff``. The timer's
  model writer drops exceptions that carry a -to or -through list (such as
  the bounds from the reset pins), so the top's Liberty can be tighter than
  its constraints there (physical design document, section 10).
- The constraints take the mean clock arrival from a Tcl file that comes
  with the sign-off command (``sdc.tcl``), so a chip flow that reads them
  needs that file or its own ``at_mean_arrival``.
- Macro power is the assumed 1.5 mW a macro at one access per cycle, so the
  full-load power and both drops are estimates.
- The macro's timing view is typical-only. Sign-off derates it by 10% at
  every corner, so timing through the macros is an estimate.
- The top's drop from sign-off takes each partition as one load on its
  pins. The project's own check (``make stack-drop``) feeds each partition
  at its stacks and reads 0.83% on VDD and 1.26% on VSS there at full
  load in release 1.5, and 1.77% on VSS with the partition's own drop at
  1.25 times the power, against 3% (physical design document, section 7.2).
- No chip-level analysis has been run. Timing across the boundary rests on
  the port budgets of section 9, and the drop on ideal sources at the feed
  points.
