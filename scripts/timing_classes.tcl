# ----------------------------------------------------------------------------
# timing_classes.tcl
# Worst setup path of every failing endpoint
# ----------------------------------------------------------------------------

# The sign-off run's own views: its layout database, its copies of the
# Liberty files where it made them, and its extracted SPEF of the corner.
set run_dir $::env(CLASSES_RUN)
foreach lib $::env(CLASSES_LIBS) {
    if {[file exists $run_dir/liberty$lib]} { set lib $run_dir/liberty$lib }
    read_liberty $lib
}
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$::env(CLASSES_CORNER).spef

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

report_worst_slack -max -digits 4
report_tns -digits 4

# One path a failing endpoint, with every pin of the data path and both
# clock paths, for the classes of scripts/timing_classes.py.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(CLASSES_SLACK) -format json -fields {capacitance slew fanout} > $::env(CLASSES_JSON)
