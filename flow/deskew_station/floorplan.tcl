source flow/common/kit.tcl
set octet_lef [expr {[info exists ::env(LANE_OCTET_LEF)] ? $::env(LANE_OCTET_LEF) : "build/lane_octet/lane_octet.lef"}]
set octet_lib [expr {[info exists ::env(LANE_OCTET_LIB)] ? $::env(LANE_OCTET_LIB) : "build/lane_octet/lane_octet_slow.lib"}]

read_kit_lef
read_lef $kit_dir/lef/fakeregfile_64x64.lef
read_lef $kit_dir/lef/fakeregfile_32x46.lef
read_lef $octet_lef
read_kit_liberty
read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $kit_dir/lib/NLDM/fakeregfile_32x46.lib
read_liberty $octet_lib
read_verilog build/deskew_station/1_synth.v
link_design deskew_station
read_sdc constraints/deskew_station/f32.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    if {![llength $found]} { error "no instance of $master_name" }
    lsort -command by_index $found
}

# order instances by the first index in their name (u_octet2, g_ram[5].u_ram ...)
proc by_index {a b} {
    regexp {(\d+)} [$a getName] -> first
    regexp {(\d+)} [$b getName] -> second
    expr {$first - $second}
}

proc snap {value grid} {
    expr {$grid * round($value / $grid)}
}

# measured sizes
set octets [instances_of lane_octet]
set deskew_rams [instances_of fakeregfile_64x64]
set context_rams [instances_of fakeregfile_32x46]
set octet_width [um [[[lindex $octets 0] getMaster] getWidth]]
set octet_height [um [[[lindex $octets 0] getMaster] getHeight]]
set ram_width [um [[[lindex $deskew_rams 0] getMaster] getWidth]]
set ram_height [um [[[lindex $deskew_rams 0] getMaster] getHeight]]
set context_width [um [[[lindex $context_rams 0] getMaster] getWidth]]
set context_height [um [[[lindex $context_rams 0] getMaster] getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[$master getName] ne "lane_octet"} { set macro_area [expr {$macro_area + $area}] }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline: the partitions in a row on the south side, the top region across the north
set margin [expr {4 * $row_height}]
set halo [expr {4 * $row_height}]
set channel 10.8
set side 2.16
set south_band [expr {16 * $row_height}]
set core_width [expr {0.432 * ceil((2 * $side + 3 * 0.432 * ceil(($octet_width + $channel) / 0.432) + $octet_width) / 0.432)}]

# standard-cell area of registers matching a pattern and of the logic ahead of them, up to the previous register
proc fan_in_area {patterns} {
    global block
    set pending {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend pending $inst }
        }
    }
    set seen {}
    set area 0.0
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [[$driver getInst] getMaster]
                if {![$source isSequential] && ![$source isBlock]} { lappend pending [$driver getInst] }
            }
        }
    }
    return $area
}

# Deskew ram row: pairs facing a pin channel. The context rams stand in the row's centre gap, facing each other
# across the engine and the clock root, and clear of the band above the row. At the north edge over rams 7
# and 8 they blocked M2 to M4 over most of the top region's height just where the lane words and the transpose
# cross the centre, and global routing overflowed in those two columns.
set pair_channel 14.0
set engine_channel 14.0
set pair_width [expr {$site_width * ceil((2 * $ram_width + $pair_channel) / $site_width)}]
set root_gap [expr {$site_width * ceil((4 * $halo + 2 * $context_width + $engine_channel) / $site_width)}]
set pairs [expr {[llength $deskew_rams] / 2}]
set row_length [expr {$pairs * $pair_width + $root_gap}]

