# =============================================================================
# Makefile : jewelry-attn build targets
# =============================================================================

# Stage whose databases the hand-off and the final-netlist runs read.
FINAL_STAGE ?= 12_final

include tools/tools.mk
include flow/flow.mk
include measure.mk
include handoff.mk
include mutants.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SEGMENT := $(BUILD)/attn_segment
CLUSTER := $(BUILD)/attn_cluster

# The top that the grid, drop, flat timing and MBIST targets read
TOP_STAGE_DIR ?= $(CLUSTER)
TOP_STAGE     ?= $(FINAL_STAGE)
TOP_RUN       ?= attn_cluster

SEGMENT_TOP_RTL = rtl/attn_segment.sv
SEGMENT_RTL = rtl/sram_256x64.sv rtl/clock_gate.sv $(sort $(wildcard rtl/segment_*.sv)) $(SEGMENT_TOP_RTL)
CLUSTER_RTL = rtl/sram_256x64.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
              $(sort $(wildcard rtl/cluster_*.sv)) rtl/attn_cluster.sv

.PHONY: help
help:
	@echo "segment          partition: synthesis to detailed placement and timing"
	@echo "segment-route    partition: clock tree, routing, fill and routed timing"
	@echo "segment-gds      partition GDS and layout picture"
	@echo "segment-views    partition LEF and Liberty views for the top, from the routed partition"
	@echo "segment-signoff  full sign-off of the partition"
	@echo "cluster          top: synthesis to detailed placement and timing"
	@echo "cluster-route    top: clock tree, routing, fill and routed timing"
	@echo "cluster-gds      top GDS with the partitions merged, and layout picture"
	@echo "cluster-signoff  full sign-off of the top"
	@echo "cluster-picture  picture of the top with the partitions' own layouts in place"
	@echo "check-grid       no supply shape on the top's M7 longer than one via landing"
	@echo "check-macro-vias no supply via of the routed partition beside a memory macro pin"
	@echo "stack-drop       drop at the partitions' via stacks, from both levels' sign-off runs"
	@echo "flat-timing      top and partitions timed flat from their routed netlists; fails on negative slack"
	@echo "cell-growth      cells added by the flow, by class, against the recovery goals"
	@echo "check-spares     spare clusters of both levels on their final layouts, and the check's bad inputs"
	@echo "ir-maps          IR-drop maps of both levels from the last sign-off runs (name the runs)"
	@echo "handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, read back in the timer"
	@echo "test-handoff     the read-back on broken views, each of which must fail"
	@echo "mbist-final      MBIST over APB on the final netlists, clean and with a stuck bit"
	@echo "ci-flow          partition through global placement, scan and checks, equivalence, early sign-off"
	@echo "check-floorplan  floorplan and scan check of the placed partition"
	@echo "test-floorplan   the same check on its bad inputs, each of which must fail"
	@echo "clean-flow       remove the flow's build folders"
	@echo "ci               model tests, case check, bench sign-off and the CI flow"
	@echo "signoff          every level to GDS, whole sign-off, flat timing and own measurements"
	@echo "bench            sign-off of both levels' bench, design, lock and mutants"
	@echo "mutant-last-group the bench in four states on the RTL and on the last-group mutant"
	@echo "prove            proof of the result read register, and of its two mutants, which must fail"
	@echo "power-groups     power by register group and clock gate of the last measure-power (MEASURE_STAGE)"

# -----------------------------------------------------------------------------
# Model, cases and bench
# -----------------------------------------------------------------------------
SIGNOFF_JOBS ?= 4
# A whole run with SIGNOFF_FLAGS=--record renews runs/signoff.csv, whose
# figures the record check holds later runs to.
SIGNOFF_FLAGS ?=

.PHONY: ci model-test cases check-cases bench bench-segment bench-cluster

# The test command of the README: the quick checks, both levels' bench
# sign-off and the CI flow side by side. The top's mutant simulator takes
# minutes to build after its bench, so its run takes more of the cores.
CI_SEGMENT_JOBS ?= 5
CI_CLUSTER_JOBS ?= 9

ci:
	$(MAKE) --no-print-directory -j 5 ci-quick bench-segment bench-cluster ci-flow \
	    SEGMENT_BENCH_JOBS=$(CI_SEGMENT_JOBS) CLUSTER_BENCH_JOBS=$(CI_CLUSTER_JOBS)

.PHONY: ci-quick
ci-quick: model-test check-cases test-ir-map test-power-table test-power-groups prove mutant-last-group test-flat-verdict

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

cases:
	python3 -m model.gen_cases

check-cases:
	python3 model/check_vectors.py

bench: bench-segment bench-cluster

SEGMENT_BENCH_JOBS ?= $(SIGNOFF_JOBS)
CLUSTER_BENCH_JOBS ?= $(SIGNOFF_JOBS)

bench-segment:
	signoff run signoff/attn_segment.toml --only lock,design,bench,mutants -j $(SEGMENT_BENCH_JOBS) --out $(BUILD)/signoff/bench_segment

bench-cluster:
	signoff run signoff/attn_cluster.toml --only lock,design,bench,coverage,mutants -j $(CLUSTER_BENCH_JOBS) --out $(BUILD)/signoff/bench_cluster

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
SEGMENT_PNR = FLOW_LEVEL=attn_segment FLOW_OUTPUT=$(SEGMENT)
SEGMENT_DEPS = flow/attn_segment/config.tcl flow/common/load.tcl $(PNR_HOOKS)/load.tcl constraints/attn_segment.func.sdc $(MACRO_LIB)

