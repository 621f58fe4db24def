# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of tpe at the SS corner
# ----------------------------------------------------------------------------

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top       $env(TOP)
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

proc flavour_libs {dir vt} {
    set tag [string map {VT ""} $vt]
    list \
        [glob $dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz] \
        [glob $dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] \
        [glob $dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz] \
        [glob $dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz] \
        [glob $dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

foreach vt $env(VT_LIST) {
    foreach lib [flavour_libs $lib_dir $vt] {
        read_liberty $lib
    }
}

# Macros last: their Liberty is in ns and pF, and the first file sets the units.
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Cell choice
# ============================================================================

# The smallest drive strengths crowd the M1/M2 pin access, as in the stock
# platform setup.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have an SDFH twin for the scan swap after the floorplan.
# DFFHQx4 and the falling-edge flops have none, and latches are not wanted.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF*}

# Flops and clock gates stay on the first flavour, which is LVT.
foreach vt [lrange $env(VT_LIST) 1 end] {
    set tag [string map {VT ""} $vt]
    set_dont_use [list DFF*_ASAP7_75t_$tag ASYNC*_ASAP7_75t_$tag]
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their RTL names and polarity, so that the equivalence check
# against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_results                      > $out_dir/results.rpt
report_cell_usage -flat             > $out_dir/cells.rpt
report_design_area                  > $out_dir/area.rpt
report_checks -path_count 20        > $out_dir/paths.rpt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
