# Clock-pin slew repair on the routed top, in a session at the typical corner, where sign-off holds clock pins to
# 60 ps (its clock-pin slew limit for this kit). top-H read 176 clock pins over it on 18 leaf nets: one
# leaf of the register tree that the tree step had given both context RAMs' clock pins (163 ps), and 17 leaves of
# the datapath branch whose buffers drive 5 to 15 flops (67 to 84 ps).

# every clock pin of a register or a RAM
proc clock_eco_sinks {} {
    set pins [all_registers -clock_pins]
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "is_clock"] {
        lappend pins $pin
    }
    return $pins
}

# the clock nets with a pin over the limit, each with its pins and their slews
proc clock_eco_over {limit} {
    set nets {}
    foreach pin [clock_eco_sinks] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
        }
    }
    return $nets
}

proc clock_eco_report {label limit} {
    set nets [clock_eco_over $limit]
    set pins 0
    set worst 0.0
    dict for {net items} $nets {
        foreach item $items {
            incr pins
            set worst [expr {max($worst, [lindex $item 1])}]
        }
    }
    puts [format "clock eco %s: %d clock pins over %.0f ps on %d nets, worst %.1f ps" $label $pins $limit \
        [dict size $nets] $worst]
    return $pins
}

# A RAM whose clock pins share a leaf with registers gets a buffer of its own beside its pins, so that the leaf
# keeps its short wires; then each leaf still over has its driver sized up a step at a time.
proc clock_eco_repair {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    dict for {net items} [clock_eco_over $limit] {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set rams {}
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            if {[string match fakeregfile* [get_property $cell ref_name]]} {
                dict lappend rams [get_full_name $cell] [get_full_name $pin]
            }
        }
        if {[dict size $rams] == 0} continue
        if {[dict size $rams] == 1 && [llength [lindex [dict values $rams] 0]] == [llength $loads]} continue
        dict for {ram pins} $rams {
            set box [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getBBox]
            set x [expr {double([$box xMin]) / $dbu - 3.0}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            set name "clkram_[incr split]"
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins [get_pins $pins] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            puts "clock eco: $ram clock pins on $name of their own"
        }
    }

    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set resized 0
    for {set round 0} {$round < [llength $ladder]} {incr round} {
        set over [clock_eco_over $limit]
        if {[dict size $over] == 0} break
        set stepped 0
        dict for {net items} $over {
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] -> size flavor]} continue
            set step [lsearch -exact $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} continue
            replace_cell [get_full_name $cell] [lindex [get_lib_cells */[lindex $ladder [expr {$step + 1}]]$flavor] 0]
            incr resized
            incr stepped
        }
        if {$stepped == 0} break
    }
    puts "clock eco: $split RAM clock buffers added, $resized size steps on leaf drivers"
}

# A register that drives an output port alone, far from it, is moved beside the port's buffer with the cells of its
# route, and gets a clock buffer half way along its new clock wire. ll_phase's register sat in the clock
# root at the core's centre, 200 um from its port: its clock arrived 56 ps before the mean of the core_pll port
# registers at FF (sign-off's port skew limit is 50 ps), and its output path took 360 ps of the 470 that the port
# budget leaves at TT.
proc clock_eco_port_distance {register port} {
    set block [ord::get_db_block]
    set flop [$block findInst $register]
    if {$flop eq "NULL"} { error "clock eco: no register $register" }
    set box [[$block findBTerm $port] getBBox]
    lassign [$flop getLocation] x y
    return [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / [$block getDbUnitsPerMicron]}]
}

# whether the register is already on a clock buffer of its own (a second session must not move it again: top-O's
# ll_phase stands 72.9 um from its port beside the port's buffer)
proc clock_eco_port_moved {register} {
    set flop [[ord::get_db_block] findInst $register]
    if {$flop eq "NULL"} { error "clock eco: no register $register" }
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match clkport_* [[$driver getInst] getName]]}]
}

