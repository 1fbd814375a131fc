# ==============================================================================
# rohc_top_eco.toml : sign-off of the 952.32 MHz revision after the ECO
# ==============================================================================

include = ["signoff/rohc_top.limits.toml", "signoff/rohc_top_common.toml"]
design  = "design.json"
name    = "rohc_top_eco"
patience = 3

[files]
synth = "build/rohc_top/synth/synth.v"
def   = "build/rohc_top_eco/6_final.def"
gds   = "build/rohc_top_eco/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# clk at 952.32 MHz (31 times 30.72 MHz, 1050.0672 ps), constrained at
# 1050.06 ps, and aclk at half of it; every port budget keeps its share of
# the period. The command reads the period to six digits, so 1050.067 ps
# would be taken as 1050.07 ps and break the goal below.
[[mode]]
name = "func"
sdc  = ["constraints/rohc_top_func.sdc"]
vars = { CORE_PERIOD_PS = "1050.06", AXI_PERIOD_PS = "2100.12" }

[[mode]]
name = "shift"
sdc  = ["constraints/rohc_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/rohc_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the ECO may only size, swap Vt, buffer, clone and move cells; RTL, pins, outline, macros, grid and clock tree stay"

# ------------------------------------------------------------------------------
# Targets of the revision
# ------------------------------------------------------------------------------

[[goal]]                         # 952.32 MHz, 1050.0672 ps
figure = "period_ns"
max = 1.0500672

[[goal]]                         # at most 5% of the base's standard cells touched
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 154445.0"
max = 0.05

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload +period_ns=1.05006"