.PHONY: segment segment-synth segment-views
segment: $(SEGMENT)/timing.done
segment-synth: $(SEGMENT)/1_synth.v

# A netlist that comes out the same leaves the later stages as they are.
$(SEGMENT)/1_synth.v: $(SEGMENT)/synth/done ;
$(SEGMENT)/synth/done: $(SEGMENT_RTL) constraints/attn_segment.func.sdc $(SYNTH_SCRIPT) $(MACRO_LIB)
	@mkdir -p $(SEGMENT)/logs $(SEGMENT)/synth
	@echo "  synthesis attn_segment"
	@SYNTH_TOP=attn_segment SYNTH_SOURCES="$(SEGMENT_RTL)" SYNTH_SDC=constraints/attn_segment.func.sdc \
	SYNTH_OUT=$(SEGMENT)/synth SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" \
	$(SYNTH) > $(SEGMENT)/logs/1_synth.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/1_synth.log; false)
	python3 scripts/keep_if_same.py $(SEGMENT)/synth/attn_segment.v $(SEGMENT)/1_synth.v
	@touch $@

$(SEGMENT)/2_floorplan.odb: $(SEGMENT)/1_synth.v flow/pins.py flow/attn_segment/floorplan.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/attn_segment/floorplan.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< $(PNR) flow/attn_segment/floorplan.tcl > $(SEGMENT)/logs/2_floorplan.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/2_floorplan.log; false)

$(SEGMENT)/3_power_grid.odb: $(SEGMENT)/2_floorplan.odb flow/attn_segment/power_grid.tcl flow/common/drop_estimate.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/attn_segment/power_grid.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_CORNERS=tt $(PNR) flow/attn_segment/power_grid.tcl > $(SEGMENT)/logs/3_power_grid.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/3_power_grid.log; false)

$(SEGMENT)/4_scan_swap.odb: $(SEGMENT)/3_power_grid.odb flow/common/scan_swap.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/scan_swap.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< $(PNR) flow/common/scan_swap.tcl > $(SEGMENT)/logs/4_scan_swap.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/4_scan_swap.log; false)

$(SEGMENT)/5_global_place.odb: $(SEGMENT)/4_scan_swap.odb flow/common/global_place.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/global_place.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< $(PNR) flow/common/global_place.tcl > $(SEGMENT)/logs/5_global_place.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/5_global_place.log; false)

$(SEGMENT)/6_scan_stitch.odb: $(SEGMENT)/5_global_place.odb flow/common/scan_stitch.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/scan_stitch.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< $(PNR) flow/common/scan_stitch.tcl > $(SEGMENT)/logs/6_scan_stitch.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/6_scan_stitch.log; false)

$(SEGMENT)/7_detail_place.odb: $(SEGMENT)/6_scan_stitch.odb flow/common/detail_place.tcl flow/common/spare_cells.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/detail_place.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< $(PNR) flow/common/detail_place.tcl > $(SEGMENT)/logs/7_detail_place.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/7_detail_place.log; false)

$(SEGMENT)/timing.done: $(SEGMENT)/7_detail_place.odb flow/common/timing.tcl constraints/attn_segment.shift.sdc
	@echo "  $(PNR_TOOL) flow/common/timing.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_CORNERS="ss ff" FLOW_MODE=func \
	    $(PNR) flow/common/timing.tcl > $(SEGMENT)/logs/8_timing_func.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/8_timing_func.log; false)
	@echo "  $(PNR_TOOL) flow/common/timing.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_CORNERS="ss ff" FLOW_MODE=shift FLOW_SDC=constraints/attn_segment.shift.sdc \
	    $(PNR) flow/common/timing.tcl > $(SEGMENT)/logs/8_timing_shift.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/8_timing_shift.log; false)
	@cat $(SEGMENT)/summary_func.rpt $(SEGMENT)/summary_shift.rpt
	@touch $@

# -----------------------------------------------------------------------------
# Partition clock tree to GDS
# -----------------------------------------------------------------------------
# Stages behind the tree time every corner that repair must meet, with
# propagated clocks and port budgets at the mean arrival.
SEGMENT_ROUTED = $(SEGMENT_PNR) FLOW_CORNERS="ss ff" FLOW_CLOCK_TREE=1

.PHONY: segment-route segment-gds segment-signoff
segment-route: $(SEGMENT)/routed_timing.done
segment-gds: $(SEGMENT)/attn_segment.gds $(SEGMENT)/attn_segment.png

$(SEGMENT)/8_clock_tree.odb: $(SEGMENT)/7_detail_place.odb flow/common/clock_tree.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/clock_tree.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_CORNERS="ss ff" $(PNR) flow/common/clock_tree.tcl > $(SEGMENT)/logs/8_clock_tree.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/8_clock_tree.log; false)

$(SEGMENT)/9_global_route.odb: $(SEGMENT)/8_clock_tree.odb flow/common/global_route.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/global_route.tcl -> $@"
	@$(SEGMENT_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/global_route.tcl > $(SEGMENT)/logs/9_global_route.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/9_global_route.log; false)

$(SEGMENT)/10_detail_route.odb: $(SEGMENT)/9_global_route.odb flow/common/detail_route.tcl flow/common/extraction.tcl \
                             $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/detail_route.tcl -> $@"
	@$(SEGMENT_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/detail_route.tcl > $(SEGMENT)/logs/10_detail_route.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/10_detail_route.log; false)
	@! grep -q . $(SEGMENT)/route_drc.rpt || (echo "router left violations in $(SEGMENT)/route_drc.rpt"; false)

