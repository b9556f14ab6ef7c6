# =============================================================================
# handoff.mk : hand-off views of both levels from the final layouts
# =============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

HANDOFF_DIR_attn_segment   := $(BUILD)/attn_segment
HANDOFF_STAGE_attn_segment := $(FINAL_STAGE)
HANDOFF_DIR_attn_cluster   := $(BUILD)/attn_cluster
HANDOFF_STAGE_attn_cluster := $(FINAL_STAGE)

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------
# The flow's databases are never prerequisites, so a hand-off never starts a
# flow stage. Each level's stamp is remade when it is missing or a final file
# is newer. That is decided as the makefile is read, so a dry run (make -n)
# lists only the sessions that will run.
handoff_final   = $(HANDOFF_DIR_$(1))/$(HANDOFF_STAGE_$(1))
handoff_sources = $(call handoff_final,$(1)).odb $(call handoff_final,$(1)).v $(call handoff_final,$(1))_power.v \
                  $(call handoff_final,$(1)).spef $(HANDOFF_DIR_$(1))/$(1).gds
handoff_stale   = $(if $(wildcard $(2)),$(shell find $(call handoff_sources,$(1)) -newer $(2) 2>&1),missing)
handoff_files   = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _power.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff-force
handoff-force: ;

# $(call handoff_level,LEVEL,PARTITION VIEWS FOLDER)
define handoff_level
$(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp: $(if $(call handoff_stale,$(1),$(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp),handoff-force)
	@for file in $(call handoff_sources,$(1)); do \
	    [ -f $$$$file ] || { echo "FAIL handoff: $$$$file does not exist"; exit 1; }; done
	@mkdir -p $$(@D)
	@touch $$@

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp
	cp $(HANDOFF_DIR_$(1))/$(1).gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp
	cp $(call handoff_final,$(1)).v $$@

$(HANDOFF)/$(1)/$(1)_power.v: $(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp
	cp $(call handoff_final,$(1))_power.v $$@

# The kit has one set of extraction rules, so every corner gets the same file.
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp
	cp $(call handoff_final,$(1)).spef $$@

$(HANDOFF)/$(1)/views.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

# One session a corner: with several corners loaded, the fast view would
# take the slow delays.
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp $(HANDOFF)/$(1)/views.sdc flow/common/views.tcl \
                            $(if $(2),$(2)/attn_segment_%.lib $(2)/attn_segment.lef) $(MACRO_LIB)
	@echo "  $(PNR_TOOL) flow/common/views.tcl -> $$@"
	@FLOW_LEVEL=$(1) FLOW_OUTPUT=$(HANDOFF)/$(1) $(if $(2),FLOW_BLOCK_DIR=$(2)) \
	    FLOW_INPUT=$(call handoff_final,$(1)).odb FLOW_SPEF=$(call handoff_final,$(1)).spef \
	    FLOW_CORNERS=$$* FLOW_VIEW=$$* FLOW_SDC=$(HANDOFF)/$(1)/views.sdc FLOW_CLOCK_TREE=1 \
	    $(PNR) flow/common/views.tcl > $(HANDOFF)/$(1)/views_$$*.log 2>&1 \
	    || (tail -5 $(HANDOFF)/$(1)/views_$$*.log; false)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_ss.lib ;

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/$(HANDOFF_STAGE_$(1)).stamp constraints/$(1).%.sdc flow/common/handoff_sdc.tcl \
                            $(if $(2),$(2)/attn_segment_ss.lib $(2)/attn_segment_ff.lib $(2)/attn_segment.lef) $(MACRO_LIB)
	@echo "  $(PNR_TOOL) flow/common/handoff_sdc.tcl -> $$@"
	@FLOW_LEVEL=$(1) FLOW_OUTPUT=$(HANDOFF)/$(1) $(if $(2),FLOW_BLOCK_DIR=$(2)) \
	    FLOW_INPUT=$(call handoff_final,$(1)).odb FLOW_CORNERS="ss ff" FLOW_CLOCK_TREE=1 \
	    FLOW_MODE=$$* FLOW_SDC=constraints/$(1).$$*.sdc \
	    $(PNR) flow/common/handoff_sdc.tcl > $(HANDOFF)/$(1)/sdc_$$*.log 2>&1 \
	    || (tail -5 $(HANDOFF)/$(1)/sdc_$$*.log; false)

$(HANDOFF)/$(1)/read_back.done: $(call handoff_files,$(1)) $(if $(2),$(call handoff_files,attn_segment)) \
                                scripts/handoff_read_back.tcl
	@echo "  $(PNR_TOOL) scripts/handoff_read_back.tcl -> $(HANDOFF)/$(1)/read_back.rpt"
	@$(call handoff_read_back,$(1),$(HANDOFF)/$(1),$(2),$(HANDOFF)/$(1)/read_back.log) \
	    || { grep FAULT $(HANDOFF)/$(1)/read_back.log; echo "FAIL handoff: $(1) views do not read back clean"; exit 1; }
	@cat $(HANDOFF)/$(1)/read_back.rpt
	@touch $$@
endef

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# The level's views are read in a timer session of its own, which fails on
# its own faults and on every warning that is not listed as harmless.
# $(call handoff_read_back,LEVEL,FOLDER,PARTITION FOLDER,LOG)
handoff_read_back = HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(2) $(if $(3),HANDOFF_PARTITION=$(3)) \
                    $(PNR) scripts/handoff_read_back.tcl > $(4) 2>&1 \
                    && ! grep -E '^\[(WARNING|ERROR)' $(4) | grep -vE '$(PNR_READ_BACK_NOTES)'

$(eval $(call handoff_level,attn_segment,))
$(eval $(call handoff_level,attn_cluster,$(HANDOFF)/attn_segment))

.PHONY: handoff test-handoff
handoff: $(HANDOFF)/attn_segment/read_back.done $(HANDOFF)/attn_cluster/read_back.done
	@echo "hand-off views in $(HANDOFF): attn_segment from $(HANDOFF_STAGE_attn_segment), attn_cluster from $(HANDOFF_STAGE_attn_cluster) in $(HANDOFF_DIR_attn_cluster)"

# -----------------------------------------------------------------------------
# Read-back on broken views
# -----------------------------------------------------------------------------
# Each case is a copy of the good views with one file broken, and the
# read-back must fail on it: a renamed pin in the partition's TT Liberty (at
# both levels), a net renamed in its FF parasitics, and a port that its
# shift constraints name but the netlist lacks.
HANDOFF_TEST := $(HANDOFF)/test

# $(call handoff_break,CASE,LEVEL)
handoff_break = rm -rf $(HANDOFF_TEST)/$(1)/$(2) && mkdir -p $(HANDOFF_TEST)/$(1)/$(2) && \
                for file in $(call handoff_files,$(2)); do ln -s $(CURDIR)/$$file $(HANDOFF_TEST)/$(1)/$(2)/; done
# $(call handoff_must_fail,CASE,LEVEL,PARTITION FOLDER,EXPECTED LINE)
handoff_must_fail = if $(call handoff_read_back,$(2),$(HANDOFF_TEST)/$(1)/$(2),$(3),$(HANDOFF_TEST)/$(1)/$(2).log) \
                        > /dev/null; then echo "FAIL test-handoff: $(2) read back clean with the $(1) case"; exit 1; fi; \
                    grep -qE '$(4)' $(HANDOFF_TEST)/$(1)/$(2).log \
                        || { echo "FAIL test-handoff: $(2) failed the $(1) case for another reason"; exit 1; }; \
                    echo "$(1) case: $(2) read-back fails, as it must: $$(grep -E '$(4)' $(HANDOFF_TEST)/$(1)/$(2).log | head -1)"

test-handoff: $(HANDOFF)/attn_segment/read_back.done $(HANDOFF)/attn_cluster/read_back.done
	@$(call handoff_break,liberty,attn_segment)
	@$(call handoff_break,liberty,attn_cluster)
	@rm $(HANDOFF_TEST)/liberty/attn_segment/attn_segment_tt.lib
	@sed 's/pin("clock_on")/pin("clock_enable")/' $(HANDOFF)/attn_segment/attn_segment_tt.lib \
	    > $(HANDOFF_TEST)/liberty/attn_segment/attn_segment_tt.lib
	@$(call handoff_must_fail,liberty,attn_segment,,FAULT: Liberty attn_segment_tt)
	@$(call handoff_must_fail,liberty,attn_cluster,$(HANDOFF_TEST)/liberty/attn_segment,clock_enable)
	@$(call handoff_break,spef,attn_segment)
	@rm $(HANDOFF_TEST)/spef/attn_segment/attn_segment_ff.spef
	@sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(HANDOFF)/attn_segment/attn_segment_ff.spef \
	    > $(HANDOFF_TEST)/spef/attn_segment/attn_segment_ff.spef
	@$(call handoff_must_fail,spef,attn_segment,,no_such_net)
	@$(call handoff_break,sdc,attn_segment)
	@rm $(HANDOFF_TEST)/sdc/attn_segment/attn_segment.shift.sdc
	@{ cat $(HANDOFF)/attn_segment/attn_segment.shift.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	    > $(HANDOFF_TEST)/sdc/attn_segment/attn_segment.shift.sdc
	@$(call handoff_must_fail,sdc,attn_segment,,no_such_port)
	@echo "hand-off read-back fails on every broken view, as it must"