# top region: its own cells at the starting utilization beside the macros and their keep-outs, or else the
# stack of partition gap, ram row, keep-outs and the datapath band over the row, whichever is taller. The
# slices, the unstriping network, the engine and the read schedule must lie over the ram row, between their
# rams and the ll_ pins; what the row's channels don't hold takes a band of the row's length. The band also
# carries the transpose and the lane words across the row on M2 and M4: sized at the placement density of 62%,
# global routing found it up to 220 tracks (6 um) short above the ram pairs. At 50% the band still overflowed by
# up to 4 tracks a layer in a 0.57 um cell, about 12 tracks summed over the height beside the centre gap, where the
# lane words and the transpose cross the row; at 45% the band gains about 5 um, some 35 tracks a layer.
set utilization 0.52
set band_density 0.45
set keepout_area 0.0
foreach inst [concat $deskew_rams $context_rams] {
    set master [$inst getMaster]
    set keepout_area [expr {$keepout_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
}
set area_height [expr {($cell_area / $utilization + $keepout_area) / $core_width}]
set datapath_area [fan_in_area {slice* u_unstripe.* u_deskew_engine.* u_read_schedule.*}]
set datapath_area [expr {$datapath_area - [llength $deskew_rams] * [um [[[lindex $deskew_rams 0] getMaster] getWidth]] \
    * [um [[[lindex $deskew_rams 0] getMaster] getHeight]]}]
set channel_area [expr {$pairs * $pair_channel * $ram_height + $engine_channel * $ram_height \
    + 2 * $context_width * ($ram_height - $context_height)}]
set band_height [expr {($datapath_area / $band_density - $channel_area) / $row_length}]
set stack_height [expr {2 * $halo + $ram_height + $band_height}]
set octet_top [expr {$margin + $south_band + $octet_height}]
set core_top [expr {2.16 * ceil(($octet_top + max($area_height, $stack_height)) / 2.16)}]
set top_height [expr {$core_top - $octet_top}]
set core_height [expr {$core_top - $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "floorplan: top cells %.1f um2, macros %.1f um2, keep-out footprint %.1f um2" $cell_area $macro_area $keepout_area]
puts [format "floorplan: datapath over the ram row %.1f um2, pair channels %.1f um2, band %.2f um over a row of %.2f um" \
    $datapath_area $channel_area $band_height $row_length]
puts [format "floorplan: top region %.2f um tall, %.2f um from area at %.0f%%, %.2f um from the macro stack" \
    $top_height $area_height [expr {100 * $utilization}] $stack_height]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# partitions in lane order along the south, on the grid of both M5 tracks and sites
set octet_y [expr {$margin + $south_band}]
set octet_pitch [expr {0.432 * ceil(($octet_width + $channel) / 0.432)}]
set x [snap [expr {$margin + $side}] 0.432]
foreach octet $octets {
    place_macro -macro_name [$octet getName] -location [list $x $octet_y] -orientation R0
    set x [expr {$x + $octet_pitch}]
}

# deskew rams in one row, index order west to east, centred on the die. Each pair faces its pins (one edge, M4)
# into a shared channel, and the pairs stand back to back.
set ram_y [expr {2.16 * ceil(($octet_top + $halo) / 2.16)}]
set row_west [snap [expr {$die_width / 2 - $root_gap / 2 - $pairs / 2 * $pair_width}] $site_width]
set pair 0
foreach {west east} $deskew_rams {
    set pair_x [expr {$row_west + $pair * $pair_width + ($pair < $pairs / 2 ? 0 : $root_gap)}]
    set east_x [expr {$site_width * floor(($pair_x + $pair_width - $ram_width) / $site_width)}]
    place_macro -macro_name [$west getName] -location [list $pair_x $ram_y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $ram_y] -orientation R0
    incr pair
}
set ram_row_west [um [[[lindex $deskew_rams 0] getBBox] xMin]]
set ram_row_east [um [[[lindex $deskew_rams end] getBBox] xMax]]
puts [format "floorplan: ram row %.2f to %.2f um, %.2f um long" $ram_row_west $ram_row_east [expr {$ram_row_east - $ram_row_west}]]

# context rams in the row's centre gap, level with the deskew rams
set context_y $ram_y
lassign $context_rams west east
set centre [expr {$die_width / 2}]
place_macro -macro_name [$west getName] \
    -location [list [snap [expr {$centre - $engine_channel / 2 - $context_width}] $site_width] $context_y] -orientation MY
place_macro -macro_name [$east getName] \
    -location [list [snap [expr {$centre + $engine_channel / 2}] $site_width] $context_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# the partition band holds no rows, so its channels stay plain; the south band keeps rows for the port buffers
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] > $octet_y - $halo && [um [$box yMin]] < $octet_top + $halo} {
        odb::dbRow_destroy $row
    }
}

# pins: each phy port directly south of the partition pin that it feeds
set pin_size {0.024 0.2}
foreach octet $octets {
    foreach iterm [$octet getITerms] {
        if {![string match pipe_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set box [$iterm getBBox]
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0.1] -pin_size $pin_size \
                -force_to_die_boundary
        }
    }
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# spread a list of pins evenly between two points of an edge, on the edge layer's tracks
proc place_pin_row {names edge from to} {
    global die_width die_height pin_size
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            north {
                set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
                place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.1}]] -pin_size $pin_size \
                    -force_to_die_boundary
            }
            south {
                set x [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
                place_pin -pin_name $name -layer M5 -location [list $x 0.1] -pin_size $pin_size -force_to_die_boundary
            }
            west {
                set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
                place_pin -pin_name $name -layer M4 -location [list 0.1 $y] -pin_size [lreverse $pin_size] \
                    -force_to_die_boundary
            }
        }
        set position [expr {$position + $step}]
    }
    if {$step < 0.096} { error "$count pins on the $edge edge at a pitch of $step um" }
}

