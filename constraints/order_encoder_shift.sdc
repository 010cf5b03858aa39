# Scan shift mode

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks core_clk]

# mac_clk
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
set_clock_uncertainty -setup 25 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]
set_max_transition -clock_path 60 [get_clocks mac_clk]

# Hold the scan muxes and clock gates in shift, as the tester does through the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# Hold both synchronized resets released, so that a shift pattern cannot reset the design.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the macros to 10%, because their Liberty is a typical view only.
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mac [at_mean_arrival mac_clk]

# Every port at half its clock's period
set command_inputs [get_ports {cmd_tvalid cmd_tdata[*] cmd_tkeep[*] cmd_tlast ts_value[*]}]
set_input_delay {*}$core -max 5000 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 5000 [get_ports cmd_tready]
set_output_delay {*}$core -min 0 [get_ports cmd_tready]
set_input_delay {*}$mac -max 5000 [get_ports {eg_tready[*]}]
set_input_delay {*}$mac -min 0 [get_ports {eg_tready[*]}]
set egress_outputs [get_ports {eg_tvalid[*] eg_tdata[*] eg_tkeep[*] eg_tlast[*]}]
set_output_delay {*}$mac -max 5000 $egress_outputs
set_output_delay {*}$mac -min 0 $egress_outputs

# Resets
set_input_delay {*}$core -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$mac -max 5000 [get_ports mac_rst_n]
set_input_delay {*}$mac -min 0 [get_ports mac_rst_n]

# Test controls reach the flops and clock gates of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5000 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$mac -max 5000 -add_delay $test_inputs
set_input_delay {*}$mac -min 0 -add_delay $test_inputs

# Scan chains, each on one clock. The stitch gives core_clk the first 40 chains and mac_clk's flops
# (784) the last two, each chain at most 850 flops long.
set mac_chain_count 2
set chain_count [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count - $mac_chain_count} {
    set chain_clock $core
    set half_period 5000
  } else {
    set chain_clock $mac
    set half_period 5000
  }
  set_input_delay {*}$chain_clock -max $half_period [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $half_period [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Nothing crosses between the clocks in shift, because every flop loads from its own chain and no chain
# mixes the clocks, so the crossings need no bound here.

# Bound core_rst_n to a core_clk period, since it is asserted asynchronously and reaches only its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Bound mac_rst_n to a mac_clk period, since it is asserted asynchronously and reaches only its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports mac_rst_n]
# Drop the resets' hold check, because a reset may be asserted at any time.
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]