$(SEGMENT)/11_eco.odb: $(SEGMENT)/10_detail_route.odb flow/common/eco.tcl flow/common/extraction.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/eco.tcl -> $@"
	@$(SEGMENT_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/eco.tcl > $(SEGMENT)/logs/11_eco.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/11_eco.log; false)
	@! grep -q . $(SEGMENT)/route_drc.rpt || (echo "router left violations in $(SEGMENT)/route_drc.rpt"; false)

$(SEGMENT)/12_final.odb: $(SEGMENT)/11_eco.odb flow/common/final.tcl $(SEGMENT_DEPS)
	@echo "  $(PNR_TOOL) flow/common/final.tcl -> $@"
	@$(SEGMENT_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/final.tcl > $(SEGMENT)/logs/12_final.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/12_final.log; false)
$(SEGMENT)/12_final.def $(SEGMENT)/12_final.spef $(SEGMENT)/12_final.v: $(SEGMENT)/12_final.odb ;

$(SEGMENT)/routed_timing.done: $(SEGMENT)/12_final.odb flow/common/timing.tcl scripts/clock_arrival.tcl \
                               constraints/attn_segment.shift.sdc
	@mkdir -p $(SEGMENT)/routed
	@for mode in func shift; do \
	    echo "  $(PNR_TOOL) flow/common/timing.tcl -> $(SEGMENT)/routed/summary_$$mode.rpt"; \
	    $(SEGMENT_ROUTED) FLOW_OUTPUT=$(SEGMENT)/routed FLOW_INPUT=$< FLOW_SPEF=$(SEGMENT)/12_final.spef \
	        FLOW_MODE=$$mode FLOW_SDC=constraints/attn_segment.$$mode.sdc \
	        $(PNR) flow/common/timing.tcl > $(SEGMENT)/logs/13_timing_$$mode.log 2>&1 \
	        || { tail -5 $(SEGMENT)/logs/13_timing_$$mode.log; exit 1; }; \
	done
	@echo "  $(PNR_TOOL) scripts/clock_arrival.tcl -> $(SEGMENT)/routed/clock_arrival.rpt"
	@$(SEGMENT_PNR) FLOW_OUTPUT=$(SEGMENT)/routed FLOW_INPUT=$< FLOW_CORNERS="ss tt ff" FLOW_CLOCK_TREE=1 \
	    FLOW_SPEF=$(SEGMENT)/12_final.spef $(PNR) scripts/clock_arrival.tcl > $(SEGMENT)/logs/13_clock_arrival.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/13_clock_arrival.log; false)
	@cat $(SEGMENT)/routed/summary_func.rpt $(SEGMENT)/routed/summary_shift.rpt $(SEGMENT)/routed/clock_arrival.rpt
	@touch $@

$(SEGMENT)/attn_segment.gds: $(SEGMENT)/12_final.def flow/gds_merge.py
	@echo "  flow/gds_merge.py -> $@"
	@$(PYTHON_EXE) flow/gds_merge.py --def $< --top attn_segment --tech $(LAYOUT_TECH) --lef $(FLOW_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(EMPTY_CELLS)' --out $@ > $(SEGMENT)/logs/14_gds.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/14_gds.log; false)

# The picture is written by the open tool itself, which has a display.
$(SEGMENT)/attn_segment.png: $(SEGMENT)/12_final.def flow/picture.tcl
	@echo "  openroad flow/picture.tcl -> $@"
	@QT_QPA_PLATFORM=offscreen FLOW_INPUT=$< PICTURE=$@ PICTURE_WIDTH=600 \
	    openroad -exit flow/picture.tcl > $(SEGMENT)/logs/14_picture.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/14_picture.log; false)

segment-signoff: $(SEGMENT)/attn_segment.gds
	signoff run signoff/attn_segment.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Views for the top: one session a corner, from constraints without drivers,
# on the routed partition and its extracted parasitics.
segment-views: $(SEGMENT)/attn_segment_ss.lib $(SEGMENT)/attn_segment_ff.lib $(SEGMENT)/attn_segment_tt.lib \
               $(SEGMENT)/attn_segment.lef

$(SEGMENT)/views.sdc: constraints/attn_segment.func.sdc
	grep -v set_driving_cell $< > $@

$(SEGMENT)/attn_segment_%.lib: $(SEGMENT)/12_final.odb $(SEGMENT)/views.sdc flow/common/views.tcl
	@echo "  $(PNR_TOOL) flow/common/views.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_CORNERS=$* FLOW_SDC=$(SEGMENT)/views.sdc FLOW_VIEW=$* FLOW_CLOCK_TREE=1 \
	    FLOW_SPEF=$(SEGMENT)/12_final.spef $(PNR) flow/common/views.tcl > $(SEGMENT)/logs/15_views_$*.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/15_views_$*.log; false)

$(SEGMENT)/attn_segment.lef: $(SEGMENT)/attn_segment_ss.lib

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
CLUSTER_PNR  = FLOW_LEVEL=attn_cluster FLOW_OUTPUT=$(CLUSTER) FLOW_BLOCK_DIR=$(SEGMENT)
CLUSTER_BLOCK_LIB ?= $(SEGMENT)/attn_segment_ss.lib
CLUSTER_DEPS = flow/attn_cluster/config.tcl flow/common/load.tcl $(PNR_HOOKS)/load.tcl constraints/attn_cluster.func.sdc $(MACRO_LIB) \
               $(SEGMENT)/attn_segment.lef

