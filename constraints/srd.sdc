# Detector constraints, functional mode

# Channel clock
create_clock -name clk_ch -period 909 [get_ports clk_ch]
set_clock_uncertainty -setup 25 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]

# Fabric clock
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Test inputs
# The flow reads this file with SRD_FLOW set and leaves scan_en free, so that
# placement and hold repair also see the scan shift paths. It keeps test_mode
# at 0, because the reset bypass would otherwise hold the logic behind every
# channel register's reset to the one-cycle bound of rst_ch_n.
if {[info exists ::env(SRD_FLOW)]} {
  # Hold the reset bypass off in the flow
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold scan shift and the reset bypass off in functional mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Drive the clock ports like a clock buffer of the SoC's tree
# The insertion delay counts from these ports, and a BUFx2 would add about
# 35 ps of slow edge ahead of the tree.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_ch clk_fab}]
set_load 10 [get_ports {llr_valid llr_data[*]}]
set_load 5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_load 5 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the SRAMs to 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set channel [at_mean_arrival clk_ch]
set fabric [at_mean_arrival clk_fab]

# Capture bus from the equalizer
set_input_delay {*}$channel -max 360 [get_ports cap_*]
set_input_delay {*}$channel -min 0 [get_ports cap_*]

# LLR stream to the decoder
set_input_delay {*}$channel -max 450 [get_ports llr_ready]
set_input_delay {*}$channel -min 0 [get_ports llr_ready]
set_output_delay {*}$channel -max 450 [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$channel -min 0 [get_ports {llr_valid llr_data[*]}]

# AHB-Lite slave, interrupt and bus reset
# rst_fab_n is HRESETn, released synchronously to clk_fab, so it is timed like the bus inputs.
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set_input_delay {*}$fabric -max 1100 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

# Channel reset
set_input_delay {*}$channel 0 [get_ports rst_ch_n]

# rst_ch_n is asserted asynchronously and released through the reset
# synchronizers, so it has no clock relation and needs no hold check. Bound its
# wires to one channel cycle so that every synchronizer stage sees the assertion
# in the same cycle. test_mode is 0 here, so the bypass of the synchronizers is
# not timed in this mode. The shift constraints bound it.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports rst_ch_n]

# Scan ports
# The chains shift only in the shift mode. Here the chain ends are timed like
# their functional neighbours, the capture inputs on the west edge and the LLR
# outputs on the east edge, so that the flow also repairs hold on them.
# Chain 15 holds the fabric registers and chains 0 to 14 the channel registers.
set channel_inputs {}
set channel_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend channel_inputs [get_ports scan_in\[$chain\]]
  lappend channel_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$channel -max 360 $channel_inputs
set_input_delay {*}$channel -min 0 $channel_inputs
set_output_delay {*}$channel -max 450 $channel_outputs
set_output_delay {*}$channel -min 0 $channel_outputs
set_input_delay {*}$fabric -max 360 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Crossings between the channel and the fabric
# The clocks are asynchronous. Every crossing carries a level or a toggle
# through a 2-flop synchronizer, or data that a synchronized qualifier holds
# stable. Bound each crossing to one channel period, less than the two
# destination cycles of the qualifier's synchronizer, and drop its hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks clk_fab]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_ch]
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_ch]
