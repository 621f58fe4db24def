# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(PREVIOUS_DB)
read_sdc $func_sdc
set_cell_rules

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
set m6_pitch 5.40
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the cut spacing of the ASAP7 rules,
# so these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grid
# ============================================================================

# Each SRAM has its supply pins as M4 bars across its width. M5 straps over
# the macro pick them up and meet the core M6 straps. The grid's halo is half
# the row keep-out, so the core straps still reach the last rail beside it.
set grid_halo [expr {$macro_halo / 2}]
set halo [list $grid_halo $grid_halo $grid_halo $grid_halo]

# A macro less than two M6 pitches tall meets a single M6 strap of each
# supply, and all its current passes the vias of that crossing. Such macros
# get M5 straps at a quarter of the pitch. With one grid for all, the 64x28
# SRAMs saw 18.9 mV of drop against 5 mV in the grid around them, and at
# half the pitch still 16.5 mV.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set short_macros {}
set tall_macros {}
foreach name $macro_masters {
    set height [expr {double([[[ord::get_db] findMaster $name] getHeight]) / $dbu}]
    if {$height < 2 * $m6_pitch} { lappend short_macros $name } else { lappend tall_macros $name }
}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $tall_macros -halo $halo
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

if {[llength $short_macros]} {
    define_pdn_grid -name short_macros -voltage_domains CORE -macro -cells $short_macros -halo $halo
    add_pdn_stripe -grid short_macros -layer M5 -width 0.120 -spacing 0.072 -pitch 0.675 -offset 0.600
    add_pdn_connect -grid short_macros -layers {M4 M5}
    add_pdn_connect -grid short_macros -layers {M5 M6}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