.PHONY: cluster cluster-synth
cluster: $(CLUSTER)/timing.done
cluster-synth: $(CLUSTER)/1_synth.v

$(CLUSTER)/1_synth.v: $(CLUSTER)/synth/done ;
$(CLUSTER)/synth/done: $(CLUSTER_RTL) $(SEGMENT_TOP_RTL) constraints/attn_cluster.func.sdc $(SYNTH_SCRIPT) \
                       $(MACRO_LIB) $(CLUSTER_BLOCK_LIB)
	@mkdir -p $(CLUSTER)/logs $(CLUSTER)/synth
	@echo "  synthesis attn_cluster"
	@SYNTH_TOP=attn_cluster SYNTH_SOURCES="$(SEGMENT_TOP_RTL) $(CLUSTER_RTL)" SYNTH_BLOCKS=attn_segment \
	SYNTH_SDC=constraints/attn_cluster.func.sdc SYNTH_OUT=$(CLUSTER)/synth \
	SYNTH_LIBS="$(SYNTH_LIBS) $(CLUSTER_BLOCK_LIB)" SYNTH_LEFS="$(FLOW_LEFS) $(wildcard $(SEGMENT)/attn_segment.lef)" \
	$(SYNTH) > $(CLUSTER)/logs/1_synth.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/1_synth.log; false)
	python3 scripts/keep_if_same.py $(CLUSTER)/synth/attn_cluster.v $(CLUSTER)/1_synth.v
	@touch $@

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/1_synth.v flow/pins.py flow/attn_cluster/floorplan.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/attn_cluster/floorplan.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< \
	    $(PNR) flow/attn_cluster/floorplan.tcl > $(CLUSTER)/logs/2_floorplan.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/2_floorplan.log; false)

$(CLUSTER)/3_power_grid.odb: $(CLUSTER)/2_floorplan.odb flow/attn_cluster/power_grid.tcl flow/common/drop_estimate.tcl \
                             $(SEGMENT)/attn_segment_tt.lib $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/attn_cluster/power_grid.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< FLOW_CORNERS=tt \
	    $(PNR) flow/attn_cluster/power_grid.tcl > $(CLUSTER)/logs/3_power_grid.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/3_power_grid.log; false)

$(CLUSTER)/4_scan_swap.odb: $(CLUSTER)/3_power_grid.odb flow/common/scan_swap.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/scan_swap.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< \
	    $(PNR) flow/common/scan_swap.tcl > $(CLUSTER)/logs/4_scan_swap.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/4_scan_swap.log; false)

$(CLUSTER)/5_global_place.odb: $(CLUSTER)/4_scan_swap.odb flow/common/global_place.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/global_place.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< \
	    $(PNR) flow/common/global_place.tcl > $(CLUSTER)/logs/5_global_place.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/5_global_place.log; false)

$(CLUSTER)/6_scan_stitch.odb: $(CLUSTER)/5_global_place.odb flow/common/scan_stitch.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/scan_stitch.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< \
	    $(PNR) flow/common/scan_stitch.tcl > $(CLUSTER)/logs/6_scan_stitch.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/6_scan_stitch.log; false)

$(CLUSTER)/7_detail_place.odb: $(CLUSTER)/6_scan_stitch.odb flow/common/detail_place.tcl flow/common/spare_cells.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/detail_place.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< \
	    $(PNR) flow/common/detail_place.tcl > $(CLUSTER)/logs/7_detail_place.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/7_detail_place.log; false)

$(CLUSTER)/timing.done: $(CLUSTER)/7_detail_place.odb flow/common/timing.tcl constraints/attn_cluster.shift.sdc \
                        $(SEGMENT)/attn_segment_ff.lib
	@echo "  $(PNR_TOOL) flow/common/timing.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< FLOW_CORNERS="ss ff" FLOW_MODE=func \
	    $(PNR) flow/common/timing.tcl > $(CLUSTER)/logs/8_timing_func.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/8_timing_func.log; false)
	@echo "  $(PNR_TOOL) flow/common/timing.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< FLOW_CORNERS="ss ff" FLOW_MODE=shift FLOW_SDC=constraints/attn_cluster.shift.sdc \
	    $(PNR) flow/common/timing.tcl > $(CLUSTER)/logs/8_timing_shift.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/8_timing_shift.log; false)
	@cat $(CLUSTER)/summary_func.rpt $(CLUSTER)/summary_shift.rpt
	@touch $@

# -----------------------------------------------------------------------------
# Top clock tree to GDS
# -----------------------------------------------------------------------------
CLUSTER_ROUTED = $(CLUSTER_PNR) FLOW_CORNERS="ss ff" FLOW_CLOCK_TREE=1
CLUSTER_VIEWS  = $(SEGMENT)/attn_segment_ss.lib $(SEGMENT)/attn_segment_ff.lib

.PHONY: cluster-route cluster-gds cluster-signoff
cluster-route: $(CLUSTER)/routed_timing.done
cluster-gds: $(CLUSTER)/attn_cluster.gds $(CLUSTER)/attn_cluster.png

