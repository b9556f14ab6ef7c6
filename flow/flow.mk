# =============================================================================
# flow.mk : kit files, stage order and stage rules
# =============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
BUILD        := build
VIEWS        := $(BUILD)/views

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Setup at SS with LVT cells and flops; SLVT combinational cells for repair.
# The first file sets the time unit, so the macro view comes last.
LIB_GROUPS    := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz
MACRO_LIB     := $(VIEWS)/fakeram_256x64.lib
MACRO_LEF     := $(LEF_DIR)/fakeram_256x64.lef

lib_files = $(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,LVT_$(1)_nldm,$(group))) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
            $(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,SLVT_$(1)_nldm,$(group)))

SS_LIBS := $(call lib_files,SS)
FF_LIBS := $(call lib_files,FF)
TT_LIBS := $(call lib_files,TT)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

SYNTH_LIBS := $(SS_LIBS) $(MACRO_LIB)

# Layouts for the GDS merge; the macro ships none and stays a black box.
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
EMPTY_CELLS := fakeram_256x64
PYTHON_EXE  ?= python3

export PLATFORM_DIR FLOW_THREADS
export FLOW_SS_LIBS   = $(SS_LIBS) $(MACRO_LIB)
export FLOW_FF_LIBS   = $(FF_LIBS) $(MACRO_LIB)
export FLOW_TT_LIBS   = $(TT_LIBS) $(MACRO_LIB)
export FLOW_LEFS      = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

# -----------------------------------------------------------------------------
# Generated views
# -----------------------------------------------------------------------------
$(MACRO_LIB): $(LIB_DIR)/fakeram_256x64.lib scripts/macro_liberty.py
	python3 scripts/macro_liberty.py $< $@

$(VIEWS)/%.lib: | $(VIEWS)
$(VIEWS):
	mkdir -p $@

# Shell settings for running a stage script by hand: eval "$(make -s flow-env)"
.PHONY: flow-env
flow-env:
	@echo 'export PLATFORM_DIR="$(PLATFORM_DIR)" FLOW_THREADS="$(FLOW_THREADS)"'
	@echo 'export FLOW_LEFS="$(FLOW_LEFS)"'
	@echo 'export FLOW_SS_LIBS="$(FLOW_SS_LIBS)" FLOW_FF_LIBS="$(FLOW_FF_LIBS)" FLOW_TT_LIBS="$(FLOW_TT_LIBS)"'
