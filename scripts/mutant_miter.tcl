# ----------------------------------------------------------------------------
# mutant_miter.tcl
# Miter of the RTL and a mutant, written as AIGER
# ----------------------------------------------------------------------------

# Yosys script (yosys -c). The environment gives GOLD, GATE and OUT.

yosys read_rtlil $env(GOLD)
yosys read_rtlil $env(GATE)
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys techmap
yosys aigmap
yosys opt_clean
yosys stat

# Every flip-flop and latch starts at 0 on both sides.
yosys setundef -init -zero
yosys write_aiger -zinit -map $env(OUT).map $env(OUT)
