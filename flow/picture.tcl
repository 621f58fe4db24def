# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage DEF
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells not named by PICTURE_CELLS are removed from this session only, so
# that the picture shows where one group of logic was placed.
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set keep 0
        foreach pattern $::env(PICTURE_CELLS) {
            if {[string match $pattern [$inst getName]]} { set keep 1; break }
        }
        if {$keep} { incr kept } else { odb::dbInst_destroy $inst }
    }
    puts "picture: $kept cells kept"
}

set options {}
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
        lappend options -display_option [list Layers/$layer false]
    }
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$options $::env(PICTURE_PNG)
