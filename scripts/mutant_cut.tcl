# ----------------------------------------------------------------------------
# mutant_cut.tcl
# One side of a mutant proof, cut and lowered to gates
# ----------------------------------------------------------------------------

# Yosys script (yosys -c). The environment gives RTL_DIR, RTL_FILES,
# CELL_MODEL, MACRO_LIBS, CUT_UNITS, NAME and OUT.

# ============================================================================
# Read
# ============================================================================

foreach lib $env(MACRO_LIBS) {
    yosys read_liberty -lib $lib
}

set sources {}
foreach file $env(RTL_FILES) {
    lappend sources $env(RTL_DIR)/[file tail $file]
}

set boxes {}
foreach unit $env(CUT_UNITS) {
    lappend boxes --blackboxed-module $unit
}

yosys read_slang --top tpe --single-unit --ignore-timing --ignore-assertions \
    {*}$boxes {*}$env(CELL_MODEL) {*}$sources
yosys hierarchy -top tpe
yosys proc
yosys chformal -remove
yosys delete t:\$print t:\$scopeinfo
yosys flatten

# mission mode
yosys delete -port tpe/scan_en
yosys connect -set scan_en 1'b0
yosys opt_clean

# ============================================================================
# Cut
# ============================================================================

# Macros and cut units leave as ports: their outputs become inputs shared by
# both sides, and their input pins become outputs that the miter compares.
yosys expose -evert t:fake* t:tpe_*

# ============================================================================
# Lower
# ============================================================================

# x is read as 0 on both sides, so the two sides resolve it alike.
yosys memory_map
yosys setundef -zero -undriven
yosys opt_clean

# Both clocks become inputs sampled on one global step, so their edges may
# fall in any order. The clock gate cells keep their latches.
yosys clk2fflogic
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean

yosys rename tpe $env(NAME)
yosys stat
yosys write_rtlil $env(OUT)
