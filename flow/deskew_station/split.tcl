source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
# Slew repair on the routed wires, after the repair sessions (eco.tcl), in f32 at the slow corner.
#
# The sessions' repair_design times a net that it visits on its placement estimate, so a net whose routed wire
# is far more resistive than its Steiner tree is never repaired: on top-R the scan-enable net from wire17983 (a
# BUFx16f) to three synchronizer flops 140 um away had 51 fF of wire and 0.76 ns of slew at sign-off against 0.32,
# and three sessions in a row left it, with 63 slew misses in all on the extraction. This script reads the
# extracted wires alone and finds every pin over the limit less a margin. The loads of each such net are grouped,
# the farthest first, with every load within SPLIT_RADIUS um of it, and each group that lies far from the driver
# gets a chain of buffers from the driver to its centre, one for each SPLIT_STEP um. A single chain to the centre of
# all loads left nets whose loads lie far apart: top-V's scan_mode net reached the clock root's gates and two
# partitions 150 um apart (1.06 ns), and the delay cells that the hold repair had put beside the partitions' pins
# drove loads 40 um away over routes of up to 49 fF (limit 23 fF).
read_db $::env(TOP_INPUT)
set block [ord::get_db_block]
read_top_views [list SS]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/f32.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
read_spef $::env(TOP_SPEF)
# the held ports' nets are timed too, as sign-off's electrical check does in every mode
foreach port {scan_en scan_mode ctl_rate_f16} { unset_case_analysis [get_ports $port] }

set limit 320.0
set target [expr {0.8 * $limit}]
set step_um 40.0
set radius_um 25.0
set dbu [$block getDbUnitsPerMicron]

# every pin over the target, by net (slew_max reads in the SDC's unit, ps)
set over [dict create]
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $target} { dict lappend over [get_full_name $net] [list [get_full_name $pin] $slew] }
    }
}
puts "split: [dict size $over] nets with a pin over [format %.0f $target] ps"

proc pin_xy {iterm dbu} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
remove_fillers

set added 0
set split_nets {}
set skipped {}
dict for {name items} $over {
    set net [get_nets $name]
    set dbnet [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set load_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength [$dbnet getBTerms]] > 0 || [llength $load_pins] == 0} {
        lappend skipped "$name (port or no single driver)"
        continue
    }
    set driver [sta::sta_to_db_pin $driver]
    lassign [pin_xy $driver $dbu] dx dy
    set places [dict create]
    foreach pin $load_pins { dict set places $pin [pin_xy [sta::sta_to_db_pin $pin] $dbu] }

    # load groups, the farthest load from the driver first
    set groups {}
    set left [lsort -real -decreasing -index 1 [lmap pin $load_pins {
        lassign [dict get $places $pin] x y
        list $pin [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    while {[llength $left]} {
        lassign [dict get $places [lindex $left 0 0]] fx fy
        set group {}
        set rest {}
        foreach item $left {
            lassign [dict get $places [lindex $item 0]] x y
            if {abs($x - $fx) + abs($y - $fy) <= $radius_um} { lappend group [lindex $item 0] } else { lappend rest $item }
        }
        lappend groups $group
        set left $rest
    }

    set chains 0
    set buffers 0
    set far 0.0
    foreach group $groups {
        set cx 0.0
        set cy 0.0
        foreach pin $group {
            lassign [dict get $places $pin] x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        set far [expr {max($far, $distance)}]
        set count [expr {int(round($distance / $step_um))}]
        if {$count < 1} continue
        # the buffer nearest the loads first, taking the group; each next one, nearer the driver, takes the previous
        set next_loads $group
        for {set k $count} {$k >= 1} {incr k -1} {
            set f [expr {double($k) / ($count + 1)}]
            set x [expr {$dx + $f * ($cx - $dx)}]
            set y [expr {$dy + $f * ($cy - $dy)}]
            set buffer "split_[incr added]"
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $next_loads \
                -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
            # insert_buffer appends a number to the names: the new buffer is found through its load's net
            set buffer_out [get_pins -of_objects [get_nets -of_objects [lindex $next_loads 0]] -filter "direction == output"]
            set next_loads [get_pins -of_objects [get_cells -of_objects $buffer_out] -filter "direction == input"]
            incr buffers
        }
        incr chains
    }
    if {$chains == 0} {
        lappend skipped [format "%s (every load group within %.1f um of the driver)" $name $far]
        continue
    }
    lappend split_nets $name
    puts [format "split: %s, %d load groups, the farthest %.1f um from the driver, %d chains, %d buffers, worst %.0f ps" \
        $name [llength $groups] $far $chains $buffers [tcl::mathfunc::max {*}[lmap item $items { lindex $item 1 }]]]
}
foreach item $skipped { puts "split: left $item" }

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
puts "split: [llength $split_nets] nets split, $added buffers added, [llength $skipped] nets left, [dict size $touched] nets to route"
write_db $::env(TOP_OUTPUT)
