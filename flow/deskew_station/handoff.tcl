# One view a session: a timing model with several corners loaded would take the slow delays into every view.
source flow/common/kit.tcl
source flow/deskew_station/views.tcl
set view $::env(TOP_HANDOFF)
set stage [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "6_final"}]
set out build/deskew_station/handoff
file mkdir $out

read_db build/deskew_station/$stage.odb

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/deskew_station.lef
    exit
}

if {$view eq "netlist"} {
    write_verilog $out/deskew_station.v
    exit
}

# the kit has one extraction corner
if {$view eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/deskew_station.spef
    exit
}

# timing views with the built tree and extracted wires
set corner $::env(TOP_CORNER)
read_top_views [list $corner]
set ::clock_tree_built 1
set mode [expr {$view eq "model" ? "f32" : $::env(TOP_MODE)}]
if {$view eq "model"} { set ::top_timing_view 1 }
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]

# the constraints as the timer resolved them, free of the procedures that computed the port delays
if {$view eq "constraints"} {
    write_sdc -no_timestamp $out/deskew_station_$mode.sdc
    exit
}

kit_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name deskew_station_$name -cell_name deskew_station $out/deskew_station_$name.lib
