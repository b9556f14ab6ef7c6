# =============================================================================
# measure.mk : simulator and layout commands of the measurements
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
# Compiled bench runs
# -----------------------------------------------------------------------------
# The idle check traces the RTL as VCD and the power runs trace the netlist
# as SAIF. The C++ is compiled without optimisation, which builds minutes
# faster than it runs slower.
MEASURE_NO_OPT     := -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'
MEASURE_VERILATE    = $(MEASURE_SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                      -Wno-style -j $(MEASURE_THREADS) --top-module {top} -Mdir {folder}/obj -o sim -f {files}
MEASURE_RTL_BUILD   = $(MEASURE_VERILATE) --trace $(MEASURE_NO_OPT)
MEASURE_GATE_BUILD  = $(MEASURE_VERILATE) --trace-saif --trace-underscore --x-initial unique --x-assign unique \
                      --output-split 20000 --output-split-cfuncs 500 $(MEASURE_NO_OPT)
MEASURE_RANDOM_INIT := +verilator+seed+1 +verilator+rand+reset+2

# -----------------------------------------------------------------------------
# Layout tool
# -----------------------------------------------------------------------------
# The power run opens a session for each window at the same time, so each
# session gets a single thread.
MEASURE_PNR       = $(PNR_TOOL) -exit -no_splash -threads $(MEASURE_THREADS)
MEASURE_POWER_PNR = $(PNR_TOOL) -exit -no_splash -threads 1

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
