# jewelry-attn

![The routed cluster with the partitions' own layouts](doc/images/attn_cluster_full.png)

The routed cluster, drawn by `make cluster-picture` from the final layouts of
the flow runs named under Targets and results, with each partition's own
layout in place of its abstract. The eight memory macros of each partition
are orange and the four buffer macros of the spine red, both drawn as their
LEF outlines because the macros have no layout. The partitions (`u_seg0` to
`u_seg3`) are outlined in white, the spine between their rows is hatched in
yellow, and signal wiring is blue and green up to M6 and light grey on the
top's M7.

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

## Status

Not signed off, and short of it by one item that the sign-off command
itself can't serve. The partition's whole run ends **SIGNOFF PASS**
(segment-signoff-2). The top's whole run ends **SIGNOFF OPEN**
(cluster-signoff-3): 28 checks pass, and drc is open on one pending row,
whose reason starts with 'tool:' (see Open items). Flat timing across both
levels meets setup and hold in both modes.

**RTL freeze** is declared: the RTL under `rtl/` is frozen as of commit
a341d3b, the last commit that changed it. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

**Frozen outline.** Partition 176.256 x 120.960 um (1.457:1, 52.2% routed
utilization); die 361.152 x 293.760 um, with a channel of 8.64 um between
the partitions of a row and a spine of 51.84 um. The outline was derived
from the routed partition's area (physical design document, section 2.1).

## Targets and results

Sign-off figures come from the last whole run of each level:
segment-signoff-2 (SIGNOFF PASS) and cluster-signoff-3 (SIGNOFF OPEN), both
on the layouts that commit d8c1cb1 builds (runs/freeze.rst, runs/runs.csv).
segment-signoff-2 ran before the patterns case gained its graded value
blocks; the partition's mutants were run again with it (`--only mutants`).
Flow figures are segment-route-6 and cluster-route-13; the project's own
measurements ran on those routed layouts with
`make measure MEASURE_STAGE=12_final`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | partition +49.5 ps, top +43.6 ps; flat +40.0 ps | sign-off slack; flat timing |
| Hold at SS and FF | 8 ps uncertainty | partition +10.4 ps (FF), top +8.2 ps (FF); flat +9.1 ps (FF) | sign-off slack; flat timing |
| Shift mode setup | 10 ns | partition +5.68 ns, top +1.43 ns | sign-off slack |
| Gather lanes | 2 to 4 | 2 (nearest the cell estimate) | bench, ID register |
| Tile time | 1,024 / LANES, at most 1,056 cycles | 518 x 2 = 1,036 cycles | bench (cycles_per_query) |
| Cells, partition | about 28,000 | 26,977 at synthesis (LANES 4: 36,706; 3: 31,770) | sign-off (synth_cells) |
| Cells, top's own logic | about 17,000 | 16,816 at synthesis | sign-off (synth_cells) |
| Cells, all levels | about 129,000 | 124,658 at synthesis | sign-off (all_levels_cells) |
| Placed cells, all levels | about 129,000 instances | 166,181 standard cells (4 x 34,000 + 30,181, taps and fill apart), after scan, clock trees, repair and hold buffers | flow; own script (SLVT share) |
| SLVT share | at most 25% | 9.48% of instances | own script |
| Flops behind clock gates | at least 95% | 96.19% (partition 99.99%, top 70.85%) | own script |
| Idle / full-load standard-cell power | at most 15% | 6.3% (3.96 of 63.19 mW at TT) | own script, final netlists with parasitics |
| One-partition / full-load power | at most 40% | 31.7% (20.01 of 63.19 mW) | own script, final netlists with parasitics |
| Macros enabled in idle | none | 0 of 36 | own script |
| Static IR drop at full load | 0.4% partition + 2.0% top (3% at 1.25x) | 0.24% + 0.82% = 1.06% | sign-off ir |
| Partition utilization, routed | 54% within 2 points | 52.2% | sign-off placement |
| Partition outline | 3:2 | 176.256 x 120.960 um (1.457:1) | floorplan |
| Top die and channels | channels at most 12 um | 361.152 x 293.760 um, channels 8.64 um | floorplan |
| Scan shift through every chain | all chains | 4 partition chains, 20 top chains pass | own script |
| No unknown control output after reset | none | none of 7 outputs and 36 chip enables | own script (four-state) |
| MBIST on the final netlist | passes | passes on the top's final netlist (partitions as RTL there) and on the partition's; on the whole final netlist the clean run passes, the run with a stuck bit waits for the memory model's fault plusargs (cluster-mbist-1) | sign-off gatesim (test=mbist); own run |
| DRC and LVS | clean | partition clean; top 16 M4 markers inside the partitions' macros (open, 'tool:' row; own check places all 16); LVS clean at both levels | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.3% lines, 98.4% branches; top 27/30 and 19/20, partition 27/30 and 18/20 (with the graded case, --only run) | sign-off coverage, mutants |

<!-- power-table begin: make power-table rewrites this table -->

The power of the three windows of the sign-off bench (runs test=sustained,
test=idle and test=one_partition) is listed below in mW, at TT with
extracted parasitics and activity from gate-level simulation of the final
netlists (cluster-route-17 and segment-route-9). The macro column is what
the macros' view charges, which is their leakage only, and the ratio is that
of the standard cells.

| Load | Window (ns) | Sequential | Combinational | Clock | Standard cells | Macros | Of full load |
|---|---|---|---|---|---|---|---|
| Full load | 4,575 to 17,928 | 22.190 | 18.812 | 19.962 | 60.956 | 4.640 |  |
| Idle | 15,044 to 17,564 | 1.646 | 0.252 | 1.782 | 3.679 | 4.640 | 6.0% (at most 15%) |
| One partition | 2,275 to 15,629 | 7.074 | 5.137 | 7.014 | 19.225 | 4.640 | 31.5% (at most 40%) |

<!-- power-table end -->

## Open items

Each stands in signoff/pending with its figure and cause.

- **drc at the top, rule M4.S.2 ('tool:')**: 16 markers, all inside the
  memory macros of two partitions, on tracks that a macro's M4 signal pin
  shares with its own M4 supply rail, which the macro's LEF puts 24 nm
  beyond the pin. The partition's run takes such markers as the macro
  abstract's own and passes; the top's run does not do so for a macro
  inside a hardened partition. `make nested-markers` stands in and places
  all 16 (runs/freeze.rst, section 5). The top stays open on this row.

Weaknesses found and not yet mended:

- The repair on the extracted routed database (timing ECO and incremental
  routing) is the second half of the detailed-route stage script, not a
  stage with a database of its own.
- Partition mutants that survive (the last-group flag of the weights, an
  unreachable bit of the rescaled sum at LANES 2, group fields equal for all
  words, chip enables and a redundant busy term) and the top's (MBIST fail
  capture and comparator, which need a faulty memory, a partition clock held
  on, the MBIST done flag) are listed with reasons in the verification plan,
  section 3.
