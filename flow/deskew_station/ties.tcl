# Tie cells by group of loads.
#
# Synthesis leaves one tie cell for each constant, and the top's tie-high cell reached 1,037 pins: the write masks of
# the sixteen deskew RAMs (64 pins each) and the reset synchronizers' set and data pins, with a 48.8 ns slew on the
# routed top. One tie cell a pin (repair_tie_fanout) put 1,049 cells into the RAM row's pin channels, where the
# router then stopped at 2,606 markers. Here each tie net is split by group instead: the pins of one macro in runs of
# at most max_loads, and the pins of standard cells by square of grid um, each group with a tie cell of its own
# beside its pins (outside the macro for a macro's pins).

proc tie_groups {net tie_iterm max_loads grid} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $tie_iterm} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set key "macro [$inst getName]"
        } else {
            set step [expr {int($grid * $dbu)}]
            set key "cells [expr {$x / $step}] [expr {$y / $step}]"
        }
        dict lappend keyed $key [list $x $y $iterm]
    }
    set groups {}
    dict for {key loads} $keyed {
        set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
        for {set i 0} {$i < [llength $loads]} {incr i $max_loads} {
            lappend groups [list $key [lrange $loads $i [expr {$i + $max_loads - 1}]]]
        }
    }
    return $groups
}

# tie nets that need splitting: more than one group, or a tie cell farther than grid um from its only group
proc tie_nets_to_split {max_loads grid} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set groups [tie_groups $net $iterm $max_loads $grid]
            if {[llength $groups] == 0} continue
            if {[llength $groups] > 1} {
                lappend found [list $inst $iterm $net $groups]
                continue
            }
            set loads [lindex $groups 0 1]
            set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
            lassign [$inst getLocation] tx ty
            if {abs($tx - $cx) + abs($ty - $cy) > 2 * $grid * $dbu} { lappend found [list $inst $iterm $net $groups] }
        }
    }
    return $found
}

proc split_tie_nets {max_loads grid} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set made 0
    set nets 0
    foreach item [tie_nets_to_split $max_loads $grid] {
        lassign $item tie tie_iterm net groups
        set master [$tie getMaster]
        set pin [[$tie_iterm getMTerm] getName]
        set width [$master getWidth]
        set height [$master getHeight]
        foreach group $groups {
            lassign $group key loads
            set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
            if {[lindex $key 0] eq "macro"} {
                # beside the macro edge nearest to the group's pins, a micron out
                set box [[[lindex $loads 0 2] getInst] getBBox]
                set gap [expr {$dbu}]
                set sides [list \
                    [list [expr {$cx - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $cy] \
                    [list [expr {[$box xMax] - $cx}] [expr {[$box xMax] + $gap}] $cy] \
                    [list [expr {$cy - [$box yMin]}] $cx [expr {[$box yMin] - $gap - $height}]] \
                    [list [expr {[$box yMax] - $cy}] $cx [expr {[$box yMax] + $gap}]]]
                lassign [lindex [lsort -integer -index 0 $sides] 0] distance cx cy
            }
            set n 0
            while {[$block findInst "tie_split_$n"] ne "NULL" || [$block findNet "tie_split_${n}_net"] ne "NULL"} { incr n }
            set new_tie [odb::dbInst_create $block $master "tie_split_$n"]
            # a net named like an instance breaks the Verilog netlist
            set new_net [odb::dbNet_create $block "tie_split_${n}_net"]
            $new_tie setLocation [expr {int($cx)}] [expr {int($cy)}]
            $new_tie setPlacementStatus PLACED
            [$new_tie findITerm $pin] connect $new_net
            foreach load $loads {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $new_net
            }
            incr made
        }
        $tie_iterm disconnect
        odb::dbInst_destroy $tie
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        incr nets
    }
    puts "ties: $nets tie nets split into $made tie cells of at most $max_loads loads"
    return $nets
}
