# ----------------------------------------------------------------------------
# mutant_miter.tcl
# Miter of the RTL and a mutant, written as AIGER
# ----------------------------------------------------------------------------

# Yosys script (yosys -c). The environment gives GOLD, GATE and OUT, and
# INPUT_RULES and REACH for a case that holds the inputs to the interface.

yosys read_rtlil $env(GOLD)
yosys read_rtlil $env(GATE)

if {[info exists env(INPUT_RULES)] && $env(INPUT_RULES) ne ""} {
    # The miter fires only in a step in which the input rules have held so
    # far. With REACH set it fires at a RESIDENT read acknowledged under the
    # rules instead, so a bounded run shows that they are not vacuous.
    yosys miter -equiv -flatten -make_outputs gold gate miter
    yosys read_verilog -sv -formal $env(INPUT_RULES)
    yosys chparam -set REACH [expr {[info exists env(REACH)] && $env(REACH) ne "" ? 1 : 0}] tpe_proof
    yosys hierarchy -top tpe_proof
    yosys proc
    yosys flatten
    yosys setundef -undriven -expose
    yosys rename tpe_proof miter
} else {
    yosys miter -equiv -flatten gold gate miter
    yosys hierarchy -top miter
}

yosys techmap
yosys aigmap
yosys opt_clean
yosys stat

# Every flip-flop and latch starts at 0 on both sides.
yosys setundef -init -zero
yosys write_aiger -zinit -map $env(OUT).map $env(OUT)
