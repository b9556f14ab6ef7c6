# jewelry-attn

jewelry-attn is a dilated sparse attention cluster on ASAP7 at 1.125 GHz. It
computes one attention head for one query at a time: four identical segment
partitions (`attn_segment`, instances `u_seg0` to `u_seg3`) each score the
query against their own 128-key FP8 tile through a skewed four-bank layout,
with an online softmax and a block-scaled value accumulator, and the top
(`attn_cluster`) merges the four partial results by log-sum-exp and streams
the 64-dimension result in BF16. The host loads tiles and queries over
256-bit valid/ready streams and controls the cluster over APB. There are 36
`fakeram_256x64` macros: eight banks in each partition, and two query-buffer
and two output-buffer macros at the top.

![The routed cluster with the partitions' own layouts in place](doc/images/attn_cluster_1_5_full.png)

The routed cluster of release 1.5, drawn by `make cluster-picture` from the
layouts of the clean-checkout run named under Targets and results
(cluster-route-35 and segment-route-26), with each partition's own layout in
place of its abstract. The eight memory macros of each partition are orange
and the four buffer macros of the spine red, both drawn as their LEF
outlines because the macros have no layout. The partitions (`u_seg0` to
`u_seg3`) are outlined in white, the spine between their rows is hatched in
yellow, and signal wiring is blue and green up to M6 and light grey on the
top's M7. Release 1.4's picture is doc/images/attn_cluster_1_4_full.png,
release 1.3's doc/images/attn_cluster_1_3_full.png and release 1.2's
doc/images/attn_cluster_eco1_full.png.

## Status

**Signed off** at release 1.5. From a clean checkout of commit e7cf8a2,
with an empty build folder, `make signoff` rebuilt both levels from
synthesis, and the partition's whole run ends **SIGNOFF PASS**
(segment-signoff-12) and the top's ends **SIGNOFF PASS**
(cluster-signoff-10). Flat timing of the top with the partitions meets
setup and hold in both modes at SS and FF, which `make flat-timing` now
requires, every own check passes and `make signoff` exits 0.
signoff/pending holds no row, and there is no tb/pending. The commits
after e7cf8a2 change only documents, records, the layout picture, a tools/
log excerpt and the written reason of one crossing waiver in the top's
sign-off configuration (the MBIST refusal's); no design, constraint or
layout file has changed, and no layout or sign-off has been run on them.

Release 1.5 mends three faults of release 1.4 in the top's logic: a first
fill beat that met a pending commit could wait for a later commit and stop
the streams and the APB port, ERROR lost events just before a core reset
and held those after it for about 64 cycles, and rst_n could change the
MBIST refusal under its acknowledge. Each has a check in the testbench that
fails on release 1.4 (verification plan, section 1.4). The partition is
unchanged, and the top was laid out again from synthesis.

**RTL freeze** is declared: the RTL under `rtl/` is frozen as of commit
f79a498, the last of release 1.5's three mends.

**Outline.** Partition 172.800 x 115.290 um (1.4988:1, 54.0% routed
utilization, 19,922 um2); die 354.240 x 282.522 um (100,081 um2), with a
channel of 8.64 um between the partitions of a row and a spine of 51.936 um.
The partition outline is derived from the routed partition's area in whole
rows, and each copy is put on the top's tracks by its origin (physical
design document, sections 2.1, 6.1, 14.5 and 15.4).

**Power grid.** The top joins the partitions' M6 supply pins and its own
spine grid to the M8 and M9 mesh by discrete via stacks, so M7 holds no
power shape longer than one stack's landing (physical design document,
section 7; `make check-grid`). The partition's macro grid places no via
within 0.2 um of a memory macro's pin edge (section 3; `make
check-macro-vias`), and the drop at the stacks where each partition's
current enters is measured by `make stack-drop` (section 7.2).

## Targets and results

Sign-off figures come from the whole runs of the clean checkout of commit
e7cf8a2, segment-signoff-12 and cluster-signoff-10, which renewed
runs/signoff.csv; their layouts are segment-route-26 and cluster-route-35
(runs/release_1_5.rst, runs/runs.csv). Flat timing, the stack drop, the
grid, macro via and spare checks, the cell growth and the project's own
measurements ran on them in the same `make signoff`, and the MBIST row
comes from `make mbist-final` after it.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | partition +44.9 ps, top +31.0 ps; flat +39.6 ps | sign-off slack; flat timing |
| Hold at SS and FF | 8 ps uncertainty | partition +5.3 ps (FF), top +12.8 ps (FF); flat +6.0 ps (FF), inside the partitions +6.0 ps, at the top +8.8 ps | sign-off slack; flat timing |
| Shift mode setup | 10 ns | partition +5.68 ns, top +1.65 ns | sign-off slack |
| Gather lanes | 2 to 4 | 2 (nearest the cell estimate) | bench, ID register |
| Tile time | 1,024 / LANES, at most 1,056 cycles | 518 x 2 = 1,036 cycles | bench (cycles_per_query) |
| Cells, partition | about 28,000 | 26,102 at synthesis | sign-off (synth_cells) |
| Cells, top's own logic | about 17,000 | 16,305 at synthesis; all levels 120,383 | sign-off (synth_cells, all_levels_cells) |
| Placed cells, all levels | about 129,000 instances | 142,161 standard cells (4 x 29,911 + 22,517, taps and fill apart), 1,152 of them spare cells | own script (cell growth) |
| Cells added by the flow (goal) | at most 22,600 at all levels, spares apart | 20,306 (release 1.4: 20,068); partition 3,809 and top 6,212 with spares, against 4,240 and 6,792 | own script (cell growth); sign-off goals |
| Hold buffers (goal) | at most 7,500 at all levels | 4,906 (release 1.4: 4,916) | own script (cell growth) |
| Design repair at the top (goal) | at most 1,500 | 293 (release 1.4: 21) | own script (cell growth) |
| Spare cells (goal) | at most 1% of each level | partition 240 (0.80%), top 192 (0.85%); every cell within 30.8 um and 35.2 um of a cluster | own scripts (cell growth, check-spares) |
| Full-load standard-cell power (goal) | 5% below release 1.2's 61.18 mW, at most 58.12 mW | 51.038 mW (release 1.4: 50.696 mW) | own script, final netlists with parasitics |
| SLVT share | at most 25% | 6.76% of instances | own script |
| Flops behind clock gates | at least 95% | 96.04% of 34,256 flops | own script |
| Idle / full-load standard-cell power | at most 15% | 6.1% (3.12 of 51.04 mW at TT) | own script, final netlists with parasitics |
| One-partition / full-load power | at most 40% | 31.3% (15.99 of 51.04 mW) | own script, final netlists with parasitics |
| Macros enabled in idle | none | 0 of 36 | own script |
| Static IR drop at full load | 0.4% partition + 2.0% top (3% at 1.25x) | partition 0.24% + top 0.82% (worst net of each) = 1.06% | sign-off ir (each partition one load at the top, fed at the top's stack points in the partition) |
| Drop at the partitions' stacks | 2.0% at the top, 3% with the partition at 1.25x | VSS 1.26% (1.58% at 1.25x), sum 1.77% at 1.25x; VDD 0.83% (1.04%), sum 1.34% | own check (stack-drop) |
| Partition utilization, routed | 54% within 1 point | 53.97% | sign-off goals |
| Partition outline | 3:2 within 1%, at most 20,750 um2 | 172.800 x 115.290 um (1.4988:1, 19,922 um2) | sign-off goals |
| Top die and channels | at most 104,000 um2, no larger than release 1.3's 101,855 um2; channels at most 12 um | 354.240 x 282.522 um (100,081 um2), channels 8.64 um | sign-off goals; floorplan |
| M7 at the top | no power straps | 19,050 supply shapes on M7, none longer than one 0.8 um landing | own check (check-grid) |
| Scan shift through every chain | all chains | 4 partition chains, 20 top chains pass | own script |
| No unknown control output after reset | none | none of 7 outputs and 36 chip enables | own script (four-state) |
| MBIST on the final netlist | passes | the top's final netlist (partitions' final netlists linked in) passes over APB in 2,688 core cycles, and reports the stuck bit placed in macro 21, with ID 0xA7C1_0142 (cluster-mbist-7) | own run (`make mbist-final`); sign-off gatesim |
| DRC and LVS | clean | clean at both levels; no supply via within 40 nm of a memory macro pin on its track (closest 0.144 um) | sign-off drc, lvs; own check (check-macro-vias, check-grid) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top 99.11% lines and 98.15% branches, partition 99.46% and 97.88%; top 30/30 and 20/20, partition 26/30 and 18/20 | sign-off coverage, mutants |

<!-- power-table begin: make power-table rewrites this table -->

The power of the three windows of the sign-off bench (runs test=sustained,
test=idle and test=one_partition) is listed below in mW, at TT with
extracted parasitics and activity from gate-level simulation of the final
netlists (cluster-route-35 and segment-route-26, power-16). The macro column
is what the macros' view charges, their leakage and the switching of their
read data, and the ratio is that of the standard cells. The last two columns
are release 1.4's (cluster-route-33 and segment-route-24, power-15; rebuilt
from ae909cf with equal figures), measured the same way.

| Load | Window (ns) | Sequential | Combinational | Clock | Standard cells | Macros | Of full load | Standard cells 1.4 | Of full load 1.4 |
|---|---|---|---|---|---|---|---|---|---|
| Full load | 4,575 to 17,928 | 21.605 | 18.212 | 11.220 | 51.038 | 5.692 |  | 50.696 |  |
| Idle | 15,044 to 17,564 | 1.647 | 0.231 | 1.240 | 3.117 | 4.640 | 6.1% (at most 15%) | 2.721 | 5.4% |
| One partition | 2,275 to 15,629 | 6.943 | 4.963 | 4.084 | 15.990 | 4.923 | 31.3% (at most 40%) | 15.649 | 30.9% |

<!-- power-table end -->

## Open items

No row stands in signoff/pending, and there is no tb/pending. Weaknesses found and not
mended:

- Synthesis of release 1.5's top left the query port's 256 data flops
  without a clock gate, reporting 268 bits with a late or untimed enable
  (release 1.4 gated them), so 96.04% of flops are gated against 96.78%,
  and idle power rose from 2.721 to 3.117 mW and full load from 50.696 to
  51.038 mW. Every goal is still met; the release changed no synthesis
  setting to win it back (runs/release_1_5.rst, section 3).
- An error event of a kind whose earlier event is still crossing to the
  APB side (a handshake of about six pclk cycles) sets its ERROR bit only
  after that handshake, so a bit cleared in the meantime can be set again
  later (interface document, section 8.2). The error crossing starts from
  zero only when both resets overlap at power-up (integration notes,
  section 7).

- The read register's enable of release 1.4 leaves a mutant that the bench
  cannot catch (bit 2 of the block compare stuck at 0), because the merge
  reads the blocks in order and the bench is locked. `make prove` proves
  the register against a load in every cycle and fails on that mutant
  (verification plan, section 3.3). The clock gates' enables are timed as
  endpoints by sign-off, but no report of enable slack by gate is written
  (design review results, P1).
- The full-load figures of the power plan were judged at global route; the
  final layouts differ from those by 1 to 2 mW, and the clock tree's power
  by about 1 mW from one placement to the next (physical design document,
  section 15.7).
- Noise cures of the layout tool are off, so nets into and over the
  partitions (scan enable, clock-gate enables, resets) get no repair for
  coupling. No crosstalk or glitch analysis runs on this machine, and no
  limit of the specification asks for one (design review results, R2).
- The spare flops have their clock tied low, no reset and no scan, and none
  is placed for pclk; the mix has no XOR, MUX2 or strong buffer. No
  metal-only ECO on the spares has been run (design review results, R7 and
  R8).
- Five partition mutants of release 1.3 survive as before (segment-mutants-1,
  and the sixth of release 1.4 is above). Four are equivalent
  at LANES 2 (a bit of the rescaled sum, group fields pushed at word 1, bank
  enables loaded at every word, a redundant busy term), and the weights'
  last-group flag shows only from a start of zeros or unknowns, which the
  mutant check does not use; `make mutant-last-group` shows it in four
  states. The reasons are in the verification plan, section 3.
- The bench's presetn checks start their first transfer at the first pclk
  edge after presetn rises and check what it reads, but do not report in
  which cycle the port first accepts a transfer (verification plan, section
  1.3).
- The top's clock tree reads 29.6 ps of skew in sign-off, over the 25 ps
  bound the tree builder was given; no limit applies, and port registers
  sit within 13.3 ps of the mean against 30 ps (physical design
  document, section 8).
- The stack drop check judges the stacks at 1.25 times the power against
  the top's 2.0%, which is stricter than the share at full load. Its model
  joins the M1 rails to the M2 rails along their length and places each
  cell's current at its rail by position, so the drop inside the spine's
  rows is not resolved.
- The top's floorplan drop estimate warns that on each net 4 partition pins
  have metal that no wire or via joins to a source. These are the 0.018 um
  squares where the partition's M1 and M2 rails meet its west and east
  edges, which the partition's abstract lists as pin shapes; they join its
  grid inside, and nothing at the top needs to reach them.
- Macro power is the specification's assumed 1.5 mW per macro at one access
  per cycle, and the macro's timing view is typical-only, so sign-off's power
  and drop, and paths through the macros, are estimates.

## Release 1.5

Release 1.5 is commit e7cf8a2, **signed off** at both levels with every
goal met. From a clean checkout of it, beside the locked limits and with an
empty build folder, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`
rebuilt both levels from synthesis and ran their whole sign-off, the grid,
macro via and spare checks, the stack drop, flat timing with its verdict,
cell growth and the own measurements; then `make handoff` and `make
mbist-final` ran once on its outputs (runs/release_1_5.rst, section 4).
Every figure of this README's table comes from that run. Later commits
change documents, records and pictures only.

