# =============================================================================
# mutants.mk : bench runs on hand-made mutants of the RTL
# =============================================================================

MUTANTS      := $(BUILD)/mutants
MUTANT_BENCH := $(MEASURE_MACRO_MODEL) tb/models/ICGx1_ASAP7_75t_L.sv $(MEASURE_BENCH)

.PHONY: mutant-last-group

# -----------------------------------------------------------------------------
# Last-group flag of the weights never loaded
# -----------------------------------------------------------------------------
# The sign-off's mutant check starts this flag at 1, where the mutant gives
# the same results. In four states it stays unknown, so the first result of
# sustained is unknown too.
mutant-last-group:
	$(MEASURE_PYTHON) scripts/bench_mutant.py --label "last-group flag never loaded" \
	    --rtl $(sort $(wildcard rtl/*.sv)) --bench $(MUTANT_BENCH) --top attn_cluster_tb \
	    --edit segment_softmax.sv "weight_last_group <= group_last;" "weight_last_group <= weight_last_group;" \
	    --plusargs +test=sustained $(MEASURE_PERIOD) --simulator "$(BENCH_SIM)" --work $(MUTANTS)/last_group
