# ----------------------------------------------------------------------------
# tpe_eco.toml
# Sign-off configuration of release 1.1, the demotion limit ECO
# ----------------------------------------------------------------------------

include = "signoff/tpe_eco.limits.toml"
design  = "build/release11/src/design.json"
patience = 3

[files]
synth = "build/release11/synth/tpe.v"
def   = "build/release11/final/tpe.def"
gds   = "build/release11/final/tpe.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO starts from the routed release 1.0.1 database and keeps its ports,
# pins, outline, placement and clock tree.
[frozen]
start  = "build/final/tpe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_058702_", "_058718_", "_058724_", "_058736_", "_058742_", "_058748_", "_058761_", "_079544_",
          "rebuffer4076",
          "eco_limit_clkbuf_*",
          "u_dem.demote_limit*", "u_dem.limit_data*", "u_dem.limit_wr_valid*", "u_dem.epoch_pulse*",
          "u_dem.grant_count*",
          "u_dem.limit_reached*", "u_dem.grant_enable*", "u_dem.demote_owed*"]
reason = "the ECO removes the eight inverters that drove the read-data and scan-enable flip-flops, whose places its own gates take, and the repeater of the old STATUS[2] read, which drives nothing afterwards; its 53 flip-flops are new sinks of the clock tree, on six new leaf buffers of the tree's usual cell"

# Bounds from the ECO's plan: 295 cells of added logic, 17 at its boundary
# (9 inverters, the grant's copy and complement, 6 clock leaf buffers), and
# the 32 cells that the repair rounds add (31 in mission mode, one of them a
# hold buffer, and 1 in shift mode), with room for 16 more. No old cell moves.
[[goal]]
figure = "cells_added"
max    = 360

[[goal]]
figure = "cells_moved"
max    = 0

# Margins of release 1.0.1 less a few ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Mutants are drawn from the modules that the ECO changes. The others are
# those of release 1.0.1, whose own configuration draws from every module.
[[mutants.keep]]
module = "tpe_clock_gate"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_sync"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_reset_sync"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_sequencer"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_lane_rx"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_access_arb"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_tracker_bank"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_shadow_bank"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_hist_bank"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_resident"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

[[mutants.keep]]
module = "tpe_selector"
reason = "unchanged since release 1.0.1, whose sign-off draws mutants from it"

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
names  = ["ha0_addr[0]", "ha0_addr[1]", "ha0_addr[2]", "ha0_addr[3]", "ha0_addr[4]", "ha0_addr[5]",
          "ha0_addr[6]", "ha0_addr[7]", "ha0_addr[8]", "ha0_addr[9]", "ha0_addr[10]", "ha0_addr[11]",
          "ha1_addr[0]", "ha1_addr[1]", "ha1_addr[2]", "ha1_addr[3]", "ha1_addr[4]", "ha1_addr[5]",
          "ha1_addr[6]", "ha1_addr[7]", "ha1_addr[8]", "ha1_addr[9]", "ha1_addr[10]", "ha1_addr[11]"]
reason = "byte offset within a 4 KiB page; the tracker works on page numbers"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte offset within a 32-bit register; the register port decodes word addresses"

[[allow]]
what   = "constant_output"
names  = ["mig_cmd[60]", "mig_cmd[61]", "mig_cmd[62]", "mig_cmd[63]"]
reason = "opcode field of the migration command, 1 for a demotion, the only command the block sends"

[[allow]]
what   = "constant_output"
names  = ["mig_cmd[0]", "mig_cmd[1]", "mig_cmd[2]", "mig_cmd[3]", "mig_cmd[4]", "mig_cmd[5]", "mig_cmd[6]",
          "mig_cmd[7]", "mig_cmd[8]", "mig_cmd[9]", "mig_cmd[10]", "mig_cmd[11]", "mig_cmd[12]",
          "mig_cmd[13]", "mig_cmd[14]", "mig_cmd[15]", "mig_cmd[16]", "mig_cmd[17]", "mig_cmd[18]"]
reason = "bits 18 to 0 of the migration command are zero by the command format"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain enters the clk_reg domain, inserted by the scan stitch"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets enter a two-stage reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_level", "u_regs.req_level", "u_seq.core_ready"]
reason = "request and acknowledge levels of the register port handshake and the core ready bit, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata"]
to     = ["u_regs.core_write", "u_regs.core_addr", "u_regs.core_wdata"]
reason = "request fields held in clk_reg while req_level is high, taken into the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_regs.rdata_out"]
reason = "read data held in clk_core while ack_level is high, taken into clk_reg only once the synchronized acknowledge is seen"