| Run | Outcome |
|---|---|
| segment-signoff-12 | SIGNOFF PASS, 28 checks pass; every figure equal to segment-signoff-11, and the partition's DEF equal to that of a rebuild of release 1.4 |
| cluster-signoff-10 | SIGNOFF PASS, 29 checks pass (lock, crossings, levels, goals among them); bench 10 runs, mutants 30/30 and 20/20 |
| grid, macro via and spare checks | pass; each check also failed on its faulty copies |
| stack drop | pass: VSS 1.26% at the stacks (1.58% at 1.25x), 1.77% with the partition at 1.25x; VDD 0.83% (1.04%), 1.34% |
| flat timing | PASS: setup +39.6 ps (SS), hold +6.0 ps (FF), +6.0 ps inside the partitions and +8.8 ps at the top; shift setup +1580.4 ps; the verdict failed on its twelve bad summaries |
| cell growth | 20,306 cells added at all levels, 4,906 hold buffers, 293 design-repair cells at the top, spares 0.80% and 0.85%: all goals pass |
| own measurements | scan, reset, gating (96.04%), SLVT and idle enables pass; full-load power 51.038 mW against 58.12 mW, idle 6.1% and one partition 31.3% of it: pass |
| `make handoff` | views of both levels read back: partition setup +39.9 ps at SS, hold +6.0 ps at FF; top setup +26.0 ps, hold +8.8 ps |
| `make mbist-final` | final netlists: clean run done after 2,688 core cycles with all 36 fail flags 0; a bit stuck in macro 21 reported as fail flag 21 over APB; ID 0xA7C1_0142 |

