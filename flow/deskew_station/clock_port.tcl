source flow/common/kit.tcl
source flow/common/timed_gates.tcl
source flow/deskew_station/views.tcl
source flow/deskew_station/clock_eco.tcl
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)

read_db $::env(TOP_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_top_views [list $corner]
set ::clock_tree_built 1
read_sdc constraints/deskew_station/$mode.sdc
set_propagated_clock [all_clocks]
kit_parasitics
kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Nets changed here are renamed while the parasitics are read, so that the extraction's stale record of them is
# not found and they keep their placement estimates; every other net is read as extracted.
set changed [dict create]
proc port_parasitics {} {
    global changed
    set names [dict create]
    dict for {name net} $changed {
        $net rename ${name}__estimated
        dict set names $name $net
    }
    # new cells legal before they are timed
    global_connect
    detailed_placement
    estimate_parasitics -placement
    read_spef $::env(TOP_SPEF)
    dict for {name net} $names { $net rename $name }
}
proc port_touch {net} {
    global changed
    dict set changed [$net getName] $net
}

set register {u_clock_root.ll_phase$_DFF_P_}
set flop [$block findInst $register]
if {$flop eq "NULL"} { error "clock port: no register $register" }
set clock_pin [$flop findITerm CLK]
set root [$block findNet clknet_0_core_pll_clk_regs]
if {$root eq "NULL"} { error "clock port: no net clknet_0_core_pll_clk_regs" }
set tree_driver [[$root getFirstOutput] getInst]

proc port_figures {} {
    global register clock_pin
    set arrivals [clock_eco_port_arrivals $register]
    lassign [clock_eco_port_figures $arrivals] f32 f16
    set slew [get_property [get_pins $register/CLK] slew_max]
    lassign [::clock_arrival::measure core_div2] name pins means
    set divided 0.0
    dict for {pin corners} $pins { set divided [expr {max($divided, [sta::time_sta_ui [lindex [dict values $corners] 0]])}] }
    return [dict create f32 $f32 f16 $f16 slew $slew own [dict get $arrivals own] root_mean [dict get $arrivals root_mean] \
        datapath [dict get $arrivals datapath] registers [dict get $arrivals registers] divided $divided]
}
proc port_print {label figures stages} {
    puts [format "clock port: %s f32 %.1f ps, f16 %.1f ps, ll_phase slew %.1f ps, ll_phase at %.1f ps, datapath mean\
        %.1f ps, root registers' mean %.1f ps (%d), %d delay stages, core_div2 insertion %.1f ps" $label \
        [dict get $figures f32] [dict get $figures f16] [dict get $figures slew] [dict get $figures own] \
        [dict get $figures datapath] [dict get $figures root_mean] [dict get $figures registers] $stages \
        [dict get $figures divided]]
}

# delay stages ahead of the root registers' tree
proc port_stages {} {
    global tree_driver
    set stages {}
    set driver [[[$tree_driver findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clkroot_delay* [[$driver getInst] getName]]} {
        lappend stages [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return $stages
}

estimate_parasitics -placement
read_spef $::env(TOP_SPEF)
set before [port_figures]
set stages_before [llength [port_stages]]
port_print before $before $stages_before

set removed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
remove_fillers

# old branch and stages out
# The branch came out of the route about 70 ps slower than its estimate, on two 90 um nets, so it is rebuilt from
# short nets, and each stage ahead of the tree is removed with its output net, its loads going to its input net.
set port_net [$clock_pin getNet]
set old_buffer [[$port_net getFirstOutput] getInst]
if {![string match clkport_* [$old_buffer getName]]} { error "clock port: $register has no clock buffer of its own" }
$clock_pin disconnect
# repeaters of an earlier rebuild go with it
while {1} {
    set old_input [[$old_buffer findITerm A] getNet]
    set upstream [[$old_input getFirstOutput] getInst]
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $port_net
    incr removed
    if {![string match clkport_* [$upstream getName]] || [llength [$old_input getITerms]] != 1} break
    set old_buffer $upstream
    set port_net $old_input
}
port_touch $old_input
foreach stage [port_stages] {
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $stage} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $stage
    dict unset changed [$output getName]
    odb::dbNet_destroy $output
    port_touch $input
    incr removed
}

# tap points, from the tree's input up the chain of single buffers before it, each with its driver
set taps {}
set net [[$tree_driver findITerm A] getNet]
while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend taps $net
    set net [[$inst findITerm A] getNet]
}
puts "clock port: [llength $taps] tap points ahead of [$tree_driver getName]"

# new branch
# Repeaters every spacing um or less along an L from the tap's driver to the register, the first beside the driver.
# The last one drives the register and carries the clkport_ name that clock_eco.tcl looks for.
set spacing 30.0
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeaters {}
proc port_branch {tap} {
    global block dbu flop clock_pin spacing repeater_master repeaters
    foreach inst $repeaters { odb::dbInst_destroy $inst }
    foreach name [lsort -dictionary [lmap net [$block getNets] {expr {[string match clkport_ll_phase_* [$net getName]] ? [$net getName] : [continue]}}]] {
        odb::dbNet_destroy [$block findNet $name]
    }
    if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
    set repeaters {}
    lassign [[[$tap getFirstOutput] getInst] getLocation] x0 y0
    lassign [$flop getLocation] x1 y1
    set x0 [expr {double($x0) / $dbu}]
    set y0 [expr {double($y0) / $dbu}]
    set x1 [expr {double($x1) / $dbu}]
    set y1 [expr {double($y1) / $dbu}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set previous $tap
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$index == 0 ? 1.0 : $length * $index / $count}]
        set horizontal [expr {abs($x1 - $x0)}]
        if {$along <= $horizontal} {
            set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $horizontal)}]
        }
        set last [expr {$index == $count - 1}]
        set name [expr {$last ? "clkport_ll_phase" : "clkport_ll_phase_rep_[expr {$index + 1}]"}]
        set inst [odb::dbInst_create $block $repeater_master $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $previous
        set previous [odb::dbNet_create $block clkport_ll_phase_[expr {$index + 1}]_net]
        $previous setSigType CLOCK
        [$inst findITerm Y] connect $previous
        lappend repeaters $inst
    }
    $clock_pin connect $previous
    return $length
}

