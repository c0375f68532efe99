# drivers and loads; a timing view leaves the driver to its user, since write_timing_model would count the
# driving cell into every arc of the clock ports
if {![info exists ::top_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates, with the srams on their typical view alone
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# Each measurement of a clock's mean arrival walks every register's clock paths (about 4 s on the routed top), and
# the ports below ask for the same few clocks about 130 times, so each clock is measured once a reading of the
# constraints. Port delays do not move clock arrivals, so the answer is the same as measuring at every port.
set ::port_reference_cache [dict create]
proc port_reference {clock} {
  if {![dict exists $::port_reference_cache $clock]} {
    dict set ::port_reference_cache $clock [at_mean_arrival $clock]
  }
  return [dict get $::port_reference_cache $clock]
}

# pipe receive inputs, the phy abuts
foreach octet {0 1 2 3} {
  set outside [port_reference [lindex $pclk_clocks $octet]]
  set_input_delay {*}$outside -max [expr {0.4 * $pclk_period}] [get_ports pipe${octet}_rx_*]
  set_input_delay {*}$outside -min 0 [get_ports pipe${octet}_rx_*]
}

# link-layer bus
set link_outputs [get_ports {ll_data* ll_seg_valid* ll_seg_port* ll_byte_en*}]
set outside [port_reference $core_clock]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# ll_phase is a registered copy of the divider phase on the pll clock in both rates
set outside [port_reference $phase_clock]
set_output_delay {*}$outside -max [expr {0.5 * $phase_period}] [get_ports ll_phase]
set_output_delay {*}$outside -min 0 [get_ports ll_phase]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside [port_reference $apb_clock]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# scan ports, each on the clock of its chain outside shift
# The top's own chains come first and its last chain holds the apb registers. Each partition's chains follow, its
# first 11 on its pclk and the rest on core_clk, so that no chain makes a crossing at a port.
set octet_scan_chains 24
set octet_pclk_chains 11
set scan_chains [llength [get_ports scan_in*]]
set top_scan_chains [expr {$scan_chains - 4 * $octet_scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set clock $core_clock
  set period $core_period
  if {$chain == $top_scan_chains - 1} {
    set clock $apb_clock
    set period $apb_period
  } elseif {$chain >= $top_scan_chains} {
    set octet [expr {($chain - $top_scan_chains) / $octet_scan_chains}]
    if {($chain - $top_scan_chains) % $octet_scan_chains < $octet_pclk_chains} {
      set clock [lindex $pclk_clocks $octet]
      set period $pclk_period
    }
  }
  set outside [port_reference $clock]
  set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# apb to core and back: a request toggle through a synchronizer qualifies held data, so each path gets one core
# period and no hold check
if {$apb_clock ne $core_clock} {
  set_max_delay -ignore_clock_latency -from [get_clocks $apb_clock] -to [get_clocks $core_clock] $core_period
  set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $apb_clock] $core_period
  set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $apb_clock]
}

# asynchronous resets: each is released through a synchronizer in its own domain, so only the path to the synchronizer
# or partition pin is bounded, and hold is not checked
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports pipe*_rst_n] $pclk_period
set_false_path -hold -from [get_ports pipe*_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $apb_period
set_false_path -hold -from [get_ports apb_presetn]

# the rate select changes only while the core is idle and is synchronized at the glitch-free mux and at the aligners'
# configuration register, so it is bounded like a reset
set_max_delay -ignore_clock_latency -from [get_ports ctl_rate_f16] $core_period
set_false_path -hold -from [get_ports ctl_rate_f16]
