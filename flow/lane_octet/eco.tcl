source flow/common/kit.tcl
source flow/common/timed_gates.tcl
set mode $::env(OCTET_MODE)
set corner $::env(OCTET_CORNER)
read_db $::env(OCTET_ECO_INPUT)
read_kit_liberty [list $corner]
set ::clock_tree_built 1
read_sdc constraints/lane_octet/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
set_routing_layers -signal M2-M5 -clock M4-M5

# extracted wires, one corner a session as sign-off reads them
# Extraction rewrites every wire of its database and drops the router's
# patches, after which an incremental route fails on nets it never touched.
# It runs in a session of its own, and this one reads its parasitics.
read_spef $::env(OCTET_ECO_SPEF)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "routed $mode $corner: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $setup $hold $electrical]

# A repair aims at 10 ps of hold, since flat timing reads a partition's hold
# 4 to 6 ps worse than the partition alone.
set hold_margin 10
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    file copy -force $::env(OCTET_ECO_INPUT) $::env(OCTET_ECO_OUTPUT)
    exit
}

# repair in place, only where timing fails
# Every cell that exists now is locked, so that only new and resized cells
# move. Nets whose pins were touched lose their wires and are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Port nets are kept as they are, so that repairs go behind the port buffers
# and the pins' loads in the partition's views stay those of placement.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 1 }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
set drc_report build/lane_octet/reports/5_eco_${mode}_${corner}_drc.rpt

# incremental route, else every net again
# Should the incremental route still stop on a net it can't finish, every
# wire is destroyed and the block routed again on the kept guides.
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    puts "eco: incremental route stopped ($message), routing every net again"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $drc_report -verbose 1
}
write_db $::env(OCTET_ECO_OUTPUT)

# result in this mode and corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef build/lane_octet/reports/5_eco_${mode}_${corner}_after.spef
write_spef $spef
read_spef $spef
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: rerouted $mode $corner: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $electrical]