# Each tap point ahead of the stages moves ll_phase alone, so the branch is first hung on the tree's input to find
# the root registers' mean without stages and the branch's own delay.
set tap_index 0
set length [port_branch [lindex $taps $tap_index]]
port_touch [lindex $taps $tap_index]
port_parasitics
set figures [port_figures]
port_print "unstaged, branch of [llength $repeaters] repeaters over [format %.1f $length] um from [[lindex $taps 0] getName]," \
    $figures 0

# fewest stages that leave both figures within target
# A stage moves the root registers' mean, and with it the divided clock's insertion, by about 16 ps at TT.
set target 20.0
set margin 6.0
set stage_delay 16.0
set gap [expr {[dict get $figures datapath] - [dict get $figures root_mean]}]
set stages [expr {max(0, int(ceil(($gap - 2 * $target + $margin) / $stage_delay)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [$tree_driver getLocation] x y
    set name "clkroot_delay_$stage"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$tree_driver findITerm A] getNet] getName] \
        -load_pins [get_pins "[$tree_driver getName]/A"] \
        -location [list [expr {double($x) / $dbu - 1.5 * $stage}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
}
foreach stage [port_stages] {
    port_touch [[$stage findITerm Y] getNet]
}

proc port_arrival {net} {
    set pin [sta::find_pin "[[[$net getFirstOutput] getInst] getName]/[[[$net getFirstOutput] getMTerm] getName]"]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_pll]
    return [sta::time_sta_ui [lindex [dict values $times] 0]]
}

# tap point for ll_phase early in the window that both means allow
# The route lengthens the branch's nets and so delays ll_phase alone: on top-V the branch read 71 ps later at sign-off
# than on its estimate. ll_phase is therefore aimed 15 ps inside the early edge of the window, which leaves the rest
# of the window for the route.
proc port_error {figures} {
    set datapath [dict get $figures datapath]
    set root [dict get $figures root_mean]
    return [expr {[dict get $figures own] - (max($datapath, $root) - 50.0 + 15.0)}]
}
# A tap one buffer earlier moves ll_phase by that buffer's delay, and a smaller last repeater trims what is left.
for {set round 0} {$round < 6} {incr round} {
    port_parasitics
    set figures [port_figures]
    set error [port_error $figures]
    puts [format "clock port: tap %s, ll_phase %.1f ps off its aim" \
        [[lindex $taps $tap_index] getName] $error]
    if {abs($error) <= 4.0} break
    set arrival [port_arrival [lindex $taps $tap_index]]
    set best $tap_index
    set best_error $error
    for {set index 0} {$index < [llength $taps]} {incr index} {
        set guess [expr {$error + [port_arrival [lindex $taps $index]] - $arrival}]
        if {abs($guess) < abs($best_error)} {
            set best $index
            set best_error $guess
        }
    }
    if {$best == $tap_index} break
    port_touch [lindex $taps $tap_index]
    set tap_index $best
    port_branch [lindex $taps $tap_index]
    port_touch [lindex $taps $tap_index]
}
set ladder {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3}
set trimmer [lindex $repeaters end]
foreach size $ladder {
    set figures [port_figures]
    set error [port_error $figures]
    if {$error > -3.0 || [dict get $figures slew] > 30.0} break
    replace_cell [$trimmer getName] [lindex [get_lib_cells */${size}_ASAP7_75t_L] 0]
}

# a resized repeater is legalized too
port_parasitics
set after [port_figures]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set stages_after [llength [port_stages]]
port_print after $after $stages_after

# nets handed to the route
foreach inst [concat $repeaters [port_stages]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "clock port: f32 %.1f to %.1f ps, f16 %.1f to %.1f ps, ll_phase slew %.1f to %.1f ps, %d to %d delay stages" \
    [dict get $before f32] [dict get $after f32] [dict get $before f16] [dict get $after f16] \
    [dict get $before slew] [dict get $after slew] $stages_before $stages_after]
puts "clock port: [expr {[llength $repeaters] + $stages_after}] cells added, $removed removed, [dict size $changed] nets to route:\
    [lsort [dict keys $changed]]"
write_db $::env(TOP_OUTPUT)
