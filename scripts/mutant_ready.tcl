# ----------------------------------------------------------------------------
# mutant_ready.tcl
# Core ready rule on the real sequencer, written as AIGER
# ----------------------------------------------------------------------------

# Yosys script (yosys -c). The environment gives DESIGN, the cut with only
# the sequencer kept, INPUT_RULES, READY_EDGES and OUT.

yosys read_rtlil $env(DESIGN)
yosys read_verilog -sv -formal $env(INPUT_RULES) scripts/mutant_ready.sv
yosys chparam -set READY_EDGES $env(READY_EDGES) tpe_ready_proof
yosys hierarchy -top tpe_ready_proof
yosys proc
yosys flatten
yosys setundef -undriven -expose

yosys techmap
yosys aigmap
yosys opt_clean
yosys stat

# Every flip-flop and latch starts at 0.
yosys setundef -init -zero
yosys write_aiger -zinit -map $env(OUT).map $env(OUT)