`make signoff` took 6,233 s at seven sign-off jobs and eight layout
threads and exits 0; `make handoff` and `make mbist-final` took 58 s.

The three mends are separate RTL commits, each after the testbench commit
that added its check (c79bd53): 9fd0344 (a first fill beat waits for the
commit pending when it arrived), 406178c (error events cross as four-phase
requests that rst_n keeps) and f79a498 (the MBIST refusal changes only
while its acknowledge is low); 6446796 added the simulation assertion on
the refusal. The new run commit_fills and the additions to resets and mbist
fail on release 1.4's RTL and each passes from its own mend on
(verification plan, section 1.4). `make flat-timing` now fails on any
negative setup or hold WNS (b733db0, `make test-flat-verdict` in CI).

Both levels were laid out again from synthesis rather than by a functional
ECO, since the change is confined to the top's logic and the flow repeats
exactly: the partition's layout equals release 1.4's, and no ECO script or
patch was needed. For chip integration the ports, outline, pins, bumps,
grid and constraints are unchanged; the top's views are rebuilt and its
clock insertion is 476.3 ps (clk) at SS (integration notes, section 16).

Release 1.4 stays buildable from its own commit: `git checkout ae909cf`,
then `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`, `make handoff`
and `make mbist-final` in a clean build folder.

