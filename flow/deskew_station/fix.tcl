source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl

# Last repair on the routed top, after the full route and the spot stage, in one session with its own incremental
# route. The repair sessions before the route time each new net on its placement estimate, and the route then adds
# detours: top-J's worst net was routed to 129 fF of wire for 101 um of pin spread. This session reads the routed
# database's extraction (made in a session of its own, extract.tcl), repairs slew, capacitance and setup in f32 at
# the slow corner with the new nets on placement estimates, and routes what it touched. Only new and resized cells
# move. A clean database passes on as it was read, and so does the input if the router stops.
set mode f32
set corner SS
read_db $::env(TOP_INPUT)
read_top_views [list $corner]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $::env(TOP_SPEF)

proc fix_state {when} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "fix: %s, f32 SS setup %.1f ps, %d slew and %d capacitance violations" $when $setup $slew $cap]
    return [list $setup $slew $cap]
}
lassign [fix_state "routed"] setup slew cap
if {$setup >= 0 && $slew == 0 && $cap == 0} {
    puts "fix: nothing to repair"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# port nets keep their wires, as in the repair sessions (eco.tcl)
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef $::env(TOP_SPEF)
repair_design -slew_margin 20 -cap_margin 20
if {$setup < 10} { repair_timing -setup -setup_margin 10 }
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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route"
fix_state "repaired, on estimates for the touched nets"
global_route -end_incremental

set drc_report build/deskew_station/reports/5_fix_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]} {
    puts "fix: the router stopped ($message); the input passes on unchanged"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}
set markers 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $file
puts "fix: route ended at $markers markers"
if {$markers > 0} {
    # kept apart for a look at the markers, never passed on
    write_db build/deskew_station/5_fix_markers.odb
    puts "fix: the route left markers; the input passes on unchanged"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}
check_antennas
write_db $::env(TOP_OUTPUT)
