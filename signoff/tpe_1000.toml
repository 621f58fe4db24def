# ----------------------------------------------------------------------------
# tpe_1000.toml
# Sign-off configuration of the tier placement engine, 1 GHz
# ----------------------------------------------------------------------------

include = ["signoff/tpe_1000.limits.toml", "signoff/tpe_common.toml"]
design  = "design_1000.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both grades read the same constraint files, and GRADE picks the core
# period and the edge budgets.
[[mode]]
name = "func"
sdc  = ["constraints/tpe_func.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_shift.sdc"]
vars = { GRADE = "1000" }

# ----------------------------------------------------------------------------
# Port budgets the locked limits leave open
# ----------------------------------------------------------------------------

# Scan ports are quiet in mission mode and get half a core period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Functional ports keep their mission budgets in shift mode.
[[timing.port]]
name      = "ha*"
modes     = ["shift"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "mig_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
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
# Goals of release 1.3 at 1 GHz
# ----------------------------------------------------------------------------

# Setup at SS in both modes, with the 35 ps uncertainty of the constraints.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.0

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

# Standard-cell power at SS in the workload, the total less the macros:
# release 1.2's bar per cycle, 11.056 mW x 1000/850.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.0
