# =============================================================================
# Makefile : jewelry-attn build targets
# =============================================================================

include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SEGMENT := $(BUILD)/attn_segment
CLUSTER := $(BUILD)/attn_cluster

SEGMENT_TOP_RTL = rtl/attn_segment.sv
SEGMENT_RTL = rtl/sram_256x64.sv rtl/clock_gate.sv $(sort $(wildcard rtl/segment_*.sv)) $(SEGMENT_TOP_RTL)
CLUSTER_RTL = rtl/sram_256x64.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
              $(sort $(wildcard rtl/cluster_*.sv)) rtl/attn_cluster.sv

.PHONY: help
help:
	@echo "segment          partition: synthesis to detailed placement and timing"
	@echo "segment-views    partition LEF and Liberty views for the top"
	@echo "cluster          top: synthesis to detailed placement and timing"
	@echo "ci-flow          partition through global placement, scan and checks, equivalence, early sign-off"
	@echo "check-floorplan  floorplan and scan check of the placed partition"
	@echo "test-floorplan   the same check on its bad inputs, each of which must fail"
	@echo "clean-flow       remove the flow's build folders"
	@echo "ci               model tests, case check, bench sign-off and the CI flow"
	@echo "bench            sign-off of both levels' bench, design, lock and mutants"

# -----------------------------------------------------------------------------
# Model, cases and bench
# -----------------------------------------------------------------------------
SIGNOFF_JOBS ?= 8
BENCH_CHECKS ?= lock,design,bench,mutants

.PHONY: ci model-test cases check-cases bench bench-segment bench-cluster

# The test command of the README: everything CI runs, in order of cost.
ci: model-test check-cases bench ci-flow

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

cases:
	python3 -m model.gen_cases

check-cases:
	python3 model/check_vectors.py

bench: bench-segment bench-cluster

bench-segment:
	signoff run signoff/attn_segment.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_segment

bench-cluster:
	signoff run signoff/attn_cluster.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_cluster

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
SEGMENT_PNR = FLOW_LEVEL=attn_segment FLOW_OUTPUT=$(SEGMENT)
SEGMENT_DEPS = flow/attn_segment/config.tcl flow/common/load.tcl constraints/attn_segment.func.sdc $(MACRO_LIB)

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

$(SEGMENT)/7_detail_place.odb: $(SEGMENT)/6_scan_stitch.odb flow/common/detail_place.tcl $(SEGMENT_DEPS)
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

# Views for the top: one session a corner, from constraints without drivers.
segment-views: $(SEGMENT)/attn_segment_ss.lib $(SEGMENT)/attn_segment_ff.lib $(SEGMENT)/attn_segment_tt.lib \
               $(SEGMENT)/attn_segment.lef

$(SEGMENT)/views.sdc: constraints/attn_segment.func.sdc
	grep -v set_driving_cell $< > $@

$(SEGMENT)/attn_segment_%.lib: $(SEGMENT)/7_detail_place.odb $(SEGMENT)/views.sdc flow/common/views.tcl
	@echo "  $(PNR_TOOL) flow/common/views.tcl -> $@"
	@$(SEGMENT_PNR) FLOW_INPUT=$< FLOW_CORNERS=$* FLOW_SDC=$(SEGMENT)/views.sdc FLOW_VIEW=$* \
	    $(PNR) flow/common/views.tcl > $(SEGMENT)/logs/9_views_$*.log 2>&1 \
	    || (tail -5 $(SEGMENT)/logs/9_views_$*.log; false)

$(SEGMENT)/attn_segment.lef: $(SEGMENT)/attn_segment_ss.lib

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
CLUSTER_PNR  = FLOW_LEVEL=attn_cluster FLOW_OUTPUT=$(CLUSTER) FLOW_BLOCK_DIR=$(SEGMENT)
CLUSTER_BLOCK_LIB ?= $(SEGMENT)/attn_segment_ss.lib
CLUSTER_DEPS = flow/attn_cluster/config.tcl flow/common/load.tcl constraints/attn_cluster.func.sdc $(MACRO_LIB) \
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

$(CLUSTER)/7_detail_place.odb: $(CLUSTER)/6_scan_stitch.odb flow/common/detail_place.tcl $(CLUSTER_DEPS)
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
# Checks
# -----------------------------------------------------------------------------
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
	    --pins $(SEGMENT)/pins.json --chains $(SEGMENT)/scan_chains.rpt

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
	    --pins $(SEGMENT)/pins.json --chains $(SEGMENT)/scan_chains.rpt

test-floorplan: $(SEGMENT)/6_scan_stitch.odb
	python3 scripts/test_check_floorplan.py --def $(SEGMENT)/6_scan_stitch.def --config flow/attn_segment/config.tcl \
	    --pins $(SEGMENT)/pins.json --chains $(SEGMENT)/scan_chains.rpt

.PHONY: clean-flow
clean-flow:
	rm -rf $(SEGMENT) $(CLUSTER) $(VIEWS)
