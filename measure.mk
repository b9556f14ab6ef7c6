# =============================================================================
# measure.mk : the project's own measurements of the netlists
# =============================================================================

include tools/measure.mk

MEASURE_PYTHON ?= python3
MEASURE_STAGE  ?= 7_detail_place
MEASURE        := $(BUILD)/measure
MEASURE_OUT     = $(MEASURE)/$(MEASURE_STAGE)
MEASURE_TESTS   = $(MEASURE)/tests

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Netlists are the stage's own where the flow wrote one, else written by the
# layout tool from the stage's DEF. Other netlists may be given.
MEASURE_SEGMENT_DEF     ?= $(BUILD)/attn_segment/$(MEASURE_STAGE).def
MEASURE_CLUSTER_DEF     ?= $(BUILD)/attn_cluster/$(MEASURE_STAGE).def
MEASURE_SEGMENT_NETLIST ?= $(firstword $(wildcard $(BUILD)/attn_segment/$(MEASURE_STAGE).v) $(MEASURE_OUT)/attn_segment.v)
MEASURE_CLUSTER_NETLIST ?= $(firstword $(wildcard $(BUILD)/attn_cluster/$(MEASURE_STAGE).v) $(MEASURE_OUT)/attn_cluster.v)
MEASURE_BLOCK_LEF       ?= $(BUILD)/attn_segment/attn_segment.lef
MEASURE_BLOCK_LIB       ?= $(BUILD)/attn_segment/attn_segment_tt.lib
MEASURE_NETLISTS         = $(MEASURE_CLUSTER_NETLIST) $(MEASURE_SEGMENT_NETLIST)
MEASURE_CELLS            = $(MEASURE_OUT)/cells.v
MEASURE_MACRO_MODEL     := tb/models/fakeram_256x64.sv
MEASURE_MODELS           = $(MEASURE_CELLS) $(MEASURE_MACRO_MODEL)

# Parasitics are the stage's own SPEF where the flow wrote one, else the
# layout tool's estimate from the placement.
MEASURE_SEGMENT_SPEF ?= $(firstword $(wildcard $(BUILD)/attn_segment/$(MEASURE_STAGE).spef) $(MEASURE_OUT)/attn_segment.spef)
MEASURE_CLUSTER_SPEF ?= $(firstword $(wildcard $(BUILD)/attn_cluster/$(MEASURE_STAGE).spef) $(MEASURE_OUT)/attn_cluster.spef)

