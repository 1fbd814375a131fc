# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
LEC          := eqcheck

THREADS      ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort: at medium effort the decompressor's RTL with the small step
# left the base 11 and 33 ps short of the clock at SS after routing in two
# trials, and at high effort it closed with 7 ps to spare (8 threads)
SYNTH_EFFORT ?= high
SYNTH_DONT   := *x1p*_ASAP7* *xp*_ASAP7*

# gatesyn reads its settings from the environment (tools/synth.tcl).
synth_run     = DONT_USE_CELLS='$(SYNTH_DONT)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
                $(SYNTH) tools/synth.tcl

# Reference for the equivalence check: the RTL as word-level cells, without
# the scan outputs, which the chains drive only in shift mode.
synth_ref     = $(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
                --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# laypnr runs a flow/ script; the stage's input database is STAGE_IN.
pnr_run       = $(PNR) -exit -no_splash -threads $(THREADS) $(1)

# Messages by which a constraint that names nothing shows when the SDC is
# read (port, cell, pin and net not found; exception with an empty list),
# and the line that check_setup prints for unconstrained endpoints.
PNR_UNMATCHED   := STA-0366|STA-0349|STA-0363|STA-0364|STA-0471
PNR_UNCONSTRAINED := unconstrained endpoint

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

LEC_BUDGET_S ?= 1800

# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in the real job folder with the files one folder below.
lec_run       = (cd $(1) && $(LEC) --config job.yaml)