$(CLUSTER)/8_clock_tree.odb: $(CLUSTER)/7_detail_place.odb flow/common/clock_tree.tcl $(CLUSTER_VIEWS) $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/clock_tree.tcl -> $@"
	@$(CLUSTER_PNR) FLOW_INPUT=$< FLOW_CORNERS="ss ff" $(PNR) flow/common/clock_tree.tcl > $(CLUSTER)/logs/8_clock_tree.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/8_clock_tree.log; false)

$(CLUSTER)/9_global_route.odb: $(CLUSTER)/8_clock_tree.odb flow/common/global_route.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/global_route.tcl -> $@"
	@$(CLUSTER_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/global_route.tcl > $(CLUSTER)/logs/9_global_route.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/9_global_route.log; false)

$(CLUSTER)/10_detail_route.odb: $(CLUSTER)/9_global_route.odb flow/common/detail_route.tcl flow/common/extraction.tcl \
                             $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/detail_route.tcl -> $@"
	@$(CLUSTER_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/detail_route.tcl > $(CLUSTER)/logs/10_detail_route.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/10_detail_route.log; false)
	@! grep -q . $(CLUSTER)/route_drc.rpt || (echo "router left violations in $(CLUSTER)/route_drc.rpt"; false)

$(CLUSTER)/11_eco.odb: $(CLUSTER)/10_detail_route.odb flow/common/eco.tcl flow/common/extraction.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/eco.tcl -> $@"
	@$(CLUSTER_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/eco.tcl > $(CLUSTER)/logs/11_eco.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/11_eco.log; false)
	@! grep -q . $(CLUSTER)/route_drc.rpt || (echo "router left violations in $(CLUSTER)/route_drc.rpt"; false)

$(CLUSTER)/12_final.odb: $(CLUSTER)/11_eco.odb flow/common/final.tcl $(CLUSTER_DEPS)
	@echo "  $(PNR_TOOL) flow/common/final.tcl -> $@"
	@$(CLUSTER_ROUTED) FLOW_INPUT=$< $(PNR) flow/common/final.tcl > $(CLUSTER)/logs/12_final.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/12_final.log; false)
$(CLUSTER)/12_final.def $(CLUSTER)/12_final.spef $(CLUSTER)/12_final.v: $(CLUSTER)/12_final.odb ;

$(CLUSTER)/routed_timing.done: $(CLUSTER)/12_final.odb flow/common/timing.tcl scripts/clock_arrival.tcl \
                               constraints/attn_cluster.shift.sdc
	@mkdir -p $(CLUSTER)/routed
	@for mode in func shift; do \
	    echo "  $(PNR_TOOL) flow/common/timing.tcl -> $(CLUSTER)/routed/summary_$$mode.rpt"; \
	    $(CLUSTER_ROUTED) FLOW_OUTPUT=$(CLUSTER)/routed FLOW_INPUT=$< FLOW_SPEF=$(CLUSTER)/12_final.spef \
	        FLOW_MODE=$$mode FLOW_SDC=constraints/attn_cluster.$$mode.sdc \
	        $(PNR) flow/common/timing.tcl > $(CLUSTER)/logs/13_timing_$$mode.log 2>&1 \
	        || { tail -5 $(CLUSTER)/logs/13_timing_$$mode.log; exit 1; }; \
	done
	@echo "  $(PNR_TOOL) scripts/clock_arrival.tcl -> $(CLUSTER)/routed/clock_arrival.rpt"
	@$(CLUSTER_PNR) FLOW_OUTPUT=$(CLUSTER)/routed FLOW_INPUT=$< FLOW_CORNERS="ss tt ff" FLOW_CLOCK_TREE=1 \
	    FLOW_SPEF=$(CLUSTER)/12_final.spef $(PNR) scripts/clock_arrival.tcl > $(CLUSTER)/logs/13_clock_arrival.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/13_clock_arrival.log; false)
	@cat $(CLUSTER)/routed/summary_func.rpt $(CLUSTER)/routed/summary_shift.rpt $(CLUSTER)/routed/clock_arrival.rpt
	@touch $@

# The partitions' own layouts go in with the cells'.
$(CLUSTER)/attn_cluster.gds: $(CLUSTER)/12_final.def $(SEGMENT)/attn_segment.gds flow/gds_merge.py
	@echo "  flow/gds_merge.py -> $@"
	@$(PYTHON_EXE) flow/gds_merge.py --def $< --top attn_cluster --tech $(LAYOUT_TECH) \
	    --lef $(FLOW_LEFS) $(SEGMENT)/attn_segment.lef --gds $(CELL_GDS) $(SEGMENT)/attn_segment.gds \
	    --allow-empty '$(EMPTY_CELLS)' --out $@ > $(CLUSTER)/logs/14_gds.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/14_gds.log; false)

$(CLUSTER)/attn_cluster.png: $(CLUSTER)/12_final.def flow/picture.tcl
	@echo "  openroad flow/picture.tcl -> $@"
	@QT_QPA_PLATFORM=offscreen FLOW_INPUT=$< FLOW_LEFS="$(FLOW_LEFS) $(SEGMENT)/attn_segment.lef" PICTURE=$@ PICTURE_WIDTH=600 \
	    openroad -exit flow/picture.tcl > $(CLUSTER)/logs/14_picture.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/14_picture.log; false)

# The whole cluster with each partition's routed layout in place of its
# abstract. The final DEFs are no prerequisites, so the picture never starts a
# flow stage, and the script fails on a missing one.
CLUSTER_PICTURE := $(CLUSTER)/attn_cluster_full.png