MEASURE_RTL       = $(sort $(wildcard rtl/*.sv)) $(MEASURE_MACRO_MODEL) tb/models/ICGx1_ASAP7_75t_L.sv
MEASURE_BENCH    := tb/attn_port_checks.sv tb/attn_cluster_tb.sv
MEASURE_PERIOD   := +period_ns=0.8889
MEASURE_BARS     := idle=15 one=40
MEASURE_CONTROLS := fill_ready query_ready out_valid out_last out_error apb_pready apb_pslverr
MEASURE_GATE_RUN  = $(MEASURE_RANDOM_INIT) $(MEASURE_PERIOD)

# Largest standard-cell power of the full-load window at TT: 95% of release
# 1.2's 61.182 mW, measured on its final layouts by this route
# (physical design document, section 14.7)
MEASURE_FULL_LOAD_MAX_MW ?= 58.12

# -----------------------------------------------------------------------------
# Generated inputs
# -----------------------------------------------------------------------------
# The flow's databases are never prerequisites, so a measurement never starts
# a flow stage. Each input is remade in its recipe when a source is newer.
measure_stale = [ ! -f $(1) ] || [ -n "$$(find $(2) -newer $(1) 2>/dev/null)" ]
measure_need  = for file in $(1); do [ -f $$file ] || { echo "FAIL measure: $$file does not exist"; exit 1; }; done

.PHONY: measure-force
measure-force: ;

$(MEASURE_OUT)/attn_segment.v: measure-force
	@$(call measure_need,$(MEASURE_SEGMENT_DEF))
	@if $(call measure_stale,$@,$(MEASURE_SEGMENT_DEF) scripts/measure/def_netlist.tcl); then \
	    mkdir -p $(@D); echo "  layout tool scripts/measure/def_netlist.tcl -> $@"; \
	    MEASURE_LEFS="$(FLOW_LEFS)" MEASURE_DEF=$(MEASURE_SEGMENT_DEF) MEASURE_OUT=$@ \
	    $(MEASURE_PNR) scripts/measure/def_netlist.tcl > $(@D)/attn_segment_netlist.log 2>&1 \
	    || { tail -5 $(@D)/attn_segment_netlist.log; rm -f $@; exit 1; }; fi

$(MEASURE_OUT)/attn_cluster.v: measure-force
	@$(call measure_need,$(MEASURE_CLUSTER_DEF) $(MEASURE_BLOCK_LEF))
	@if $(call measure_stale,$@,$(MEASURE_CLUSTER_DEF) $(MEASURE_BLOCK_LEF) scripts/measure/def_netlist.tcl); then \
	    mkdir -p $(@D); echo "  layout tool scripts/measure/def_netlist.tcl -> $@"; \
	    MEASURE_LEFS="$(FLOW_LEFS) $(MEASURE_BLOCK_LEF)" MEASURE_DEF=$(MEASURE_CLUSTER_DEF) MEASURE_OUT=$@ \
	    $(MEASURE_PNR) scripts/measure/def_netlist.tcl > $(@D)/attn_cluster_netlist.log 2>&1 \
	    || { tail -5 $(@D)/attn_cluster_netlist.log; rm -f $@; exit 1; }; fi

$(MEASURE_OUT)/attn_segment.spef: measure-force $(MACRO_LIB)
	@$(call measure_need,$(MEASURE_SEGMENT_DEF))
	@if $(call measure_stale,$@,$(MEASURE_SEGMENT_DEF) scripts/measure/estimate_spef.tcl); then \
	    mkdir -p $(@D); echo "  layout tool scripts/measure/estimate_spef.tcl -> $@"; \
	    MEASURE_LEFS="$(FLOW_LEFS)" MEASURE_LIBS="$(TT_LIBS) $(MACRO_LIB)" MEASURE_DEF=$(MEASURE_SEGMENT_DEF) \
	    MEASURE_OUT=$@ $(MEASURE_PNR) scripts/measure/estimate_spef.tcl \
	    > $(@D)/attn_segment_spef.log 2>&1 || { tail -5 $(@D)/attn_segment_spef.log; rm -f $@; exit 1; }; fi

$(MEASURE_OUT)/attn_cluster.spef: measure-force $(MACRO_LIB)
	@$(call measure_need,$(MEASURE_CLUSTER_DEF) $(MEASURE_BLOCK_LEF) $(MEASURE_BLOCK_LIB))
	@if $(call measure_stale,$@,$(MEASURE_CLUSTER_DEF) $(MEASURE_BLOCK_LEF) scripts/measure/estimate_spef.tcl); then \
	    mkdir -p $(@D); echo "  layout tool scripts/measure/estimate_spef.tcl -> $@"; \
	    MEASURE_LEFS="$(FLOW_LEFS) $(MEASURE_BLOCK_LEF)" MEASURE_LIBS="$(TT_LIBS) $(MACRO_LIB) $(MEASURE_BLOCK_LIB)" \
	    MEASURE_DEF=$(MEASURE_CLUSTER_DEF) MEASURE_OUT=$@ \
	    $(MEASURE_PNR) scripts/measure/estimate_spef.tcl \
	    > $(@D)/attn_cluster_spef.log 2>&1 || { tail -5 $(@D)/attn_cluster_spef.log; rm -f $@; exit 1; }; fi

$(MEASURE_OUT)/cells.v: $(filter $(MEASURE_OUT)/%,$(MEASURE_NETLISTS)) measure-force
	@$(call measure_need,$(MEASURE_NETLISTS))
	@if $(call measure_stale,$@,$(MEASURE_NETLISTS) scripts/measure/cell_models.py); then \
	    mkdir -p $(@D); $(MEASURE_PYTHON) scripts/measure/cell_models.py --netlist $(MEASURE_NETLISTS) \
	    --liberty $(TT_LIBS) --skip fakeram_256x64 --out $@; fi

# Prerequisites that this file makes; given netlists and SPEF are only read.
MEASURE_MADE_NETLISTS = $(filter $(MEASURE_OUT)/%,$(MEASURE_NETLISTS)) $(MEASURE_CELLS)
MEASURE_MADE_SPEF     = $(filter $(MEASURE_OUT)/%,$(MEASURE_SEGMENT_SPEF) $(MEASURE_CLUSTER_SPEF))

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------
MEASURE_CHECKS := scan reset gating slvt idle power

.PHONY: measure $(addprefix measure-,$(MEASURE_CHECKS)) test-measure test-power-table

# Every measurement runs, and the target fails if any of them failed.
measure:
	@failed=""; for check in $(MEASURE_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "measurements failed:$$failed"; exit 1; fi

# Both levels run, and the target fails if either failed.
measure-scan: $(MEASURE_MADE_NETLISTS)
	@status=0; \
	$(MEASURE_PYTHON) scripts/measure/scan_shift.py --netlist $(MEASURE_SEGMENT_NETLIST) --top attn_segment \
	    --models $(MEASURE_MODELS) --clock clk --hold scan_en=1 rst_n=1 --report $(BUILD)/attn_segment/scan_chains.rpt \
	    --simulator "$(MEASURE_SIM)" --work $(MEASURE_OUT)/scan_segment || status=1; \
	$(MEASURE_PYTHON) scripts/measure/scan_shift.py --netlist $(MEASURE_NETLISTS) --top attn_cluster \
	    --models $(MEASURE_MODELS) --clock clk pclk --hold scan_en=1 scan_mode=1 rst_n=1 presetn=1 \
	    --report $(BUILD)/attn_cluster/scan_chains.rpt --simulator "$(MEASURE_SIM)" --work $(MEASURE_OUT)/scan_cluster \
	    || status=1; \
	exit $$status

measure-reset: $(MEASURE_MADE_NETLISTS)
	$(MEASURE_PYTHON) scripts/measure/reset_x.py --netlist $(MEASURE_NETLISTS) --top attn_cluster \
	    --models $(MEASURE_MODELS) --clock clk=0.8889 pclk=10 --reset rst_n=clk presetn=pclk \
	    --outputs $(MEASURE_CONTROLS) --macros 36 --simulator "$(MEASURE_SIM)" --work $(MEASURE_OUT)/reset

measure-gating: $(MEASURE_MADE_NETLISTS)
	$(MEASURE_PYTHON) scripts/measure/gated_flops.py --netlist $(MEASURE_NETLISTS) --top attn_cluster \
	    --models $(MEASURE_MODELS) --bar 95

measure-slvt: $(MEASURE_MADE_NETLISTS)
	$(MEASURE_PYTHON) scripts/measure/slvt_share.py --netlist $(MEASURE_NETLISTS) --top attn_cluster \
	    --macros fakeram_256x64 --bar 25

measure-idle:
	$(MEASURE_PYTHON) scripts/measure/idle_enables.py --files $(MEASURE_RTL) $(MEASURE_BENCH) --bench attn_cluster_tb \
	    --plusargs +test=idle $(MEASURE_PERIOD) --window idle_start_ns idle_end_ns --macros 36 \
	    --build "$(MEASURE_RTL_BUILD)" --work $(MEASURE)/idle

measure-power: $(MACRO_LIB) $(MEASURE_MADE_NETLISTS) $(MEASURE_MADE_SPEF)
	$(MEASURE_PYTHON) scripts/measure/power_ratio.py --netlist $(MEASURE_NETLISTS) --top attn_cluster \
	    --models $(MEASURE_MODELS) --bench-files $(MEASURE_BENCH) --bench attn_cluster_tb \
	    --run "full:+test=sustained $(MEASURE_GATE_RUN):full_load_start_ns:full_load_end_ns" \
	          "idle:+test=idle $(MEASURE_GATE_RUN):idle_start_ns:idle_end_ns" \
	          "one:+test=one_partition $(MEASURE_GATE_RUN):one_start_ns:one_end_ns" \
	    --bar $(MEASURE_BARS) --liberty $(TT_LIBS) $(MACRO_LIB) --sdc scripts/measure/power.sdc \
	    --spef =$(MEASURE_CLUSTER_SPEF) $(foreach copy,0 1 2 3,u_seg$(copy)=$(MEASURE_SEGMENT_SPEF)) \
	    --full-load-max $(MEASURE_FULL_LOAD_MAX_MW) --build "$(MEASURE_GATE_BUILD)" --layout "$(MEASURE_POWER_PNR) {script}" \
	    --jobs $(MEASURE_THREADS) --work $(MEASURE_OUT)/power --table $(MEASURE_OUT)/power_groups.csv

# Power by register group and by clock gate in each window of the last
# measure-power at the same stage: the power of every leaf instance from the
# window's activity, then the groups (physical design document, section 15).
MEASURE_WINDOWS := full idle one
MEASURE_GROUPS   = $(MEASURE_OUT)/groups

.PHONY: power-groups test-power-groups
power-groups: $(MACRO_LIB) $(MEASURE_MADE_NETLISTS) $(MEASURE_MADE_SPEF)
	@mkdir -p $(MEASURE_GROUPS)
	@for run in $(MEASURE_WINDOWS); do \
	    $(call measure_need,$(MEASURE_OUT)/power/$$run.saif); \
	    echo "  layout tool scripts/measure/power_instances.tcl -> $(MEASURE_GROUPS)/$${run}_instances.csv"; \
	    MEASURE_LIBS="$(TT_LIBS) $(MACRO_LIB)" MEASURE_TOP=attn_cluster \
	    MEASURE_NETLISTS="$(abspath $(MEASURE_NETLISTS))" MEASURE_SDC=$(abspath scripts/measure/power.sdc) \
	    MEASURE_SPEF="=$(MEASURE_CLUSTER_SPEF) $(foreach copy,0 1 2 3,u_seg$(copy)=$(MEASURE_SEGMENT_SPEF))" \
	    MEASURE_SCOPE=measure_trace/bench/dut MEASURE_ACTIVITY=$(MEASURE_OUT)/power/$$run.saif \
	    MEASURE_INSTANCES=$(MEASURE_GROUPS)/$${run}_instances.csv \
	    $(MEASURE_POWER_PNR) scripts/measure/power_instances.tcl > $(MEASURE_GROUPS)/$${run}_instances.log 2>&1 & \
	done; wait; status=0; \
	for run in $(MEASURE_WINDOWS); do \
	    grep -q '^INSTANCES written' $(MEASURE_GROUPS)/$${run}_instances.log \
	        || { echo "FAIL power groups: no instance power for $$run (see $(MEASURE_GROUPS)/$${run}_instances.log)"; status=1; }; \
	done; [ $$status -eq 0 ] || exit 1; \
	for run in $(MEASURE_WINDOWS); do \
	    echo "  scripts/measure/power_by_group.py $$run"; \
	    $(MEASURE_PYTHON) scripts/measure/power_by_group.py --netlist $(MEASURE_CLUSTER_NETLIST) $(MEASURE_SEGMENT_NETLIST) \
	        --instances $(MEASURE_GROUPS)/$${run}_instances.csv --saif $(MEASURE_OUT)/power/$$run.saif \
	        --scope measure_trace/bench/dut --period-ps 888.9 \
	        --out $(MEASURE_GROUPS)/$${run}_groups.csv --gates $(MEASURE_GROUPS)/$${run}_gates.csv || exit 1; \
	done

test-power-groups:
	$(MEASURE_PYTHON) scripts/measure/tests/test_power_by_group.py --work $(MEASURE_TESTS)/power_groups

# The power results by group into the physical design document and the
# README, from the last measure-power; the layouts measured must be named:
#   make power-table MEASURE_STAGE=12_final POWER_RUN="cluster-route-N and segment-route-M"
# An earlier measurement may stand beside it:
#   POWER_BESIDE="1.3 path/power_groups.csv 'release 1.3 (power-9)'"
.PHONY: power-table
power-table:
	@[ -n "$(POWER_RUN)" ] || { echo "FAIL power table: name the layouts measured, POWER_RUN=..."; exit 1; }
	$(MEASURE_PYTHON) scripts/measure/power_table.py --groups $(MEASURE_OUT)/power_groups.csv --run "$(POWER_RUN)" \
	    --bar $(MEASURE_BARS) --rst doc/physical.rst --markdown README.md \
	    $(if $(POWER_BESIDE),--beside $(POWER_BESIDE))

# -----------------------------------------------------------------------------
# MBIST on the final netlists
# -----------------------------------------------------------------------------
# The top's final netlist with the partition's linked in.
# One run must end with every fail flag clear, and one with a stuck bit in
# the named macro must report that macro's flag alone (MBIST numbers from
# the cluster interface, section 8.3: bank b of partition p is 8p + b).
MBIST             := $(BUILD)/mbist
MBIST_NETLISTS     = $(TOP_STAGE_DIR)/$(TOP_STAGE).v $(BUILD)/attn_segment/$(FINAL_STAGE).v
MBIST_BENCH       := tb/attn_mbist_tb.sv
MBIST_FAULT_MACRO ?= u_seg2.u_bank_array.gen_bank[5]
MBIST_FAULT_INDEX ?= 21

.PHONY: mbist-final

$(MBIST)/cells.v: measure-force
	@$(call measure_need,$(MBIST_NETLISTS))
	@if $(call measure_stale,$@,$(MBIST_NETLISTS) scripts/measure/cell_models.py); then \
	    mkdir -p $(@D); $(MEASURE_PYTHON) scripts/measure/cell_models.py --netlist $(MBIST_NETLISTS) \
	    --liberty $(TT_LIBS) --skip fakeram_256x64 --out $@; fi

mbist-final: $(MBIST)/cells.v
	$(MEASURE_PYTHON) scripts/measure/mbist_final.py --netlist $(MBIST_NETLISTS) --top attn_cluster \
	    --models $(MBIST)/cells.v $(MEASURE_MACRO_MODEL) --bench $(MBIST_BENCH) --bench-top attn_mbist_tb \
	    --macros 36 --fault-macro '$(MBIST_FAULT_MACRO)' --fault-index $(MBIST_FAULT_INDEX) --plusargs $(MEASURE_PERIOD) \
	    --simulator "$(MBIST_SIM)" --work $(MBIST)

# -----------------------------------------------------------------------------
# Own tests
# -----------------------------------------------------------------------------
# Each script must pass on the small design and fail on its bad input.
MEASURE_TINY     := scripts/measure/tests/tiny.v
MEASURE_TINY_TB  := scripts/measure/tests/tiny_tb.sv
MEASURE_BAD      := tests/cases/measure
MEASURE_TINY_RUN  = $(MEASURE_RANDOM_INIT)
MEASURE_TINY_RUNS = "full:+test=sustained $(MEASURE_TINY_RUN):full_load_start_ns:full_load_end_ns" \
                    "idle:+test=idle $(MEASURE_TINY_RUN):idle_start_ns:idle_end_ns" \
                    "one:+test=one_partition $(MEASURE_TINY_RUN):one_start_ns:one_end_ns"
MEASURE_TINY_MODELS = $(MEASURE_TESTS)/cells.v $(MEASURE_MACRO_MODEL)
MEASURE_TINY_POWER  = --netlist $(MEASURE_TINY) --top tiny --models $(MEASURE_TINY_MODELS) --bench tiny_tb \
                      --run $(MEASURE_TINY_RUNS) --liberty $(TT_LIBS) $(MACRO_LIB) --sdc scripts/measure/tests/tiny.sdc \
                      --build "$(MEASURE_GATE_BUILD)" --layout "$(MEASURE_POWER_PNR) {script}" --jobs $(MEASURE_THREADS)

# $(call measure_pair,SCRIPT,GOOD ARGUMENTS,BAD ARGUMENTS,COMMON ARGUMENTS)
define measure_pair
	$(MEASURE_PYTHON) scripts/measure/$(1) $(2) $(4)
	! $(MEASURE_PYTHON) scripts/measure/$(1) $(3) $(4)
	@echo "$(1) fails on its bad input, as it must"
endef

$(MEASURE_TESTS)/cells.v: $(MEASURE_TINY) $(wildcard $(MEASURE_BAD)/*.v) scripts/measure/cell_models.py
	@mkdir -p $(@D)
	$(MEASURE_PYTHON) scripts/measure/cell_models.py --netlist $(MEASURE_TINY) $(wildcard $(MEASURE_BAD)/*.v) \
	    --liberty $(TT_LIBS) --skip fakeram_256x64 --out $@

test-measure: $(MEASURE_TESTS)/cells.v $(MACRO_LIB) test-power-table
	$(call measure_pair,scan_shift.py,--netlist $(MEASURE_TINY) --work $(MEASURE_TESTS)/scan_good,\
	    --netlist $(MEASURE_BAD)/scan_gate_test_low.v --work $(MEASURE_TESTS)/scan_bad,\
	    --top tiny --models $(MEASURE_TINY_MODELS) --clock clk --hold scan_en=1 rst_n=1 --simulator "$(MEASURE_SIM)")
	$(call measure_pair,reset_x.py,--netlist $(MEASURE_TINY) --work $(MEASURE_TESTS)/reset_good,\
	    --netlist $(MEASURE_BAD)/reset_ready_unreset.v --work $(MEASURE_TESTS)/reset_bad,\
	    --top tiny --models $(MEASURE_TINY_MODELS) --clock clk=1 --reset rst_n=clk --outputs ready --macros 1 \
	    --simulator "$(MEASURE_SIM)")
	$(call measure_pair,gated_flops.py,--netlist $(MEASURE_TINY),--netlist $(MEASURE_BAD)/gating_no_gate.v,\
	    --top tiny --models $(MEASURE_TINY_MODELS))
	$(call measure_pair,slvt_share.py,--netlist $(MEASURE_TINY),--netlist $(MEASURE_BAD)/slvt_most_cells.v,\
	    --top tiny --macros fakeram_256x64)
	$(call measure_pair,idle_enables.py,\
	    --files $(MEASURE_TINY_MODELS) $(MEASURE_TINY) $(MEASURE_TINY_TB) --work $(MEASURE_TESTS)/idle_good,\
	    --files $(MEASURE_TINY_MODELS) $(MEASURE_TINY) $(MEASURE_BAD)/idle_counter_runs_tb.sv --work $(MEASURE_TESTS)/idle_bad,\
	    --bench tiny_tb --plusargs +test=idle --window idle_start_ns idle_end_ns --macros 1 --build "$(MEASURE_RTL_BUILD)")
	$(call measure_pair,power_ratio.py,--bench-files $(MEASURE_TINY_TB) --work $(MEASURE_TESTS)/power_good \
	    --table $(MEASURE_TESTS)/power_good/power_groups.csv,\
	    --bench-files $(MEASURE_BAD)/idle_counter_runs_tb.sv --work $(MEASURE_TESTS)/power_bad,\
	    $(MEASURE_TINY_POWER) --full-load-max 1)
	@$(MEASURE_PYTHON) scripts/measure/power_ratio.py --bench-files $(MEASURE_TINY_TB) --work $(MEASURE_TESTS)/power_bound \
	    $(MEASURE_TINY_POWER) --full-load-max 0.01 > $(MEASURE_TESTS)/power_bound.log 2>&1; status=$$?; \
	cat $(MEASURE_TESTS)/power_bound.log; \
	[ $$status -eq 1 ] && grep -q '^FAIL .*above its bound' $(MEASURE_TESTS)/power_bound.log \
	    || { echo "FAIL test-measure: a full-load bound of 0.01 mW did not fail the small design"; exit 1; }
	@echo "power_ratio.py fails on a full-load bound below the small design's power, as it must"
	$(MEASURE_PYTHON) scripts/measure/power_table.py --groups $(MEASURE_TESTS)/power_good/power_groups.csv \
	    --run "small design" --bar $(MEASURE_BARS)
	@echo "measurement scripts: every script passes its small design and fails its bad input"

# The power table from made-up power reports, and its bad inputs
test-power-table:
	$(MEASURE_PYTHON) scripts/measure/tests/test_power_table.py --work $(MEASURE_TESTS)/power_table
