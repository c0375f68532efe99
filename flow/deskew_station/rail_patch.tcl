# The core grid's M5 straps start 1.2 um above the partitions (octet_edges.tcl) and, under the RAMs of the first top
# rows, stop at the RAM halo as well, so the rails in between reach the grid only through some 20 um of M2 at each
# end. M5 straps that start within reach above such a rail are taken down onto it, with the grid's own via stack on
# every rail of their supply on the way. Signal nets whose wires come too close lose them and are routed again by
# the route after the fix steps. Where no rail is open the input passes on unchanged.
read_db $::env(TOP_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pass_on {reason} {
    puts "rail patch: $reason"
    puts "rail patch: 0 shapes added, 0 vias added, 0 nets to route"
    file copy -force $::env(TOP_INPUT) $::env(TOP_OUTPUT)
    exit
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box gap} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
}

# band above the partitions
set edge ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane_octet"} continue
    set top [[$inst getBBox] yMax]
    if {$edge eq "" || $top > $edge} { set edge $top }
}
if {$edge eq ""} { pass_on "no partition in the block" }
set floor [expr {$edge + round(1.2 * $dbu)}]
set ceiling [expr {$floor + round(3.0 * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
set longest_gap [expr {round(3 * 2.16 * $dbu)}]
set opposite {VDD VSS VSS VDD}

# clearances from the kit's rules: end of line on M2 and M3, the wide-metal spacing table on M4 and M5
set clearance [dict create]
foreach {layer um} {M2 0.025 M3 0.025 M4 0.072 M5 0.072 V2 0.018 V3 0.034 V4 0.034} {
    dict set clearance $layer [expr {round($um * $dbu)}]
}

# supply shapes in and around the band
foreach name {VDD VSS} {
    set rails($name) {}
    set straps($name) {}
    set upper_vias($name) {}
    set rail_vias($name) {}
    set stack($name) [dict create]
    set others($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMax] < $floor - $dbu || [$sbox yMin] > $ceiling + $reach + $dbu} continue
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M5"} { lappend upper_vias($name) $box }
                if {$bottom eq "M2"} { lappend rail_vias($name) [centre $sbox] }
                if {$bottom in {M2 M3 M4}} { dict lappend stack($name) [centre $sbox] [list via $via $sbox] }
                set layers {}
                foreach via_box [$via getBoxes] { lappend layers [[$via_box getTechLayer] getName] }
            } else {
                set layer [[$sbox getTechLayer] getName]
                set layers [list $layer]
                if {$layer eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails($name) $box
                } elseif {$layer eq "M5"} {
                    lappend straps($name) [list {*}$box $sbox]
                } elseif {$layer in {M3 M4}} {
                    dict lappend stack($name) [centre $sbox] [list box [$sbox getTechLayer] $sbox]
                }
            }
            foreach layer [lsort -unique $layers] { lappend others($name) [list $layer {*}$box] }
        }
    }
}

# a rail is fed where a via stack meets an M5 strap that runs on above the band or drops a via onto M6
foreach name {VDD VSS} {
    set tied_straps {}
    foreach strap $straps($name) {
        set tied [expr {[lindex $strap 3] > $ceiling}]
        foreach via $upper_vias($name) {
            if {$tied} break
            set tied [overlaps $via [lrange $strap 0 3]]
        }
        if {$tied} { lappend tied_straps $strap }
    }
    set fed($name) {}
    set template($name) ""
    foreach point $rail_vias($name) {
        lassign $point x y
        foreach strap $tied_straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
                lappend fed($name) $point
                if {$template($name) eq "" && [llength [dict get $stack($name) $point]] >= 3} {
                    set template($name) $point
                }
                break
            }
        }
    }
}

# open stretches: more than three strap pitches of rail between fed points
set stretches {}
foreach name {VDD VSS} {
    foreach rail $rails($name) {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $floor || $y > $ceiling} continue
        set points [list $x0 $x1]
        foreach point $fed($name) {
            lassign $point px py
            if {$py > $y0 && $py < $y1 && $px >= $x0 && $px <= $x1} { lappend points $px }
        }
        set points [lsort -integer -unique $points]
        foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
            if {$right - $left > $longest_gap} { lappend stretches [list $name $y $left $right $rail] }
        }
    }
}
if {[llength $stretches] == 0} { pass_on "every rail above the partitions reaches the grid" }
foreach name {VDD VSS} {
    if {$template($name) eq ""} {
        puts "rail patch: no via stack of the grid found on a $name rail"
        exit 1
    }
}