.PHONY: cluster-picture
cluster-picture:
	@mkdir -p $(CLUSTER)/logs
	@echo "  flow/cluster_picture.py -> $(CLUSTER_PICTURE)"
	@$(PYTHON_EXE) flow/cluster_picture.py --top-def $(CLUSTER)/$(FINAL_STAGE).def \
	    --block-def $(SEGMENT)/$(FINAL_STAGE).def --block-lef $(SEGMENT)/attn_segment.lef --lef $(FLOW_LEFS) \
	    --out $(CLUSTER_PICTURE) > $(CLUSTER)/logs/14_picture_full.log 2>&1 \
	    || (tail -5 $(CLUSTER)/logs/14_picture_full.log; false)
	@grep ^cluster_picture: $(CLUSTER)/logs/14_picture_full.log

# Flat timing across the hierarchy: each level's routed netlist and parasitics.
# The target fails on any negative setup or hold WNS in either mode at SS or
# FF, and on a summary that can't be read in full.
.PHONY: flat-timing test-flat-verdict
flat-timing: $(TOP_STAGE_DIR)/$(TOP_STAGE).odb $(SEGMENT)/12_final.odb scripts/flat_timing.tcl test-flat-verdict
	@rm -f $(TOP_STAGE_DIR)/flat/summary_func.rpt $(TOP_STAGE_DIR)/flat/summary_shift.rpt
	@for mode in func shift; do \
	    echo "  $(PNR_TOOL) scripts/flat_timing.tcl -> $(TOP_STAGE_DIR)/flat/summary_$$mode.rpt"; \
	    FLOW_MODE=$$mode FLOW_OUTPUT=$(TOP_STAGE_DIR)/flat FLOW_SDC=constraints/attn_cluster.$$mode.sdc \
	        FLAT_TOP_NETLIST=$(TOP_STAGE_DIR)/$(TOP_STAGE).v FLAT_TOP_SPEF=$(TOP_STAGE_DIR)/$(TOP_STAGE).spef \
	        FLAT_BLOCK_NETLIST=$(SEGMENT)/12_final.v FLAT_BLOCK_SPEF=$(SEGMENT)/12_final.spef \
	        $(PNR) scripts/flat_timing.tcl > $(TOP_STAGE_DIR)/logs/16_flat_$$mode.log 2>&1 \
	        || { tail -5 $(TOP_STAGE_DIR)/logs/16_flat_$$mode.log; exit 1; }; \
	    cat $(TOP_STAGE_DIR)/flat/summary_$$mode.rpt; \
	done
	python3 scripts/flat_verdict.py $(TOP_STAGE_DIR)/flat/summary_func.rpt $(TOP_STAGE_DIR)/flat/summary_shift.rpt

test-flat-verdict:
	python3 scripts/test_flat_verdict.py --work $(BUILD)/tests/flat_verdict

cluster-signoff: $(CLUSTER)/attn_cluster.gds
	signoff run signoff/attn_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# IR-drop maps
# -----------------------------------------------------------------------------
# One picture a level and net from the last sign-off run's drop files, drawn
# on the DEF that run read. The titles name the runs, so both must be given:
#   make ir-maps SEGMENT_IR_RUN=segment-signoff-N CLUSTER_IR_RUN=cluster-signoff-M
# numpy's BLAS starts a thread for every core at import, and the maps need none.
IR_MAP          = OPENBLAS_NUM_THREADS=1 $(PYTHON_EXE) scripts/ir_map.py
IR_MAP_DIR     ?= doc/images
SEGMENT_IR_RUN ?=
CLUSTER_IR_RUN ?=

# $(call ir_maps,LEVEL,RUN,LEFS)
define ir_maps
	@for net in VDD VSS; do \
	    ground=; [ $$net = VSS ] && ground=--ground; \
	    $(IR_MAP) --level $(1) --net $$net $$ground --run "$(2)" --limits signoff/$(1).limits.toml \
	        --voltage $(BUILD)/signoff/$(1)/ir/$$net.voltage.csv --report $(BUILD)/signoff/$(1)/report.json \
	        --def $(BUILD)/$(1)/12_final.def --lef $(3) --out $(IR_MAP_DIR)/ir_$(1)_$$net.png || exit 1; \
	done
endef

.PHONY: ir-maps test-ir-map
ir-maps:
	@[ -n "$(SEGMENT_IR_RUN)" ] && [ -n "$(CLUSTER_IR_RUN)" ] \
	    || { echo "FAIL ir maps: name the runs, SEGMENT_IR_RUN=... CLUSTER_IR_RUN=..."; exit 1; }
	$(call ir_maps,attn_segment,$(SEGMENT_IR_RUN),$(MACRO_LEF))
	$(call ir_maps,attn_cluster,$(CLUSTER_IR_RUN),$(MACRO_LEF) $(SEGMENT)/attn_segment.lef)

# A small made-up layout must draw, and each bad input must fail.
test-ir-map:
	OPENBLAS_NUM_THREADS=1 $(PYTHON_EXE) scripts/test_ir_map.py --work $(BUILD)/tests/ir_map

