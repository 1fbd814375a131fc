# ============================================================================
# sim.mk : simulator command lines of the project's own checks
# ============================================================================

SIM ?= poppy

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Every flop starts at X, the simulator's default. A netlist runs without
# its specify blocks, from the kit's cell models.
SIM_XCHECK      = $(SIM) sim --top rohc_xcheck_tb --timescale 1ns/1ps --threads 4 --build-threads 4
SIM_XCHECK_GATE = $(SIM_XCHECK) -nospecify

export SIM_XCHECK SIM_XCHECK_GATE

# ----------------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------------

# Registers start at 0, as in sign-off's two-state bench. The four-state
# form leaves them unknown until reset (verification plan, section 2).
# ROHC_TB_RTL builds the checks that look inside the RTL, which sign-off's
# netlist runs of the same bench must leave out.
SIM_BENCH_RTL = +define+ROHC_TB_RTL
SIM_BENCH = $(SIM) sim --top rohc_tb --timescale 1ns/1ps --threads 2 --build-threads 2 --x-initial 0 $(SIM_BENCH_RTL)

export SIM_BENCH
SIM_BENCH_FOUR = $(SIM) sim --top rohc_tb --timescale 1ns/1ps --threads 2 --build-threads 2 $(SIM_BENCH_RTL)

export SIM_BENCH_FOUR

# Random start: every register and macro bit of rohc_top is drawn from the
# number that the caller appends, as a power-up leaves them before reset.
SIM_BENCH_START = $(SIM) sim --top rohc_tb --timescale 1ns/1ps --threads 2 --build-threads 2 $(SIM_BENCH_RTL) --two-state-module rohc_top --two-state=random:

export SIM_BENCH_START

# The window depth that the caller appends builds the bench's instance at
# that depth (ROHC_TB_WINDOW_DEPTH).
SIM_BENCH_DEPTH = +define+ROHC_TB_WINDOW_DEPTH=

export SIM_BENCH_DEPTH
