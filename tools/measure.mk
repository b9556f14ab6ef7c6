# =============================================================================
# measure.mk : simulator command of the measurement scripts
# =============================================================================

MEASURE_THREADS ?= 4

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------
# Netlists start from X; cells come from the generated models, without
# specify blocks. {files} and {top} are filled in by the scripts.
MEASURE_SIM_TOOL := poppy
MEASURE_SIM       = $(MEASURE_SIM_TOOL) sim -nospecify --threads $(MEASURE_THREADS) -f {files} --top {top}

# -----------------------------------------------------------------------------
# MBIST on the final netlists
# -----------------------------------------------------------------------------
# Builds are held to the same thread count as the run, which they otherwise
# exceed.
MBIST_THREADS ?= 3
MBIST_SIM      = $(MEASURE_SIM_TOOL) sim -nospecify --threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) \
                 -f {files} --top {top}

# -----------------------------------------------------------------------------
# Four-state bench runs on the RTL
# -----------------------------------------------------------------------------
# Registers start unknown, so a register read before it is first loaded
# shows at the outputs.
BENCH_SIM = $(MEASURE_SIM_TOOL) sim --threads $(MEASURE_THREADS) --build-threads $(MEASURE_THREADS) -f {files} --top {top}