# -----------------------------------------------------------------------------
# Drop at the partitions' via stacks
# -----------------------------------------------------------------------------
# Sign-off's drop run of the top takes each partition as one load. This check
# solves the top's grid with each partition's current entering at its stacks,
# in the shares of the partition's own run, and adds the partition's drop.
# Both whole runs must have finished. The test scales the partitions' current
# until the sum passes 3% at 1.25x power, and requires the check to fail.
STACK_DROP = OPENBLAS_NUM_THREADS=1 $(PYTHON_EXE) scripts/stack_drop.py --def $(TOP_STAGE_DIR)/$(TOP_STAGE).def \
             --lef $(CELL_LEFS) $(MACRO_LEF) $(SEGMENT)/attn_segment.lef \
             --top-run $(BUILD)/signoff/$(TOP_RUN)/ir --block-run $(BUILD)/signoff/attn_segment/ir \
             --top-limits signoff/attn_cluster.limits.toml --block-limits signoff/attn_segment.limits.toml

.PHONY: stack-drop test-stack-drop
stack-drop: test-stack-drop
	@$(STACK_DROP) --csv $(TOP_STAGE_DIR)/stack_drop.csv > $(TOP_STAGE_DIR)/stack_drop.rpt; status=$$?; \
	cat $(TOP_STAGE_DIR)/stack_drop.rpt; exit $$status

test-stack-drop:
	@$(STACK_DROP) --block-scale 2.5 > $(TOP_STAGE_DIR)/stack_drop_scaled.rpt; status=$$?; \
	grep -E '^(FAIL|stack drop)' $(TOP_STAGE_DIR)/stack_drop_scaled.rpt; \
	[ $$status -eq 1 ] && grep -q '^FAIL .*above 3.0%' $(TOP_STAGE_DIR)/stack_drop_scaled.rpt \
	    || { echo "FAIL test-stack-drop: the check passed a partition current of 2.5 times"; exit 1; }

# The top's grid takes no power strap on M7: each supply shape there is at
# most one via landing, and no supply via stands within the M4 spacing of a
# pin of the top's own macros. The check runs on the final layout, and must
# fail on a copy with one landing drawn as a strap or a via beside a pin.
.PHONY: check-grid test-check-grid check-macro-vias
check-grid: test-check-grid
	python3 scripts/check_floorplan.py --grid --def $(TOP_STAGE_DIR)/$(TOP_STAGE).def --config flow/attn_cluster/config.tcl \
	    --macro-lef $(MACRO_LEF)

test-check-grid:
	python3 scripts/test_check_floorplan.py --grid --def $(TOP_STAGE_DIR)/$(TOP_STAGE).def --config flow/attn_cluster/config.tcl \
	    --macro-lef $(MACRO_LEF)

check-macro-vias:
	python3 scripts/check_floorplan.py --macro-vias --def $(SEGMENT)/12_final.def --config flow/attn_segment/config.tcl \
	    --macro-lef $(MACRO_LEF)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Mix, ties, open outputs and reach of each level's spare clusters on its
# final layout, and the check failing on faulty copies of that layout.
.PHONY: check-spares test-check-spares
check-spares: test-check-spares
	python3 scripts/check_spares.py --def $(SEGMENT)/$(FINAL_STAGE).def --config flow/attn_segment/config.tcl \
	    --max-share-pct 1
	python3 scripts/check_spares.py --def $(CLUSTER)/$(FINAL_STAGE).def --config flow/attn_cluster/config.tcl \
	    --lef $(SEGMENT)/attn_segment.lef --max-share-pct 1

test-check-spares:
	python3 scripts/test_check_spares.py --def $(SEGMENT)/$(FINAL_STAGE).def --config flow/attn_segment/config.tcl \
	    --max-share-pct 1 --work $(BUILD)/tests/spares_segment
	python3 scripts/test_check_spares.py --def $(CLUSTER)/$(FINAL_STAGE).def --config flow/attn_cluster/config.tcl \
	    --lef $(SEGMENT)/attn_segment.lef --max-share-pct 1 --work $(BUILD)/tests/spares_cluster

# -----------------------------------------------------------------------------
# Cell growth
# -----------------------------------------------------------------------------
# Cells that the flow adds to synthesis, by class, at the final stage of both
# levels, held to the recovery goals of the physical design document,
# section 14. The table goes into the build folder for that document.
CELL_GROWTH_GOALS := --max added 22600 --max "hold buffers" 7500 \
                     --max "design repair (slew, capacitance, length)@attn_cluster" 1500 --max-spare-pct 1.0

.PHONY: cell-growth
cell-growth:
	python3 scripts/cell_growth.py --level attn_segment $(SEGMENT)/1_synth.v $(SEGMENT)/$(FINAL_STAGE).def \
	    --level attn_cluster $(CLUSTER)/1_synth.v $(CLUSTER)/$(FINAL_STAGE).def --copies attn_segment 4 \
	    --rst $(BUILD)/cell_growth.rst $(CELL_GROWTH_GOALS)

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff

# Every level to GDS, both levels' whole sign-off runs, the top's grid
# check, the routed partition's vias beside its macro pins, the drop at the
# partitions' stacks, then flat timing and the project's own measurements
# on the final layouts. Each step runs even when one before it failed; the
# target fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory segment-signoff || status=1; \
	$(MAKE) --no-print-directory cluster-signoff || status=1; \
	$(MAKE) --no-print-directory check-grid || status=1; \
	$(MAKE) --no-print-directory check-macro-vias || status=1; \
	$(MAKE) --no-print-directory stack-drop || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory cell-growth || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory measure MEASURE_STAGE=$(FINAL_STAGE) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Property proofs
