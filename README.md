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

![The routed cluster top with its four partitions](doc/images/attn_cluster.png)

## Targets and results

The table below compares the specification's targets with the results. The
sign-off figures come from the last whole run of each level (runs/ records
segment-signoff-1 and cluster-signoff-1). The partition was signed off before
the scan stage joined every clock gate's test enable to scan_en (commit
94ed51d), so the figures of the layouts rebuilt since (segment-route-4 and
cluster-route-11, commit 0fff178) are given beside them and are not signed
off. The project's own measurements ran on those rebuilt layouts.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | +46.3 ps partition, +49.1 ps top; rebuilt +39.1 and +53.7 ps; flat +39.1 ps | sign-off slack; flow; flat timing |
| Hold at SS and FF | 8 ps uncertainty | +11.2 ps partition, +12.8 ps top (FF); flat +3.7 ps (FF) | sign-off slack; flat timing |
| Shift mode setup | 10 ns | +1.50 ns top | sign-off slack |
| Gather lanes | 2 to 4 | 2 (nearest the cell estimate) | bench, ID register |
| Tile time | 1,024 / LANES, at most 1,056 cycles | 518 x 2 = 1,036 cycles | bench (cycles_per_query) |
| Cells, partition | about 28,000 | 26,985 at synthesis (LANES 4: 36,706; 3: 31,770) | synthesis |
| Cells, top's own logic | about 17,000 | 16,929 at synthesis | synthesis |
| Cells, all levels | about 129,000 | 124,729 at synthesis | sign-off (all_levels_cells) |
| SLVT share | at most 25% | 8.97% of instances | own script, rebuilt layouts |
| Flops behind clock gates | at least 95% | 96.19% (partition 99.99%, top 70.9%) | own script, rebuilt layouts |
| Idle / full-load standard-cell power | at most 15% | 4.5% | own script, placed layouts |
| One-partition / full-load power | at most 40% | 29.7% | own script, placed layouts |
| Macros enabled in idle | none | 0 of 36 | own script |
| Static IR drop at full load | 0.4% partition + 2.0% top (3% at 1.25x) | 0.26% + 0.72% = 0.98% | sign-off ir |
| Partition utilization, routed | 54% within 2 points | 51.9% (rebuilt 51.7%), a miss | sign-off placement |
| Partition outline, 3:2 | about 170 x 113 um | 177.984 x 120.960 um (1.47:1) | floorplan |
| Top die and channels | channels at most 12 um | 364.608 x 293.760 um, channels 8.64 um | floorplan |
| Scan shift through every chain | all chains | 4 partition chains, 20 top chains pass | own script, rebuilt layouts |
| No unknown control output after reset | none | none of 7 outputs and 36 chip enables | own script (four-state) |
| DRC and LVS | clean | partition clean; top 43,526 DRC markers, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.3% and 98.4%; top 27/30 and 19/20, partition 26/30 and 18/20 | sign-off coverage, mutants |

## Status

Not signed off. The partition passed a whole sign-off run (SIGNOFF PASS,
segment-signoff-1) before the scan-enable change; its rebuilt layout has not
been run again. The top's whole run ended SIGNOFF FAIL. Its open items, with
figures and causes, stand in signoff/pending:

- DRC at the top: 43,459 via-spacing markers (V6) and 51 M7 width markers in
  the spine's M6-to-M8 via stacks, and 16 M4 spacing markers inside u_seg3.
- levels: the partition's PASS predates the output-buffer reset and the
  scan-enable change, so both levels need a whole run again.
- Gate simulation of test=errors on the top's final netlist, run while the
  testbench was being edited. The committed bench passes that run on the
  same netlist from two random starts; the whole run is to be repeated.
- Routed partition utilization of 51.7% against 54% within 2 points. The
  outline is derived again at RTL freeze.

RTL freeze is not declared yet. Mutants that still survive are listed, with
the reason each is not caught at the ports, in the verification plan
(section 3).

## Documents

The documents are kept in doc/ as reStructuredText, and the runs in runs/.

| Document | Content |
|---|---|
| jewelry-attn dilated sparse attention cluster | Specification: walk, bank layout, arithmetic, pipeline, clocking, test |
| jewelry-attn cluster interface | Ports, streams, registers, resets and the outcome of every conflict |
| jewelry-attn physical design | Floorplan, power grid, clock tree and their derivation |
| jewelry-attn verification plan | Testbench runs, directed checks, case files and surviving mutants |
| jewelry-attn design review results | Review findings, their fixes and the tests that cover them |
| tools : synthesis, layout and equivalence | Tool versions and which tool runs each step (in tools/) |
| Runs table and records | One row a run, and a record of each run that decided something |

## Building and testing

The test command is `make ci`. It runs the reference model's tests and the
check of the committed cases, then, side by side, the bench sign-off of both
levels (lock, design, bench and mutants, and coverage at the top) and the CI
flow: the partition from synthesis through global placement and scan
stitching with its placed checks, the floorplan and scan check and its
failing inputs, equivalence of the stitched netlist with the RTL, and the
early sign-off of both levels.

| Target | What it does |
|---|---|
| `make ci` | Everything CI runs |
| `make signoff` | Every level to GDS, its whole sign-off, flat timing and the project's own measurements |
| `make segment`, `make cluster` | Each level from synthesis through detailed placement and timing |
| `make segment-gds`, `make cluster-gds` | Clock tree, routing, fill, GDS and picture |
| `make segment-signoff`, `make cluster-signoff` | The whole sign-off run of one level |
| `make flat-timing` | Top and partitions timed flat from their routed netlists |
| `make measure` | The project's own measurements (scan, reset, gating, SLVT, idle enables, power ratios) |
| `make cases` | Regenerate the testbench cases from the reference model |

Results go to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the sign-off of both
levels), the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, Verilator, Yosys, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with NumPy and pytest (`.ci/run` installs pytest). Everything
that names the synthesis, layout, simulation or equivalence tool lives in
`tools/`.
