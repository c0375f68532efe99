source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
source flow/deskew_station/octet_edges.tcl
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)

read_db $::env(TOP_INPUT)
set trimmed [trim_straps_at_octets]
set edge_nets [nets_under_trimmed_straps]
read_top_views [list $corner]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted wires, one corner a session as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef build/deskew_station/reports/5_eco_${mode}_${corner}_before.spef
write_spef $spef
read_spef $spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "routed $mode $corner: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $setup $hold $electrical]

# Extraction drops the router's patches, so a clean database is passed on as it was read. A repaired one keeps its
# new nets unrouted for the route after the last session.
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $trimmed == 0} {
    puts "eco: nothing to repair"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}

# repair in place
# Every cell that exists now is locked, so that only new and resized cells move, and nets whose pins were touched
# lose their wires and are routed again. Port nets are kept as they are, since a buffer on a port's own net left
# the router unable to reach the port pin.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# The scan enable, and a scan input that reaches its first flop without a buffer, can be repaired only on the port's
# own net, so those nets stay free.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direct [expr {[$bterm getName] eq "scan_en"}]
    if {[string match scan_in* [$bterm getName]]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set direct 1 }
        }
    }
    if {!$direct} { $net setDoNotTouch 1 }
}
remove_fillers

# The scan enable is held by case analysis in every mode, so repair_design would leave its loads on the port
# buffer. It is released for the repair.
global_route -start_incremental
set scan_enable [expr {$mode eq "scan_shift" ? 1 : 0}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis $scan_enable [get_ports scan_en]
if {$setup < 0} { repair_timing -setup -setup_margin 5 }
if {$hold < 0} {
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin 5
    kit_dont_use
}
# resized cells are legalized too, since a larger master overlapped its locked neighbours
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 0 }
}

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach net $edge_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route"
global_route -end_incremental
write_db $::env(TOP_OUTPUT)
