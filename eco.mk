# =============================================================================
# eco.mk : release 1.2, the functional ECO of the top on release 1.1's layout
# =============================================================================
# The RTL and bench stay as released. The ECO's changes are patches in eco/,
# applied here to copies under the ECO's own build folder, which the ECO's
# synthesis, bench and sign-off read.

ECO        ?= $(BUILD)/attn_cluster_eco1
ECO_RTL     = $(ECO)/rtl
ECO_TB      = $(ECO)/tb

.PHONY: eco-sources

eco-sources: $(ECO)/sources.done

# A fresh copy each time a patch or a released file changes; a patch that
# does not apply cleanly fails the target.
$(ECO)/sources.done: eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	@rm -rf $(ECO_RTL) $(ECO_TB) && mkdir -p $(ECO)
	@cp -r rtl $(ECO_RTL) && cp -r tb $(ECO_TB)
	@echo "  patch eco/rtl.patch -> $(ECO_RTL)"
	@patch -d $(ECO) -p1 --forward --batch --no-backup-if-mismatch < eco/rtl.patch > $(ECO)/patch.log
	@if [ -f eco/tb.patch ]; then echo "  patch eco/tb.patch -> $(ECO_TB)"; \
	    patch -d $(ECO) -p1 --forward --batch --no-backup-if-mismatch < eco/tb.patch >> $(ECO)/patch.log; fi
	@! grep -q -i -E 'fuzz|offset|rej' $(ECO)/patch.log || { cat $(ECO)/patch.log; echo "FAIL eco-sources: a patch did not apply exactly"; exit 1; }
	@touch $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The same script and settings as the release's top; its netlist is what the
# ECO's equivalence check holds the edited layout to.
ECO_SOURCES = $(patsubst rtl/%,$(ECO_RTL)/%,$(SEGMENT_TOP_RTL) $(CLUSTER_RTL))

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

$(ECO)/1_synth.v: $(ECO)/synth/done ;
$(ECO)/synth/done: $(ECO)/sources.done constraints/attn_cluster.func.sdc $(SYNTH_SCRIPT) $(MACRO_LIB) $(CLUSTER_BLOCK_LIB)
	@mkdir -p $(ECO)/logs $(ECO)/synth
	@echo "  synthesis attn_cluster (ECO 1)"
	@SYNTH_TOP=attn_cluster SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_BLOCKS=attn_segment \
	SYNTH_SDC=constraints/attn_cluster.func.sdc SYNTH_OUT=$(ECO)/synth \
	SYNTH_LIBS="$(SYNTH_LIBS) $(CLUSTER_BLOCK_LIB)" SYNTH_LEFS="$(FLOW_LEFS) $(wildcard $(SEGMENT)/attn_segment.lef)" \
	$(SYNTH) > $(ECO)/logs/1_synth.log 2>&1 \
	    || (tail -5 $(ECO)/logs/1_synth.log; false)
	python3 scripts/keep_if_same.py $(ECO)/synth/attn_cluster.v $(ECO)/1_synth.v
	@touch $@

# -----------------------------------------------------------------------------
# ECO on the release's routed top
# -----------------------------------------------------------------------------
# Reads release 1.1's final database; the partition is not touched.
ECO_PNR = FLOW_LEVEL=attn_cluster FLOW_OUTPUT=$(ECO) FLOW_BLOCK_DIR=$(SEGMENT) FLOW_CORNERS="ss ff" FLOW_CLOCK_TREE=1

.PHONY: eco-layout
eco-layout: $(ECO)/13_eco1.odb

$(ECO)/13_eco1.odb: $(CLUSTER)/12_final.odb flow/attn_cluster/eco1.tcl flow/common/extraction.tcl $(CLUSTER_DEPS)
	@mkdir -p $(ECO)/logs
	@echo "  $(PNR_TOOL) flow/attn_cluster/eco1.tcl -> $@"
	@$(ECO_PNR) FLOW_INPUT=$< $(PNR) flow/attn_cluster/eco1.tcl > $(ECO)/logs/13_eco1.log 2>&1 \
	    || (grep -E 'ECO FAULT|ERROR' $(ECO)/logs/13_eco1.log; tail -5 $(ECO)/logs/13_eco1.log; false)
	@! grep -q . $(ECO)/route_drc.rpt || (echo "router left violations in $(ECO)/route_drc.rpt"; false)