## Release 1.4

Release 1.4 is commit ae909cf, **signed off** at both levels with every
goal of the release met. From a clean checkout of it, beside the locked
limits and bench and with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7` rebuilt both levels from synthesis
and ran their whole sign-off, the grid, macro via and spare checks, the
stack drop, flat timing, cell growth and the own measurements; then `make
handoff` and `make mbist-final` ran once on its outputs (runs/release_1_4.rst,
section 6). Every figure of this README's table comes from that run. Later
commits add the property proof of the read register (`make prove`), the
earlier measurement beside the power table (`scripts/measure/power_table.py`),
CI's split of cores between the two bench runs, and documents, records and
pictures; none of them changes a layout.

| Run | Outcome |
|---|---|
| segment-signoff-11 | SIGNOFF PASS, 28 checks pass (lock, goals among them) |
| cluster-signoff-9 | SIGNOFF PASS, 29 checks pass (lock, levels, goals among them) |
| grid, macro via and spare checks | pass; each check also failed on its faulty copies |
| stack drop | pass: VSS 1.26% at the stacks (1.58% at 1.25x), 1.77% with the partition at 1.25x; VDD 0.83% (1.04%), 1.34%; the check fails with the partitions' current at 2.5 times |
| flat timing | setup +29.6 ps (SS), hold +6.0 ps (FF), +6.0 ps inside the partitions and +10.3 ps at the top; shift setup +1517.2 ps |
| cell growth | 20,068 cells added at all levels, 4,916 hold buffers, 21 design-repair cells at the top, spares 0.80% and 0.86%: all goals pass |
| own measurements | scan, reset, gating (96.78%), SLVT and idle enables pass; full-load power 50.696 mW against 58.12 mW, idle 5.4% and one partition 30.9% of it: pass |
| `make handoff` | views of both levels read back: partition setup +39.9 ps at SS, hold +6.0 ps at FF; top setup +29.6 ps, hold +10.3 ps |
| `make mbist-final` | final netlists: clean run done after 2,688 core cycles with all 36 fail flags 0; a bit stuck in macro 21 reported as fail flag 21 over APB; ID 0xA7C1_0142 |

`make signoff` took 5,010 s at seven sign-off jobs and eight layout
threads and exits 0, and the three targets 5,070 s in all.

The power goal is met at its causes (physical design document, section
15): synthesis puts one clock gate on each enable of up to 1,024 bits, so
a partition has 75 gates instead of 1,057 and the subtree behind a gate of
low duty stops (gates 6.33 to 0.92 mW, tree 10.50 to 8.81 mW in the
partitions, the top 5.03 to 3.25 mW), and the result read register loads
only when its block or its result changed (1.77 to 0.13 mW). The fixes were
judged at global route against release 1.3's partition at the same stage
(power-10 to power-12), and the plan was reviewed (design review results,
section 6). With fewer gates the partition routed at 52.9% of its old core,
so its outline was derived again (172.800 x 115.290 um) and the die is
354.240 x 282.522 um.

For chip integration the partition and the die are smaller, the pins follow
the new edges in the same order, the bumps keep their pitch and count, the
top's stacks onto each partition stand in 17 columns, the clock insertion
from the block's pins grows to 493.8 ps (clk) at SS, and the views are
rebuilt with the constraints unchanged (integration notes, section 15).

Release 1.3 stays buildable from its own commit: `git checkout dd05f55`,
then `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`, `make handoff`
and `make mbist-final` in a clean build folder give its layouts and figures
again. For release 1.4's plan its layouts were rebuilt from 58ff0ac, which
differs from dd05f55 only in documents and the power table's wording, and
measured 60.943 mW again (power-9).

## Release 1.3

Release 1.3 is commit dd05f55, **signed off** at both levels, with one
goal of the release open. From a clean checkout of it, beside the locked
limits and bench and with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7` rebuilt both levels from synthesis
and ran their whole sign-off, the grid, macro via and spare checks, the
stack drop, flat timing, cell growth and the own measurements; then `make
handoff` and `make mbist-final` ran once on its outputs (runs/release_1_3.rst,
section 6). Every figure of this README's table comes from that run. Later
commits change documents, records and pictures only, apart from the wording
of the power table (`scripts/measure/power_table.py`) and the figure in the
pending row's reason.