# the grid's via stack relative to its centre
foreach name {VDD VSS} {
    lassign $template($name) px py
    set reference($name) {}
    set landing($name) 0
    foreach item [dict get $stack($name) $template($name)] {
        lassign $item kind object sbox
        set type [$sbox getWireShapeType]
        if {$kind eq "box"} {
            set box [list [$object getName] [expr {[$sbox xMin] - $px}] [expr {[$sbox yMin] - $py}] \
                [expr {[$sbox xMax] - $px}] [expr {[$sbox yMax] - $py}]]
            lappend reference($name) [list box $object $type [list $box]]
            continue
        }
        set bbox [$object getBBox]
        set dx [expr {[$sbox xMin] - [$bbox xMin] - $px}]
        set dy [expr {[$sbox yMin] - [$bbox yMin] - $py}]
        if {[[$object getTopLayer] getName] eq "M5"} {
            set landing($name) [expr {([$sbox yMax] - [$sbox yMin]) / 2}]
        }
        set boxes {}
        foreach box [$object getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        lappend reference($name) [list via $object $type $boxes $dx $dy]
    }
}

# shapes that take a strap down to the level low, with a stack on every rail of its supply on the way
proc patch_shapes {name strap low} {
    global rails rail_vias reference
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set shapes [list [list M5 $x0 $low $x1 $y0]]
    set sites {}
    foreach rail $rails($name) {
        lassign $rail rx0 ry0 rx1 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        if {$y < $low || $y >= $y0 || $rx0 > $x0 || $rx1 < $x1 || [list $x $y] in $rail_vias($name)} continue
        lappend sites $y
        foreach item $reference($name) {
            foreach box [lindex $item 3] {
                lassign $box layer bx0 by0 bx1 by1
                lappend shapes [list $layer [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
            }
        }
    }
    return [list $shapes $sites]
}

proc clear_of {name shapes} {
    global others opposite clearance
    foreach shape $shapes {
        set halo [grow [lrange $shape 1 end] [dict get $clearance [lindex $shape 0]]]
        foreach other $others([dict get $opposite $name]) {
            if {[lindex $other 0] eq [lindex $shape 0] && [overlaps $halo [lrange $other 1 end]]} { return 0 }
        }
    }
    return 1
}

# signal nets with a wire within the clearance of the tagged shapes, as a dict of net and tags
proc nets_near {tagged} {
    global clearance dbu
    set bin [expr {2 * $dbu}]
    set bins [dict create]
    set low ""
    set high ""
    foreach {tag shape} $tagged {
        set halo [grow [lrange $shape 1 end] [dict get $clearance [lindex $shape 0]]]
        lassign $halo x0 y0 x1 y1
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
            dict lappend bins [lindex $shape 0],$column [list $halo $tag]
        }
        if {$low eq "" || $y0 < $low} { set low $y0 }
        if {$high eq "" || $y1 > $high} { set high $y1 }
    }
    set found [dict create]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set tags {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape yMax] < $low || [$shape yMin] > $high} continue
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set bbox [$via getBBox]
                    set dx [expr {[$shape xMin] - [$bbox xMin]}]
                    set dy [expr {[$shape yMin] - [$bbox yMin]}]
                    set boxes {}
                    foreach box [$via getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
                            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                } else {
                    set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax]]]
                }
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                        if {![dict exists $bins $layer,$column]} continue
                        foreach entry [dict get $bins $layer,$column] {
                            if {[overlaps [lindex $entry 0] [lrange $box 1 end]]} { lappend tags [lindex $entry 1] }
                        }
                    }
                }
            }
        }
        if {[llength $tags]} { dict set found $net [lsort -unique $tags] }
    }
    return $found
}

