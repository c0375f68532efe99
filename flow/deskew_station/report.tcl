source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
set mode $::env(TOP_MODE)
set stage $::env(TOP_DB)
set corner $::env(TOP_CORNER)

read_db build/deskew_station/$stage.odb
read_top_views [list $corner]
if {$stage ne "4_place"} { set ::clock_tree_built 1 }
read_sdc constraints/deskew_station/$mode.sdc
if {$stage ne "4_place"} { set_propagated_clock [all_clocks] }
kit_parasitics
set_wire_rc -clock -layer M5
if {[string match 6_* $stage]} {
    # the extraction annotates the timing only once written and read back
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef build/deskew_station/reports/${stage}_${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# timing of one mode at one corner; ideal clocks before the tree
set report build/deskew_station/reports/${stage}_${mode}_$corner.txt
set file [open $report w]
puts $file [format "%s %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps, %d slew and %d capacitance violations" \
    $stage $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $file
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
puts [exec head -1 $report]
