# =============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# =============================================================================

FLOW_THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_REF     = $(SYNTH_TOOL) ref

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# The layout tool reads OpenROAD's Tcl; the stage scripts under flow/ keep to it.
PNR_TOOL     := laypnr
PNR           = $(PNR_TOOL) -exit
PNR_HOOKS    := tools/hooks
export FLOW_HOOKS = $(PNR_HOOKS)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQ_TOOL      := eqcheck
EQ_JOB       := tools/equivalence.py

# -----------------------------------------------------------------------------
# Log faults
# -----------------------------------------------------------------------------
# Messages by which the layout tool and synthesis tell that a constraint
# names nothing or can't be run; CI fails on any of them.
PNR_SDC_FAULTS   := STA-0101|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473
SYNTH_SDC_FAULTS := SDC-002

# Warnings that a clean read-back of the hand-off views gives: cells in
# libraries of several corners, physical cells without timing, commands
# that take a mode's first scene, and tied pins of the partition models.
# The read-back fails on every other warning.
PNR_READ_BACK_NOTES := STA-9719|ORD-2011|STA-1556|STA-3793