- The change C1 (M7 strap pairs over the whole die, against the plan's rule
  of no M7 straps) has had no review of its own (design review results,
  section 3).
- The top's floorplan drop estimate warns that on each net 4 partition pins
  have metal that no wire or via joins to a source (0.0% of their area, at
  most at u_seg0); sign-off's grid, ir and lvs passed. Not traced further.
- The top's clock tree reads 29.7 ps of skew in sign-off, over the 25 ps
  bound the tree builder was given; no limit applies, and port registers sit
  within 8.2 ps of the mean.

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

The test command is `make ci`. It runs the reference model's tests, the
check of the committed cases and the tests of the IR-drop map and power
table scripts on their made-up inputs, then, side by side, the bench
sign-off of both levels (lock, design, bench and mutants, and coverage at
the top) and the CI flow: the partition from synthesis through global placement and scan
stitching with its placed checks, the floorplan and scan check and its
failing inputs, equivalence of the stitched netlist with the RTL, and the
early sign-off of both levels.

| Target | What it does |
|---|---|
| `make ci` | Everything CI runs |
| `make signoff` | Every level to GDS, its whole sign-off, the nested-marker check, flat timing and the project's own measurements |
| `make segment`, `make cluster` | Each level from synthesis through detailed placement and timing |
| `make segment-gds`, `make cluster-gds` | Clock tree, routing, fill, GDS and picture |
| `make segment-signoff`, `make cluster-signoff` | The whole sign-off run of one level |
| `make nested-markers` | Places the top's M4 markers inside the partitions' macros (stands in for drc there) |
| `make cluster-picture` | Picture of the top with the partitions' routed layouts in place (`build/attn_cluster/attn_cluster_full.png`) |
| `make flat-timing` | Top and partitions timed flat from their routed netlists |
| `make measure` | The project's own measurements (scan, reset, gating, SLVT, idle enables, power ratios) |
| `make ir-maps` | IR-drop maps of both levels into doc/images from the last sign-off runs (runs named on the command line) |
| `make power-table` | The power table of the physical design document and this README from the last power measurement |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff/`, each level read back in the timer |
| `make test-handoff` | The read-back on broken views, each of which must fail |
| `make mbist-final` | MBIST over APB on the top's final netlist with the partition's linked in, clean and with a stuck bit |
| `make cases` | Regenerate the testbench cases from the reference model |

Results go to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off of both
levels), the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, Verilator, Yosys, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with NumPy and pytest (`.ci/run` installs pytest). Everything
that names the synthesis, layout, simulation or equivalence tool lives in
`tools/`.