| Run | Outcome |
|---|---|
| segment-signoff-10 | SIGNOFF PASS, 28 checks pass (lock, goals among them) |
| cluster-signoff-8 | SIGNOFF PASS, 29 checks pass (lock, levels, goals among them) |
| grid, macro via and spare checks | pass; each check also failed on its faulty copies |
| stack drop | pass: VSS 1.55% at the stacks (1.94% at 1.25x), 2.25% with the partition at 1.25x; VDD 0.89% (1.11%), 1.50%; the check fails with the partitions' current at 2.5 times |
| flat timing | setup +28.2 ps (SS), hold +5.2 ps (FF), +5.2 ps inside the partitions and +15.3 ps at the top; shift setup +1477.6 ps |
| cell growth | 17,695 cells added at all levels, 5,043 hold buffers, 248 design-repair cells at the top, spares 0.79% and 0.85%: all goals pass |
| own measurements | scan, reset, gating, SLVT and idle enables pass; power ratios pass (6.4%, 32.1%); the full-load power goal fails at 60.943 mW against 58.12 mW (pending row) |
| `make handoff` | views of both levels read back: partition setup +28.2 ps at SS, hold +5.2 ps at FF; top setup +44.4 ps, hold +15.0 ps |
| `make mbist-final` | final netlists: clean run done after 2,688 core cycles with all 36 fail flags 0; a bit stuck in bank 5 of u_seg2 reported as fail flag 21 over APB; ID 0xA7C1_0142 |