$(ECO)/13_eco1.def $(ECO)/13_eco1.spef $(ECO)/13_eco1.v: $(ECO)/13_eco1.odb ;

# -----------------------------------------------------------------------------
# Changed cone, routed timing, GDS and picture
# -----------------------------------------------------------------------------
# The registers whose next state differs: between both synthesized netlists,
# and between the release's final netlist and the ECO's.
ECO_CONE = python3 scripts/eco_cone.py --lef $(CELL_LEFS) $(MACRO_LEF) $(SEGMENT)/attn_segment.lef --liberty $(TT_LIBS) --rounds 128

.PHONY: eco-cone eco-slack eco-timing eco-gds
eco-cone: $(ECO)/1_synth.v $(ECO)/13_eco1.v
	$(ECO_CONE) --before $(CLUSTER)/1_synth.v --after $(ECO)/1_synth.v --out $(ECO)/cone_synth.rpt
	$(ECO_CONE) --before $(CLUSTER)/12_final.v --after $(ECO)/13_eco1.v --out $(ECO)/cone_final.rpt

# Setup and hold at the cone's registers, on release 1.1's final top and on
# the ECO's, with each one's extracted parasitics (func mode, SS and FF).
eco-slack: $(ECO)/13_eco1.odb $(CLUSTER)/12_final.odb scripts/eco_slack.tcl
	@mkdir -p $(ECO)/slack
	@$(ECO_PNR) FLOW_OUTPUT=$(ECO)/slack FLOW_INPUT=$(CLUSTER)/12_final.odb FLOW_SPEF=$(CLUSTER)/12_final.spef \
	    FLOW_MODE=func FLOW_SDC=constraints/attn_cluster.func.sdc ECO_SLACK_REPORT=$(ECO)/slack/release.rpt \
	    $(PNR) scripts/eco_slack.tcl > $(ECO)/logs/16_slack_release.log 2>&1 \
	    || (tail -5 $(ECO)/logs/16_slack_release.log; false)
	@$(ECO_PNR) FLOW_OUTPUT=$(ECO)/slack FLOW_INPUT=$(ECO)/13_eco1.odb FLOW_SPEF=$(ECO)/13_eco1.spef \
	    FLOW_MODE=func FLOW_SDC=constraints/attn_cluster.func.sdc ECO_SLACK_REPORT=$(ECO)/slack/eco1.rpt \
	    $(PNR) scripts/eco_slack.tcl > $(ECO)/logs/16_slack_eco1.log 2>&1 \
	    || (tail -5 $(ECO)/logs/16_slack_eco1.log; false)
	@grep -H worst $(ECO)/slack/release.rpt $(ECO)/slack/eco1.rpt

eco-timing: $(ECO)/routed_timing.done
eco-gds: $(ECO)/attn_cluster.gds $(ECO)/attn_cluster.png

$(ECO)/routed_timing.done: $(ECO)/13_eco1.odb flow/common/timing.tcl scripts/clock_arrival.tcl constraints/attn_cluster.shift.sdc
	@mkdir -p $(ECO)/routed
	@for mode in func shift; do \
	    echo "  $(PNR_TOOL) flow/common/timing.tcl -> $(ECO)/routed/summary_$$mode.rpt"; \
	    $(ECO_PNR) FLOW_OUTPUT=$(ECO)/routed FLOW_INPUT=$< FLOW_SPEF=$(ECO)/13_eco1.spef \
	        FLOW_MODE=$$mode FLOW_SDC=constraints/attn_cluster.$$mode.sdc \
	        $(PNR) flow/common/timing.tcl > $(ECO)/logs/14_timing_$$mode.log 2>&1 \
	        || { tail -5 $(ECO)/logs/14_timing_$$mode.log; exit 1; }; \
	done
	@echo "  $(PNR_TOOL) scripts/clock_arrival.tcl -> $(ECO)/routed/clock_arrival.rpt"
	@$(ECO_PNR) FLOW_OUTPUT=$(ECO)/routed FLOW_INPUT=$< FLOW_CORNERS="ss tt ff" \
	    FLOW_SPEF=$(ECO)/13_eco1.spef $(PNR) scripts/clock_arrival.tcl > $(ECO)/logs/14_clock_arrival.log 2>&1 \
	    || (tail -5 $(ECO)/logs/14_clock_arrival.log; false)
	@cat $(ECO)/routed/summary_func.rpt $(ECO)/routed/summary_shift.rpt $(ECO)/routed/clock_arrival.rpt
	@touch $@