# link-layer bus on the north edge, segment by segment in bit order, west to east
set names {}
for {set segment 0} {$segment < 8} {incr segment} {
    for {set bit [expr {128 * $segment}]} {$bit < 128 * $segment + 128} {incr bit} { lappend names "ll_data\[$bit\]" }
    for {set bit [expr {16 * $segment}]} {$bit < 16 * $segment + 16} {incr bit} { lappend names "ll_byte_en\[$bit\]" }
    for {set bit [expr {4 * $segment}]} {$bit < 4 * $segment + 4} {incr bit} { lappend names "ll_seg_port\[$bit\]" }
    lappend names "ll_seg_valid\[$segment\]"
}
lappend names ll_phase

# Segment s gathers most of its bytes from rams 2s and 2s+1, so the bus spans the ram row alone and each
# segment's pins stand over its own pair. Spread over the die, the outer segments' registers were pulled
# up to 100 um away from their rams and pins, and their wires crossed the centre.
place_pin_row $names north $ram_row_west $ram_row_east

# west edge, north to south: apb, core clock and control, scan
set names [concat apb_clk apb_presetn apb_psel apb_penable apb_pwrite [port_names apb_paddr*] [port_names apb_pwdata*] \
    [port_names apb_prdata*] apb_pready apb_pslverr]
set apb_bottom [expr {$octet_top + ($margin + $core_height - $octet_top) / 3}]
place_pin_row [lreverse $names] west $apb_bottom [expr {$margin + $core_height}]
set control_bottom [expr {$octet_top}]
place_pin_row {ctl_rate_f16 core_rst_n core_pll_clk} west $control_bottom $apb_bottom
# Each partition's chains enter beside it, since a chain's port is timed on the partition's own clock and the
# partition's scan pins stand at its north-west corner. Those of octet 0 share the west edge with the top's own
# chains, and the others use the south edge of the channel west of their partition.
set octet_chains 24
set top_chains [expr {[llength [get_ports scan_in*]] - [llength $octets] * $octet_chains}]
proc chain_ports {first count} {
    set names {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set names [concat {scan_clk scan_mode scan_en} [chain_ports 0 $top_chains] [chain_ports $top_chains $octet_chains]]
place_pin_row [lreverse $names] west [expr {$margin + $south_band}] $control_bottom
for {set octet 1} {$octet < [llength $octets]} {incr octet} {
    set east [um [[[lindex $octets $octet] getBBox] xMin]]
    set west [um [[[lindex $octets [expr {$octet - 1}]] getBBox] xMax]]
    place_pin_row [chain_ports [expr {$top_chains + $octet * $octet_chains}] $octet_chains] south \
        [expr {$west + 0.5}] [expr {$east - 0.5}]
}

set unplaced [lmap term [$block getBTerms] {
    if {[llength [$term getBPins]]} continue
    $term getName
}]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

# well taps at the kit's distance; rows stop a keep-out short of every macro
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# utilization of the top region, counting taps
set top_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $octet_top} {
        set top_area [expr {$top_area + [um [$box dx]] * [um [$box dy]]}]
    }
}
puts [format "floorplan: top region rows %.1f um2, top cells at %.1f%%" $top_area [expr {100 * $cell_area / $top_area}]]

write_db build/deskew_station/2_floorplan.odb
