# The partitions' pins stand on every M5 track of their north edge, and a top M5 strap that starts on that edge
# lands on two or three of them. The router then reaches those pins only through the partition's M6 supply
# rails and leaves shorts there, so the straps start above the band between the edge and the first top row.
proc trim_straps_at_octets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(1.2 * $dbu)}]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lane_octet"} continue
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
    }

    global trimmed_straps
    set trimmed_straps {}
    set trimmed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                foreach edge $edges {
                    lassign $edge x0 x1 y
                    if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1} continue
                    if {[$shape yMin] < $y || [$shape yMin] >= $y + $band} continue
                    if {[$shape isVia]} {
                        set via [$shape getBlockVia]
                        if {$via eq "NULL"} { set via [$shape getTechVia] }
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                        if {"M5" in $layers && [$shape yMax] <= $y + $band} {
                            odb::dbSBox_destroy $shape
                            incr trimmed
                        }
                    } elseif {[[$shape getTechLayer] getName] eq "M5" && [$shape yMax] > $y + $band} {
                        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {$y + $band}] \
                            [$shape xMax] [$shape yMax] [$shape getWireShapeType]
                        lappend trimmed_straps [list [$shape xMin] [$shape xMax]]
                        odb::dbSBox_destroy $shape
                        incr trimmed
                    }
                    break
                }
            }
        }
    }
    puts "octet edges: $trimmed supply shapes trimmed above the partitions"
    return $trimmed
}

# nets on the partition pins that a trimmed strap stood over
proc nets_under_trimmed_straps {} {
    global trimmed_straps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.1 * $dbu)}]
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lane_octet"} continue
        set top [[$inst getBBox] yMax]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set box [$iterm getBBox]
            if {[$box yMax] < $top} continue
            foreach strap $trimmed_straps {
                lassign $strap x0 x1
                if {[$box xMax] + $reach > $x0 && [$box xMin] - $reach < $x1} {
                    lappend nets $net
                    break
                }
            }
        }
    }
    return [lsort -unique $nets]
}
