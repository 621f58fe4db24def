# ----------------------------------------------------------------------------
# tpe_common.toml
# Sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------

patience = 3

# The layout judged: the final database, or with -D layout=... another
# stage's folder, such as the layout before the recovery stage.
[vars]
layout = "final"

[files]
synth = "build/synth/tpe.v"
def   = "build/$layout/tpe.def"
gds   = "build/final/tpe.gds"

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------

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