# straps within reach above each open stretch, each with the nets it would displace
set candidates [dict create]
set tagged {}
foreach stretch $stretches {
    lassign $stretch name y left right rail
    lassign $rail x0 y0 x1 y1
    foreach strap $straps($name) {
        lassign $strap sx0 sy0 sx1 sy1 sbox
        set x [expr {($sx0 + $sx1) / 2}]
        if {$x <= $left || $x >= $right || $sx0 < $x0 || $sx1 > $x1} continue
        if {$sy1 <= $ceiling || $sy0 <= $y || $sy0 - $y > $reach} continue
        set shapes [lindex [patch_shapes $name $strap [expr {$y - $landing($name)}]] 0]
        if {![clear_of $name $shapes]} continue
        set id [dict size $candidates]
        dict set candidates $id [list $stretch $x $strap]
        foreach shape $shapes { lappend tagged $id $shape }
    }
}
set cost [dict create]
dict for {net ids} [nets_near $tagged] {
    foreach id $ids { dict lappend cost $id $net }
}

# per stretch, the cheapest straps that leave no more than three pitches of rail unfed; a displaced net weighs
# a thousand straps, so the fewest nets are rerouted and then the fewest straps are added
set plans [dict create]
foreach stretch $stretches {
    lassign $stretch name y left right
    set points [list [list $left 0 ""]]
    dict for {id candidate} $candidates {
        lassign $candidate owner x strap
        if {$owner ne $stretch} continue
        set nets [expr {[dict exists $cost $id] ? [llength [dict get $cost $id]] : 0}]
        lappend points [list $x [expr {1 + 1000 * $nets}] $strap]
    }
    set points [lsort -integer -index 0 $points]
    lappend points [list $right 0 ""]
    set spacing $longest_gap
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set spacing [expr {max($spacing, [lindex $b 0] - [lindex $a 0])}]
    }
    set best [list 0]
    set from [list -1]
    for {set j 1} {$j < [llength $points]} {incr j} {
        lassign [lindex $points $j] xj cj
        set choice -1
        for {set i [expr {$j - 1}]} {$i >= 0 && $xj - [lindex $points $i 0] <= $spacing} {incr i -1} {
            if {$choice < 0 || [lindex $best $i] < [lindex $best $choice]} { set choice $i }
        }
        lappend best [expr {[lindex $best $choice] + $cj}]
        lappend from $choice
    }
    set taken 0
    for {set j [lindex $from end]} {$j > 0} {set j [lindex $from $j]} {
        dict lappend plans [lindex $points $j 2] [list $name $y]
        incr taken
    }
    puts [format "rail patch: %s rail at y %.3f um open from x %.2f to %.2f um, %d of %d straps above taken down" \
        $name [expr {double($y) / $dbu}] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
        $taken [expr {[llength $points] - 2}]]
}
if {[dict size $plans] == 0} { pass_on "no strap stands above the [llength $stretches] open stretches" }

# each strap is replaced by one that reaches its lowest rail
set added_shapes 0
set added_vias 0
set new_shapes {}
dict for {strap targets} $plans {
    lassign $strap x0 y0 x1 y1 sbox
    set name [lindex $targets 0 0]
    set low [expr {[tcl::mathfunc::min {*}[lmap target $targets {lindex $target 1}]] - $landing($name)}]
    lassign [patch_shapes $name $strap $low] shapes sites
    set swire [$sbox getSWire]
    odb::dbSBox_create $swire [$sbox getTechLayer] $x0 $low $x1 $y1 [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    incr added_shapes
    set x [expr {($x0 + $x1) / 2}]
    foreach y $sites {
        foreach item $reference($name) {
            lassign $item kind object type boxes dx dy
            if {$kind eq "via"} {
                odb::dbSBox_create $swire $object [expr {$x + $dx}] [expr {$y + $dy}] $type
                incr added_vias
            } else {
                lassign [lindex $boxes 0] layer bx0 by0 bx1 by1
                odb::dbSBox_create $swire $object [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] \
                    [expr {$y + $by1}] $type
                incr added_shapes
            }
        }
    }
    foreach shape $shapes { lappend new_shapes - $shape }
}

# nets handed to the route
set handed [dict keys [nets_near $new_shapes]]
foreach net $handed {
    puts "rail patch: route again [$net getName]"
    odb::dbWire_destroy [$net getWire]
}
puts "rail patch: $added_shapes shapes added, $added_vias vias added, [llength $handed] nets to route\
    ([dict size $plans] straps taken down)"
write_db $::env(TOP_OUTPUT)
