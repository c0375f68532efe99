# one corner of a level, or of the top with its partitions linked flat, in sta
source flow/common/kit.tcl
foreach file [concat [kit_liberty $corner] $macro_libs] { read_liberty $file }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# parasitics, the top's first and then each partition copy's under its instance
foreach {path spef} $spefs {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# signoff's port budgets follow the tree once clock_tree_built is set
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$propagated} { set_propagated_clock [all_clocks] }

# Each partition's SDC sets its crossings on its own ports, which the top's SDC does not repeat, so they are set here
# again: no hold check from its asynchronous inputs, and one period without clock latency between pclk and
# core_clk. Only the partitions have pclk registers, so every pclk to core_clk path lies inside one.
if {[llength $partitions]} {
    foreach instance $partitions {
        set async [get_pins -quiet [list $instance/pipe_rst_n $instance/pipe_rx_elecidle*]]
        if {[llength $async]} { set_false_path -hold -through $async }
    }
    foreach pclk [get_clocks -quiet pclk*] {
        foreach core [get_clocks -quiet {core_pll* core_div2*}] {
            set period [expr {min([get_property $pclk period], [get_property $core period])}]
            set_max_delay -ignore_clock_latency -from $pclk -to $core $period
            set_max_delay -ignore_clock_latency -from $core -to $pclk $period
            set_false_path -hold -from $pclk -to $core
            set_false_path -hold -from $core -to $pclk
        }
    }
}
puts "LOADED $top $corner [llength [get_cells -hierarchical *]]"
