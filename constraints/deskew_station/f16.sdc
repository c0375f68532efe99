# core clock at half rate, the pll still runs the divider
create_clock -name core_pll -period 1000 [get_ports core_pll_clk]
set_clock_uncertainty -setup 30 [get_clocks core_pll]
set_clock_uncertainty -hold 8 [get_clocks core_pll]

# the divider runs in both rates; the generated clock sits on the output of the divider's scan mux because the tree
# builder crashes on one placed at a divider's own output
set divider_mux [get_pins -of_objects [get_nets u_clock_root.div_clk] -filter "direction == output"]
create_generated_clock -name core_div2 -source [get_ports core_pll_clk] -divide_by 2 $divider_mux
set_clock_uncertainty -setup 60 [get_clocks core_div2]
set_clock_uncertainty -hold 8 [get_clocks core_div2]

# rate select, static in a mode
set_case_analysis 1 [get_ports ctl_rate_f16]

# the select reaches the glitch-free mux through synchronizers, which case analysis does not cross, so the
# unselected leg is stopped at its gate output
set_case_analysis 0 [get_pins u_clock_root.u_pll_gate.u_icg/GCLK]

# phy clocks
create_clock -name pclk0 -period 2000 [get_ports pipe0_pclk]
create_clock -name pclk1 -period 2000 [get_ports pipe1_pclk]
create_clock -name pclk2 -period 2000 [get_ports pipe2_pclk]
create_clock -name pclk3 -period 2000 [get_ports pipe3_pclk]
set_clock_uncertainty -setup 60 [get_clocks pclk*]
set_clock_uncertainty -hold 8 [get_clocks pclk*]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# test controls held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set core_clock core_div2
set core_period 2000
set pclk_period 2000
set pclk_clocks {pclk0 pclk1 pclk2 pclk3}
set phase_clock core_pll
set phase_period 1000
set apb_clock apb_clk
set apb_period 10000
source constraints/deskew_station/common.sdc

set root_ready_launch [get_cells {u_clock_root.settle\[3\]$_SDFF_PN0_}]
set root_ready_capture [get_pins {u_clock_root.u_root_ready_sync.stage1$_DFF_P_/D}]
# The root-ready level leaves the settling register on core_pll and enters core_div2 through the root-ready
# synchronizer; it rises once, four core_pll cycles after reset, and holds until the next reset. Timed as a
# synchronous path, its hold check set the core_div2 capture against the core_pll launch a divider's delay earlier,
# and its repair put delay cells on the settling register's output, which also feeds the clock selects. It is a
# crossing like the others: bounded by one core period of data delay, with no hold check.
set_max_delay -ignore_clock_latency -from $root_ready_launch -to $root_ready_capture $core_period
set_false_path -hold -from $root_ready_launch -to $root_ready_capture