`make signoff` took 5,316 s at seven sign-off jobs and eight layout
threads, and exits 1 because the power goal fails; nothing else failed.
Working-tree whole runs of the commit before the clock-slew change
(segment-signoff-9 and cluster-signoff-7) ended SIGNOFF PASS; the first
attempt at the latter stopped with SIGNOFF ERROR on a pending row whose key
named no check.

For chip integration the partition and the die are smaller (174.528 x
116.370 um and 357.696 x 284.754 um), the pins follow the new edges in the
same order, the bumps keep their pitch and count and move with the die, the
views are rebuilt and the constraints are unchanged. Each level holds spare
clusters, listed in the integration notes, section 14.

## Release 1.2

Release 1.2 is commit 85f573e, **signed off**: release 1.1 with one
functional ECO on its routed top. From a clean checkout of it, beside the
locked limits and with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7` rebuilt both levels of release 1.1,
applied the patches in `eco/`, synthesized the patched RTL, ran the ECO
stage on release 1.1's routed top and signed off the partition and the ECO
top, with the grid, macro via and stack drop checks, flat timing and the
own measurements; then `make handoff`, `make mbist-final` and `make
eco-cone eco-slack` ran once on its outputs (runs/release_1_2.rst, section
5). Every figure of this README's table was compared with that run and is
taken from it. Later commits change documents, records and pictures only,
and add `make eco-picture`, which drew the picture above.

Release 1.2 is rebuilt from its own commit: `git checkout 85f573e`, then
`make signoff`, `make handoff` and `make mbist-final` with an empty build
folder, beside the limits and bench that were locked for it. Its `eco/`
patches, `eco.mk` and the ECO top's sign-off configuration are not on later
commits, whose RTL holds the ECO's change.

| Run | Outcome |
|---|---|
| segment-signoff-8 | SIGNOFF PASS, 28 checks pass |
| eco1-signoff-2 | SIGNOFF PASS, 30 checks pass; frozen: ports, pins, pin order, outline, placement and clock tree unchanged; goals: 1 cell added (at most 1), 0 moved (at most 0), 13 nets rerouted (at most 20); equivalence of the ECO netlist with the patched RTL's synthesis proved |
| grid and macro via checks | pass (20,526 M7 shapes, none over one landing; no supply via within 40 nm of a macro pin on its track at either level) |
| stack drop | pass: VSS 1.34% at the stacks (1.68% at 1.25x), 2.01% with the partition at 1.25x; the check fails with the partitions' current at 2.5 times |
| flat timing | setup +34.3 ps (SS), hold +10.2 ps (FF); shift setup +1473.0 ps |
| own measurements | scan, reset, gating, SLVT, idle enables and power ratios pass |
| `make handoff` | views of the partition and of the ECO top; read back: partition setup +34.3 ps at SS, hold +13.1 ps at FF; ECO top setup +51.3 ps, hold +10.2 ps, as release 1.1's top |
| `make mbist-final` | ECO top's final netlist: clean run done after 2,688 core cycles with all 36 fail flags 0; a bit stuck in bank 5 of u_seg2 reported as fail flag 21 over APB, and still after presetn alone, with ID 0xA7C1_0142 |

`make signoff` took 5,265 s at seven sign-off jobs and eight layout
threads. The ECO top's whole run wrote its rows of runs/signoff.csv; the
partition's rows equal release 1.1's. A first whole run of the ECO top in
the working tree (eco1-signoff-1) ended SIGNOFF FAIL because its power, ir
and levels checks need the partition's whole run in the same build folder,
which `make signoff` runs first. Nothing was open at release.

For chip integration nothing changes at the block's edge: ports, pin
shapes and order, outline, grid and bumps are as in release 1.1. The ID
register reads revision 1, the fail flags survive presetn, and the top's
GDS, netlist, parasitics and views are rebuilt from the ECO's layout, with
timing equal to release 1.1's (integration notes, section 13).

## Release 1.1

Release 1.1 is commit 016b154, **signed off**. From a clean checkout of it,
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=7` rebuilt both levels and ran their whole sign-off, the grid,
macro via and stack drop checks, flat timing and the own measurements, and
then `make handoff` and `make mbist-final` ran once on its outputs
(runs/release_1_1.rst, section 5). Every figure of this README's table was
compared with that run and is taken from it. Later commits change
documents, records and pictures only.