# -----------------------------------------------------------------------------
# The result read register, which holds unless its block or the result
# register changed, equals a load in every cycle; each term of its enable
# left out must fail the proof, and so must the block compare with its top
# bit stuck at 0, which the bench's in-order block reads do not catch.
PROVE = python3 scripts/formal/prove.py --rtl rtl/segment_result.sv --proof scripts/formal/result_read_proof.sv \
        --top result_read_proof
READ_LOAD := result_block != read_block || mantissa_loaded

.PHONY: prove
prove:
	$(PROVE) --work $(BUILD)/formal/result_read
	$(PROVE) --work $(BUILD)/formal/result_read_no_block --edit "$(READ_LOAD)" "mantissa_loaded" --expect-fail
	$(PROVE) --work $(BUILD)/formal/result_read_no_load --edit "$(READ_LOAD)" "result_block != read_block" --expect-fail
	$(PROVE) --work $(BUILD)/formal/result_read_block_bit --edit "$(READ_LOAD)" \
	    "{1'b0, result_block[1:0]} != read_block || mantissa_loaded" --expect-fail

.PHONY: ci-flow ci-segment-checks equivalence check-floorplan test-floorplan test-ci-checks

# CI: the partition through global placement and scan, its checks and
# equivalence, and both levels' constraints by the early sign-off.
ci-flow: ci-segment-checks equivalence test-floorplan test-ci-checks
	signoff run signoff/attn_segment.toml --early $(SEGMENT)/6_scan_stitch.def
	$(MAKE) --no-print-directory $(CLUSTER)/1_synth.v CLUSTER_BLOCK_LIB=
	@! grep -E '$(SYNTH_SDC_FAULTS)' $(CLUSTER)/logs/1_synth.log
	signoff run signoff/attn_cluster.toml --early $(CLUSTER)/1_synth.v

ci-segment-checks: $(SEGMENT)/6_scan_stitch.odb
	@echo "  $(PNR_TOOL) flow/common/ci_checks.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_MODE=func $(PNR) flow/common/ci_checks.tcl > $(SEGMENT)/logs/ci_func.log 2>&1 \
	    || (grep FAULT $(SEGMENT)/logs/ci_func.log; false)
	@echo "  $(PNR_TOOL) flow/common/ci_checks.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_MODE=shift FLOW_SDC=constraints/attn_segment.shift.sdc \
	    $(PNR) flow/common/ci_checks.tcl > $(SEGMENT)/logs/ci_shift.log 2>&1 \
	    || (grep FAULT $(SEGMENT)/logs/ci_shift.log; false)
	@! grep -E '$(PNR_SDC_FAULTS)' $(SEGMENT)/logs/[0-9]*.log $(SEGMENT)/logs/ci_func.log $(SEGMENT)/logs/ci_shift.log
	@! grep -E '$(SYNTH_SDC_FAULTS)' $(SEGMENT)/logs/1_synth.log
	python3 scripts/check_floorplan.py --def $(SEGMENT)/6_scan_stitch.def --config flow/attn_segment/config.tcl \
	    --pins $(SEGMENT)/pins.json --chains $(SEGMENT)/scan_chains.rpt --macro-lef $(MACRO_LEF)

# The stitched netlist against the RTL, scan held off and scan outputs left out.
equivalence: ci-segment-checks
	python3 $(EQ_JOB) --top attn_segment --netlist $(SEGMENT)/6_scan_stitch.v --stages $(SEGMENT)/synth/stages \
	    --folder $(SEGMENT)/equivalence --libs "$(SYNTH_LIBS)" --clocks clk --constant scan_en=0 \
	    --remove-port scan_out $(SEGMENT_RTL)

# The placed checks must fail on constraints that leave the outputs untimed
# and name a port that does not exist.
test-ci-checks: $(SEGMENT)/6_scan_stitch.odb
	@grep -v set_output_delay constraints/attn_segment.func.sdc > $(SEGMENT)/bad_func.sdc
	@echo 'set_false_path -from [get_ports no_such_port]' >> $(SEGMENT)/bad_func.sdc
	@! $(SEGMENT_PNR) FLOW_INPUT=$< FLOW_MODE=bad FLOW_SDC=$(SEGMENT)/bad_func.sdc \
	    $(PNR) flow/common/ci_checks.tcl > $(SEGMENT)/logs/ci_bad.log 2>&1
	@grep -q FAULT $(SEGMENT)/logs/ci_bad.log
	@grep -qE '$(PNR_SDC_FAULTS)' $(SEGMENT)/logs/ci_bad.log
	@echo "placed checks fail on bad constraints, as they must: $$(grep -c FAULT $(SEGMENT)/logs/ci_bad.log) faults"

check-floorplan: $(SEGMENT)/7_detail_place.odb
	python3 scripts/check_floorplan.py --def $(SEGMENT)/7_detail_place.def --legal --config flow/attn_segment/config.tcl \
	    --pins $(SEGMENT)/pins.json --chains $(SEGMENT)/scan_chains.rpt --macro-lef $(MACRO_LEF)

test-floorplan: $(SEGMENT)/6_scan_stitch.odb
	python3 scripts/test_check_floorplan.py --def $(SEGMENT)/6_scan_stitch.def --config flow/attn_segment/config.tcl \
	    --pins $(SEGMENT)/pins.json --chains $(SEGMENT)/scan_chains.rpt --macro-lef $(MACRO_LEF)

.PHONY: clean-flow
clean-flow:
	rm -rf $(SEGMENT) $(CLUSTER) $(VIEWS)
