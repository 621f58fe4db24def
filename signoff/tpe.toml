# ----------------------------------------------------------------------------
# tpe.toml
# Sign-off configuration of the tier placement engine
# ----------------------------------------------------------------------------

include = "signoff/tpe.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/tpe.v"
def   = "build/final/tpe.def"
gds   = "build/final/tpe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_shift.sdc"]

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

[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted in the layout flow"

[[allow]]
what   = "unread_input"
names  = ["ha0_addr[11:0]", "ha1_addr[11:0]"]
reason = "byte offset within a 4 KiB page; the tracker works on page numbers"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets enter a two-stage reset synchronizer in their own domain"
