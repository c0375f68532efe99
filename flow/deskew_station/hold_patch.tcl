source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
# Hold patch in one mode at one corner, after the repair sessions and the slew split: each endpoint still under
# the target gets a delay cell of its own beside its pin (insert_buffer -load_pins), as many as it needs.
#
# The f32 FF session's repair_timing -hold left u_octet3/scan_in[6] at -10.4 ps on top-R (sign-off), through
# scan_in[122], a delay cell and a buffer 95 um apart, and did not touch that path in top-S's second session. On
# top-V sign-off read hold misses from scan inputs at the slow and typical corners too (scan_in[5] into the first
# register of its chain, -17.0 ps in scan_shift SS), where the input delay's reference register is clocked 94 ps
# earlier than the chain's first register; so the patch runs in each mode and corner that sign-off times.
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
read_db $::env(TOP_INPUT)
set block [ord::get_db_block]
read_top_views [list $corner]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
# nets that an earlier step touched have no wires: they are estimated, every other net is read as extracted
estimate_parasitics -placement
read_spef $::env(TOP_SPEF)

set target 8.0
set delay_cell HB4xp67_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
remove_fillers
unset_dont_use [get_lib_cells HB*]

set patched 0
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target]
    if {[llength $ends] == 0} break
    set pins {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        puts [format "hold patch round %d: %s at %.1f ps" $round [get_full_name $pin] $slack]
        lappend pins $pin
    }
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins $pin -location [list $x $y] \
            -buffer_name holdpatch_[incr patched] -net_name holdpatch_${patched}_net
    }
    estimate_parasitics -placement
    read_spef $::env(TOP_SPEF)
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
kit_dont_use

global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "hold patch: %d delay cells, hold %.1f ps and setup %.1f ps in %s %s on estimates, %d nets to route" \
    $patched $hold $setup $mode $corner [dict size $touched]]
write_db $::env(TOP_OUTPUT)