$(ECO)/attn_cluster.gds: $(ECO)/13_eco1.def $(SEGMENT)/attn_segment.gds flow/gds_merge.py
	@echo "  flow/gds_merge.py -> $@"
	@$(PYTHON_EXE) flow/gds_merge.py --def $< --top attn_cluster --tech $(LAYOUT_TECH) \
	    --lef $(FLOW_LEFS) $(SEGMENT)/attn_segment.lef --gds $(CELL_GDS) $(SEGMENT)/attn_segment.gds \
	    --allow-empty '$(EMPTY_CELLS)' --out $@ > $(ECO)/logs/15_gds.log 2>&1 \
	    || (tail -5 $(ECO)/logs/15_gds.log; false)

$(ECO)/attn_cluster.png: $(ECO)/13_eco1.def flow/picture.tcl
	@echo "  openroad flow/picture.tcl -> $@"
	@QT_QPA_PLATFORM=offscreen FLOW_INPUT=$< FLOW_LEFS="$(FLOW_LEFS) $(SEGMENT)/attn_segment.lef" PICTURE=$@ PICTURE_WIDTH=600 \
	    openroad -exit flow/picture.tcl > $(ECO)/logs/15_picture.log 2>&1 \
	    || (tail -5 $(ECO)/logs/15_picture.log; false)

# The ECO top with the partitions' routed layouts in place, as cluster-picture
# draws release 1.1's; no flow stage is started, and a missing DEF fails.
.PHONY: eco-picture
eco-picture:
	@mkdir -p $(ECO)/logs
	@echo "  flow/cluster_picture.py -> $(ECO)/attn_cluster_full.png"
	@$(PYTHON_EXE) flow/cluster_picture.py --top-def $(ECO)/13_eco1.def \
	    --block-def $(SEGMENT)/$(FINAL_STAGE).def --block-lef $(SEGMENT)/attn_segment.lef --lef $(FLOW_LEFS) \
	    --out $(ECO)/attn_cluster_full.png > $(ECO)/logs/15_picture_full.log 2>&1 \
	    || (tail -5 $(ECO)/logs/15_picture_full.log; false)
	@grep ^cluster_picture: $(ECO)/logs/15_picture_full.log

# -----------------------------------------------------------------------------
# Sign-off of the ECO top
# -----------------------------------------------------------------------------
.PHONY: eco-signoff
eco-signoff: $(ECO)/attn_cluster.gds $(ECO)/1_synth.v
	signoff run signoff/attn_cluster_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# Bench sign-off and measurements on the patched copy
# -----------------------------------------------------------------------------
.PHONY: eco-bench eco-measure

eco-bench: $(ECO)/sources.done
	signoff run signoff/attn_cluster_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_eco

# The partition's final layout and the ECO top, with the patched RTL and
# bench for the runs that simulate.
eco-measure: $(ECO)/sources.done
	$(MAKE) --no-print-directory measure MEASURE_STAGE=eco1 \
	    MEASURE_SEGMENT_DEF=$(SEGMENT)/12_final.def MEASURE_SEGMENT_SPEF=$(SEGMENT)/12_final.spef \
	    MEASURE_CLUSTER_DEF=$(ECO)/13_eco1.def MEASURE_CLUSTER_SPEF=$(ECO)/13_eco1.spef \
	    MEASURE_RTL="$(sort $(wildcard $(ECO_RTL)/*.sv)) $(MEASURE_MACRO_MODEL) $(ECO_TB)/models/ICGx1_ASAP7_75t_L.sv" \
	    MEASURE_BENCH="$(ECO_TB)/attn_port_checks.sv $(ECO_TB)/attn_cluster_tb.sv"

mbist-final: $(ECO)/sources.done