proc clock_eco_port_flop {register port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flop [$block findInst $register]
    if {$flop eq "NULL"} { error "clock eco: no register $register" }
    set bterm [$block findBTerm $port]

    # the chain from the register to the port: cells of one input and one load
    set chain {}
    set output ""
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    set net [$output getNet]
    while {[llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} { error "clock eco: $register does not drive $port alone" }
        set cell [[lindex $loads 0] getInst]
        lappend chain $cell
        set next ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
        set net $next
    }
    set port_buffer [lindex $chain end]
    # Removing the route's buffers stops the incremental global route (GRT-0703), so they move with the register.
    set kept [lrange $chain 0 end-1]

    # beside the port's buffer, the register and the cells kept between them
    set target [$port_buffer getLocation]
    set x [lindex $target 0]
    set y [lindex $target 1]
    set step [expr {2 * $dbu}]
    set old [$flop getLocation]
    foreach cell [concat [list $flop] $kept] {
        set x [expr {$x - $step}]
        $cell setPlacementStatus PLACED
        $cell setLocation $x $y
    }

    # a clock buffer half way between the register's clock driver and its new place
    set clock_net [[$flop findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    set from [[$driver getInst] getLocation]
    set mx [expr {double([lindex $from 0] + $x) / 2 / $dbu}]
    set my [expr {double([lindex $from 1] + $y) / 2 / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$clock_net getName] -load_pins [get_pins $register/CLK] \
        -location [list $mx $my] -buffer_name clkport_$port -net_name clkport_${port}_net
    puts [format "clock eco: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um beside %s, with the %d cells of its route" \
        $register [expr {double([lindex $old 0]) / $dbu}] [expr {double([lindex $old 1]) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$port_buffer getName] [llength $kept]]
}

# core_pll's one port register, ll_phase, is judged in two modes against two means (sign-off's port skew, at most
# 50 ps): in f32 core_pll clocks the datapath, and its mean arrival was 594.7 ps at SS on top-O; in f16 it clocks
# only the clock root's twelve registers (mean 479.7 ps), which hang on a tree of their own (core_pll_clk_regs)
# at 475.6 ps. With the means 115 ps apart, no arrival of ll_phase lies within 50 ps of both: top-O read 67.7 ps in
# f32 SS with ll_phase at 527.0 ps. So the root registers' tree is delayed ahead of its first buffer, which moves the
# f16 mean and ll_phase together, and ll_phase's own clock buffer takes its clock from that tree's root net rather
# than from a leaf, one buffer earlier, so that it stays near the root registers. Delay stages are added until the
# f32 figure, the datapath's mean less ll_phase's arrival, is within the target at this session's corner; the f16
# figure is ll_phase's arrival less the mean of the twelve registers. Both are printed. The root registers' own
# paths (the divider, the select and settle registers, the request synchronizers) move with their clock, and the
# divided clock with the divider.
proc clock_eco_port_arrivals {register} {
    set block [ord::get_db_block]
    set flop [$block findInst $register]
    set port_net [[$flop findITerm CLK] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    if {![string match clkport_* [$buffer getName]]} { error "clock eco: $register has no clock buffer of its own" }
    set leaf [[$buffer findITerm A] getNet]
    # the tree's root net, as the tree step names it
    set root [$block findNet clknet_0_core_pll_clk_regs]
    if {$root eq "NULL"} { error "clock eco: no net clknet_0_core_pll_clk_regs" }
    set tree_driver [[$root getFirstOutput] getInst]
    # every register clock pin below the tree's root net
    set pins {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set mterm [[$iterm getMTerm] getName]
                if {$mterm eq "CLK" && [[$inst getMaster] isSequential]} {
                    lappend pins "[$inst getName]/CLK"
                } elseif {$mterm eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    # arrivals as the constraints' mean_clock_arrival measures them (no derate), at this session's corner
    lassign [::clock_arrival::measure core_pll] name latencies means
    if {[dict size $means] != 1} { error "clock eco: core_pll has no propagated arrivals at one corner" }
    set corner [lindex [dict keys $means] 0]
    set times {}
    dict for {pin corners} $latencies { dict set times [string map {\\ {}} [sta::get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]] }
    set sum 0.0
    foreach pin [string map {\\ {}} $pins] {
        if {![dict exists $times $pin]} { error "clock eco: no core_pll arrival at $pin" }
        set sum [expr {$sum + [dict get $times $pin]}]
    }
    return [dict create root $root tree_driver $tree_driver buffer $buffer leaf $leaf own [dict get $times [string map {\\ {}} "$register/CLK"]] \
        root_mean [expr {$sum / [llength $pins]}] registers [llength $pins] datapath [sta::time_sta_ui [dict get $means $corner]]]
}

proc clock_eco_port_figures {arrivals} {
    set f32 [expr {[dict get $arrivals datapath] - [dict get $arrivals own]}]
    set f16 [expr {[dict get $arrivals own] - [dict get $arrivals root_mean]}]
    return [list $f32 $f16]
}

proc clock_eco_port_balance {register target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [clock_eco_port_arrivals $register]
    lassign [clock_eco_port_figures $arrivals] f32 f16
    puts [format "clock eco: %s at %.1f ps, datapath mean %.1f ps, root registers' mean %.1f ps (%d): f32 %.1f ps,\
        f16 %.1f ps" $register [dict get $arrivals own] [dict get $arrivals datapath] [dict get $arrivals root_mean] \
        [dict get $arrivals registers] $f32 $f16]
    if {$f32 <= $target && abs($f16) <= $target} { return 0 }
    set changed {}
    # ll_phase's buffer onto the tree's root net
    set buffer [dict get $arrivals buffer]
    set root [dict get $arrivals root]
    set input [$buffer findITerm A]
    if {[$input getNet] ne $root} {
        set leaf [$input getNet]
        $input disconnect
        $input connect $root
        lappend changed $leaf $root
        puts "clock eco: [$buffer getName] now fed from [$root getName]"
    }
    # delay stages ahead of the tree's first buffer, beside it
    set driver [dict get $arrivals tree_driver]
    set stages 0
    while {$stages < 8} {
        set arrivals [clock_eco_port_arrivals $register]
        lassign [clock_eco_port_figures $arrivals] f32 f16
        if {$f32 <= $target} break
        set pin [$driver findITerm A]
        lassign [$driver getLocation] x y
        set name "clkroot_delay_[incr stages]"
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$pin getNet] getName] \
            -load_pins [get_pins "[$driver getName]/A"] \
            -location [list [expr {double($x) / $dbu - 1.5 * $stages}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        # the new stage now drives the old first stage's input
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    foreach net $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set arrivals [clock_eco_port_arrivals $register]
    lassign [clock_eco_port_figures $arrivals] f32 f16
    puts [format "clock eco: %d delay stages ahead of the root registers' tree: %s at %.1f ps, f32 %.1f ps, f16\
        %.1f ps" $stages $register [dict get $arrivals own] $f32 $f16]
    return 1
}
