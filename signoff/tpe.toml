# ----------------------------------------------------------------------------
# tpe.toml
# Sign-off configuration of the tier placement engine, 850 MHz
# ----------------------------------------------------------------------------

include = ["signoff/tpe.limits.toml", "signoff/tpe_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both grades read the same constraint files, and GRADE picks the core
# period and the edge budgets.
[[mode]]
name = "func"
sdc  = ["constraints/tpe_func.sdc"]
vars = { GRADE = "850" }

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_shift.sdc"]
vars = { GRADE = "850" }

# ----------------------------------------------------------------------------
# Port budgets the locked limits leave open
# ----------------------------------------------------------------------------

# Scan ports are quiet in mission mode and get half a core period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Functional ports keep their mission budgets in shift mode.
[[timing.port]]
name      = "ha*"
modes     = ["shift"]
input_ns  = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "mig_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Goals of release 1.3 at 850 MHz, those of release 1.2
# ----------------------------------------------------------------------------

# Setup at SS in both modes, with the 35 ps uncertainty of the constraints:
# at least +25 ps, which keeps room for the top-level timing of the
# integration.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.025

# Hold at FF and SS in both modes, with the 8 ps uncertainty: no miss.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0

# Cell area no larger than release 1.1.1's 8,069.94 um2 (run 24), so area
# recovery lowers the utilization and leaves the die as it is.
[[goal]]
figure = "cell_area_um2"
max    = 8069.94

# Standard-cell power at SS in the workload, the total less the macros: at
# most 0.9 times release 1.1.1's 12.284 mW.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 11.056