| Run | Outcome |
|---|---|
| segment-signoff-7 | SIGNOFF PASS, 27 checks pass (lock not applicable in the clone's folder) |
| cluster-signoff-6 | SIGNOFF PASS, 28 checks pass (lock not applicable in the clone's folder) |
| grid and macro via checks | pass (20,526 M7 shapes, none over one landing; no supply via within 40 nm of a macro pin on its track at either level) |
| stack drop | pass: VSS 1.34% at the stacks (1.68% at 1.25x), 2.01% with the partition at 1.25x; the check fails with the partitions' current at 2.5 times |
| flat timing | setup +34.3 ps (SS), hold +10.2 ps (FF); shift met |
| own measurements | scan, reset, gating, SLVT, idle enables and power ratios pass |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels; each level read back in the timer with both modes (partition setup +34.3 ps at SS, top +51.3 ps; hold +13.1 and +10.2 ps at FF) |
| `make mbist-final` | whole final netlist: clean run done after 2,688 core cycles with all 36 fail flags 0; a bit stuck in bank 5 of u_seg2 reported as fail flag 21 over APB |

`make signoff` took 6,602 s at seven sign-off jobs and eight layout threads,
and the runs/signoff.csv that its whole runs wrote equals the committed one
(segment-signoff-6 and cluster-signoff-5, built in the working tree). The
clone stood in a folder with no locked limits beside it, so sign-off's lock
check had nothing to compare there; `signoff run ... --only lock` passes at
both levels in the working tree, whose signoff/ files equal the release's.
Nothing was open at release. The weaknesses listed under Open items stood,
and one more at the ports, which release 1.2 mends: presetn alone cleared
MBIST_FAIL0 and MBIST_FAIL1 while STATUS bit 3 (MBIST done) kept reading 1,
so a host that read the fail flags after an APB reset saw no failure
whatever MBIST had found (interface document, section 7.3).

## Release 1.0

Release 1.0 is commit 09f447b, **not signed off**: the top is one 'tool:'
row short of SIGNOFF PASS. From a clean checkout of it, with an empty build
folder, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7` rebuilt both
levels and ran their whole sign-off, the nested-marker and grid checks, flat
timing and the own measurements, and then `make handoff` and
`make mbist-final` ran once on its outputs (runs/closure.rst, section 4).
Every figure of this README's table was compared with that run and is
taken from it, or from the flow runs whose layouts it rebuilt unchanged.
Later commits change documents, records and pictures only, apart from one
testbench declaration moved without a change of function (c51559d).

| Run | Outcome |
|---|---|
| segment-signoff-4 | SIGNOFF PASS, 28 checks |
| cluster-signoff-4 | SIGNOFF OPEN, 28 checks pass, drc open on the 'tool:' row |
| nested markers, grid check | pass (16 of 16 markers placed; 20,526 M7 shapes, none over one landing) |
| flat timing | setup +34.3 ps (SS), hold +10.2 ps (FF); shift met |
| own measurements | scan, reset, gating, SLVT, idle enables and power ratios pass |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels; each level read back in the timer with both modes (partition setup +34.3 ps at SS, top +51.3 ps; hold +13.1 and +10.2 ps at FF) |
| `make mbist-final` | whole final netlist: clean run done after 2,688 core cycles with all 36 fail flags 0; a bit stuck in bank 5 of u_seg2 reported as fail flag 21 over APB |

Open at release, each with its figure and cause:

- drc at the top, rule M4.S.2: 16 markers inside bank 7 of the partitions'
  memory macros, which the sign-off command does not take as the macro's
  own inside a hardened partition ('tool:' row; `make nested-markers`
  stands in).
- The drop at the via stacks into each partition is not measured by any
  check: sign-off reads 0.96% at the top with each partition as one load,
  and a distributed model of the design review about 1.30%.
- Five partition mutants survive, four equivalent at LANES 2 and one seen
  only from a start state that the mutant check does not use, which the
  project's own four-state run shows (verification plan, section 3).
- Macro power (1.5 mW a macro at one access per cycle) and the macro's
  typical-only timing view are assumptions, so power, drop and paths
  through the macros are estimates.

## Documents

The documents are kept in doc/ as reStructuredText, and the runs in runs/.

| Document | Content |
|---|---|
| jewelry-attn dilated sparse attention cluster | Specification: walk, bank layout, arithmetic, pipeline, clocking, test |
| jewelry-attn cluster interface | Ports, streams, registers, resets and the outcome of every conflict |
| jewelry-attn physical design | Floorplan, power grid, clock tree and their derivation |
| jewelry-attn cluster integration notes | Outline, pins, bumps, layers, clocks, resets, modes, scan, port budgets, MBIST and drop shares for the chip |
| jewelry-attn verification plan | Testbench runs, directed checks, case files and surviving mutants |
| jewelry-attn design review results | Review findings, their fixes and the tests that cover them |
| tools : synthesis, layout and equivalence | Tool versions and which tool runs each step (in tools/) |
| Runs table and records | One row a run, and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It runs, side by side, the reference
model's tests, the check of the committed cases, the tests of the IR-drop
map, power table and power-by-group scripts and of the flat timing verdict
on their made-up inputs, the proof of the result read register and its failing mutants, and the
four-state bench run on the last-group mutant, the bench sign-off of
both levels (lock, design, bench and mutants, and coverage at the top, on
five cores for the partition and nine for the top, whose mutant simulator
takes longest to build), and the CI flow: the partition
from synthesis through global placement and scan stitching with its placed
checks, the floorplan and scan check and its failing inputs, equivalence of
the stitched netlist with the RTL, and the early sign-off of both levels.
From a clean checkout with an empty HOME, `.ci/run` took 996 s (16.6
min) at commit 75b1569, with release 1.5's ten bench runs (release 1.4: 765
s at 5270e51). The top's mutant step is the longest.

| Target | What it does |
|---|---|
| `make ci` | Everything CI runs |
| `make signoff` | Both levels to GDS, the whole sign-off of the partition and of the top, the grid check, the macro pin via check, the stack drop check, flat timing, cell growth, the spare check and the project's own measurements on the final layouts (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make segment`, `make cluster` | Each level from synthesis through detailed placement and timing |
| `make segment-gds`, `make cluster-gds` | Clock tree, routing, fill, GDS and picture |
| `make segment-signoff`, `make cluster-signoff` | The whole sign-off run of the partition, and of the top |
| `make check-grid` | No supply shape on the top's M7 longer than one via landing and no supply via within 40 nm of a pin of the top's macros on its M4 track, and the check failing on a copy with a strap or such a via |
| `make check-macro-vias` | No supply via of the routed partition within 40 nm of a memory macro pin on its M4 track (M4.S.2); `make check-floorplan` and CI's placed checks hold the same rule |
| `make cluster-picture` | Picture of the top with the partitions' routed layouts in place (`build/attn_cluster/attn_cluster_full.png`) |
| `make stack-drop` | The top's grid solved with each partition fed at its via stacks, from both levels' last sign-off runs, and the check failing with the partitions' current at 2.5 times |
| `make flat-timing` | Top and partitions timed flat from their routed netlists, with the worst hold inside the partitions apart from the top's; fails on any negative setup or hold WNS in either mode at SS or FF, or an unread summary |
| `make test-flat-verdict` | The flat timing verdict on a good pair of summaries and twelve bad copies, each of which must fail |
| `make cell-growth` | Cells added by the flow at both levels, by class, held to the recovery goals (table in `build/cell_growth.rst`) |
| `make check-spares` | Mix, ties, open outputs and reach of both levels' spare clusters on their final layouts, and the check failing on faulty copies |
| `make measure` | The project's own measurements (scan, reset, gating, SLVT, idle enables, power ratios and the full-load power goal), on the team's simulator and layout tool |
| `make ir-maps` | IR-drop maps of both levels into doc/images from the last sign-off runs (runs named on the command line) |
| `make power-table` | The power table of the physical design document and this README from the last power measurement, with an earlier one beside it if named (`POWER_BESIDE`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the partition and of the top in `build/handoff/`, each level read back in the timer |
| `make test-handoff` | The read-back on broken views, each of which must fail |
| `make mbist-final` | MBIST over APB on the top's final netlist with the partition's linked in, clean and with a stuck bit, each followed by presetn alone |
| `make mutant-last-group` | sustained in four states on the RTL, which must pass, and on a copy whose weights' last-group flag is never loaded, which must fail |
| `make prove` | Proof of the result read register against a load in every cycle, and of three mutants of its enable, which must fail |
| `make power-groups` | Power by register group and by clock gate in each window of the last power measurement (CSV files in `build/measure/STAGE/groups/`) |
| `make cases` | Regenerate the testbench cases from the reference model |

Results go to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off of both
levels), the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, Verilator, Yosys and SymbiYosys (`make prove`), OpenROAD and OpenSTA, KLayout, and
Python 3.11 with NumPy and pytest (`.ci/run` installs pytest). Everything
that names the synthesis, layout, simulation or equivalence tool lives in
`tools/`.
