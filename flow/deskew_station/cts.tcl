source flow/common/kit.tcl
source flow/deskew_station/views.tcl
source flow/common/scan.tcl

read_db build/deskew_station/4_place.odb
read_top_views {SS}
read_sdc constraints/deskew_station/f32.sdc
kit_parasitics
kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The fence south of the partitions served global placement. The pipe inputs need about 50 ps of hold delay at
# the partition pins, and with the fence kept the delay cells were pushed north of the partitions, so each input
# detoured 200 um and its slow slew cost 500 ps of setup.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# clock wires are routed on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5

# The builder puts macros on a tree of their own, which clocked a top's SRAMs 150 ps ahead of its flops, so the
# register files leave the net while the tree is built and are hung on the register tree after it. The
# partitions' core_clk pins leave too: they are reached ahead of the top's flops by their own insertion.
set held_rams {}
set held_octets {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 - fakeregfile_32x46 {
            foreach pin {wclk rclk} {
                set iterm [$inst findITerm $pin]
                lappend held_rams [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
        lane_octet {
            set iterm [$inst findITerm core_clk]
            lappend held_octets [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $held_rams] register-file clock pins and [llength $held_octets] partition clock pins held"

# The placer spread the root's glitch-free mux and scan mux apart, and placement repair then strung about
# 95 ps of buffers between them. The buffers go, and the root's gates join its clock gates in the engine
# channel at the row's centre, where the tree starts.
set root_cells {}
set pending {}
foreach name {core_clk u_clock_root.div_clk} {
    set driver [scan_driver [$block findNet $name]]
    lappend pending [$driver getInst]
}
while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[lsearch -exact $root_cells $inst] >= 0} continue
    lappend root_cells $inst
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [scan_driver [$iterm getNet]]
        if {$driver ne ""} { lappend pending [$driver getInst] }
    }
}
set wire_buffers {}
foreach inst $root_cells {
    if {[string match wire* [$inst getName]]} { lappend wire_buffers [$inst getName] }
}
if {[llength $wire_buffers]} { remove_buffers {*}$wire_buffers }
set gap_x 0
set gap_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set gap_x [expr {$gap_x + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 4}]
        set gap_y [expr {[[$inst getBBox] yMax]}]
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_clock_root.* $name] && [lsearch -exact $root_cells $inst] < 0} continue
    if {[string match wire* $name]} continue
    $inst setLocation $gap_x $gap_y
    incr moved
}
detailed_placement
puts "cts: [llength $wire_buffers] buffers removed from the root, $moved root cells at the row's centre"

# tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load

# leaf nets of the tree below a net: those whose loads include a register's clock pin
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match clkbuf* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            } elseif {[$master isSequential] && [$iterm isClocked]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
    }
}

# register files on the nearest leaf of the tree that their pins were on
set leaves_of {}
foreach item $held_rams {
    lassign $item iterm net
    if {![dict exists $leaves_of [$net getName]]} {
        dict set leaves_of [$net getName] [lmap leaf [tree_leaves $net] {list $leaf {*}[driver_location $leaf]}]
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    foreach leaf [dict get $leaves_of [$net getName]] {
        lassign $leaf candidate leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    $iterm connect $best
}

# Each partition pin gets its own buffer beside it, fed from the root net, so that it is reached about as
# early as the tree allows. Only the partition's model knows its insertion; a model written before the
# partition's tree is replaced by the plan's mean of 230 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach item $held_octets {
    lassign $item iterm net
    set octet [[$iterm getInst] getName]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set buffer [odb::dbInst_create $block $buffer_master ${octet}_clock_buffer]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y + 2 * 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block ${octet}_core_clk]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
}
global_connect
repair_clock_nets
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/deskew_station/f32.sdc
estimate_parasitics -placement

# balance of the partitions against the top's own registers
lassign [octet_insertion] model_min model_max
if {![octet_view_built]} {
    puts "cts: the partition's view spans $model_min to $model_max ps, so it was written before its tree; 230 ps taken"
    set insertion 230.0
} else {
    set insertion [expr {($model_min + $model_max) / 2}]
}
set mean [mean_clock_arrival core_pll SS]
puts [format "cts: top registers at %.1f ps mean arrival (SS), partition insertion %.1f ps" $mean $insertion]
foreach item $held_octets {
    set pin [[[lindex $item 0] getInst] getName]/core_clk
    set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin [string map {\\ {}} $pin]] vertices] 0] rise] core_pll]] 0]
    set arrival [expr {$arrival * 1e12}]
    puts [format "cts: %s pin at %.1f ps, its registers at %.1f ps, %+.1f ps from the top's mean" $pin $arrival \
        [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
}
report_clock_skew -setup

# setup at the slow corner alone
# With both corners loaded, the divided clock took the slow corner's latency up to the divider at the fast
# corner too, and hold repair chased 1,844 misses (-345 ps at the divider's gate) that one corner at a time
# doesn't show. Hold is repaired in sessions of its own, one mode each, at the fast corner.
skip_octet_boundary_in_repair
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db build/deskew_station/5_cts.odb
