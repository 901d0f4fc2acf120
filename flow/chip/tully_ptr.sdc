# modes func and shift, chosen by SIGNOFF_MODE, func without it
source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk
set period [dict get {func 8.333 shift 50.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# link clocks, replaced by clk through the clock muxes in shift mode
if {$mode eq "func"} {
  create_clock -name rx_a_clk -period 10.0 [get_ports rx_a_clk]
  create_clock -name rx_b_clk -period 10.0 [get_ports rx_b_clk]
  create_clock -name tx_clk -period 10.0 [get_ports tx_clk]
  create_generated_clock -name tx_clk_fwd -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx_clk_out]
  set_clock_uncertainty -setup 0.30 [get_clocks {rx_a_clk rx_b_clk tx_clk tx_clk_fwd}]
  set_clock_uncertainty -hold 0.05 [get_clocks {rx_a_clk rx_b_clk tx_clk tx_clk_fwd}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode control
if {$mode eq "func"} {
  # functional mode: the clock muxes pass the link clocks and the resets pass their synchronizers
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: scan muxes select data, the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift mode: the clock muxes pass clk and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: scan muxes select the chains, the clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: reset held inactive while the chains shift
  set_case_analysis 1 [get_ports rst_n]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {$mode eq "func"} {
  # receive links, data valid from 3.0 ns before to 2.0 ns after the forwarded edge at the pad
  set rx_a_inputs [get_ports {rx_a_data[*] rx_a_frame}]
  set_input_delay -clock rx_a_clk -max 7.0 $rx_a_inputs
  set_input_delay -clock rx_a_clk -min 2.0 $rx_a_inputs
  set rx_b_inputs [get_ports {rx_b_data[*] rx_b_frame}]
  set_input_delay -clock rx_b_clk -max 7.0 $rx_b_inputs
  set_input_delay -clock rx_b_clk -min 2.0 $rx_b_inputs

  # transmit link, data valid from 3.5 ns before to 2.0 ns after the edge of tx_clk_out at its pad
  set tx_outputs [get_ports {tx_data[*] tx_frame}]
  set_output_delay -clock tx_clk_fwd -max 3.5 $tx_outputs
  set_output_delay -clock tx_clk_fwd -min -2.0 $tx_outputs
  # tx_clk_out carries tx_clk_fwd, which the data above are timed against, and a clock path is not timed
  # as data, so this delay only marks the port as accounted for
  set_output_delay -clock tx_clk 0.0 [get_ports tx_clk_out]

  # status, registered in the core clock
  set outside [at_mean_arrival clk]
  set_output_delay -clock clk -max 1.0 [get_ports {status[*]}]
  set_output_delay -clock clk -min 0.0 [get_ports {status[*]}]
  # status levels are read by the board through its own synchronizer (Interface, section Status outputs),
  # and the 16 mA pad alone takes 5 ns into 10 pF at the slow corner, so the path from the status
  # registers is bounded from their clock pins instead of by the next clk edge
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_config.status*}] -to [get_ports {status[*]}]

  # asynchronous inputs
  set_input_delay -clock clk 0.0 [get_ports {rst_n frame_sync}]
  set_input_delay -clock tx_clk 0.0 [get_ports tx_stall]
  # rst_n, frame_sync and tx_stall pass two-stage synchronizers, so only their delay is bounded
  set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n frame_sync tx_stall}]
  # rst_n, frame_sync and tx_stall: no hold relation to any clock
  set_false_path -hold -from [get_ports {rst_n frame_sync tx_stall}]

  # receive FIFO A: Gray write pointer and read entries into clk, bounded below one clk period
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks rx_a_clk] -to [get_clocks clk]
  # receive FIFO A: clk captures only synchronized or settled data, so no hold relation
  set_false_path -hold -from [get_clocks rx_a_clk] -to [get_clocks clk]
  # receive FIFO A: Gray read pointer and domain reset into rx_a_clk, bounded below one clk period
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks rx_a_clk]
  # receive FIFO A: the read pointer and reset pass synchronizers, so no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_a_clk]

  # receive FIFO B: Gray write pointer and read entries into clk, bounded below one clk period
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks rx_b_clk] -to [get_clocks clk]
  # receive FIFO B: clk captures only synchronized or settled data, so no hold relation
  set_false_path -hold -from [get_clocks rx_b_clk] -to [get_clocks clk]
  # receive FIFO B: Gray read pointer and domain reset into rx_b_clk, bounded below one clk period
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks rx_b_clk]
  # receive FIFO B: the read pointer and reset pass synchronizers, so no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_b_clk]

  # output queue: Gray write pointer and domain reset into tx_clk, bounded below one clk period
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks tx_clk]
  # output queue: the write pointer and reset pass synchronizers, so no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tx_clk]
  # output queue: Gray read pointer into clk, bounded below one clk period
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tx_clk] -to [get_clocks clk]
  # output queue: the read pointer passes a synchronizer, so no hold relation
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk]
}

# scan ports on clk: the tester changes scan_in 0 to 4 ns after the clk edge at the pad in every mode,
# so in shift the hold paths from scan_in to the first flop of each chain, whose clock arrives 3 to 5 ns
# after the pad, are met by delay cells that the clock-tree stage's shift session puts on them
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk -max 4.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
  # every other port is timed against clk in shift mode, as the link domains run on it; the tester
  # changes these inputs 10 to 20 ns after the clk edge at the pad, clear of the capture edge
  set shift_inputs [get_ports {rx_a_data[*] rx_a_frame rx_b_data[*] rx_b_frame frame_sync tx_stall}]
  set scan_outputs [get_ports {scan_out[*] status[*] tx_data[*] tx_frame}]
  set_input_delay -clock clk -max 20.0 $shift_inputs
  set_input_delay -clock clk -min 10.0 $shift_inputs
  # the clock muxes deselect the link clock inputs in shift, so these delays constrain no path and
  # give the ports the budget of the other link inputs
  set_input_delay -clock clk -max 20.0 [get_ports {rx_a_clk rx_b_clk tx_clk}]
  set_input_delay -clock clk -min 10.0 [get_ports {rx_a_clk rx_b_clk tx_clk}]
  # tx_clk_out forwards clk through the transmit clock mux, a clock path that is not timed as data;
  # the delay gives the port the same budget as the other outputs
  set_output_delay -clock clk -max 4.0 [get_ports tx_clk_out]
  set_output_delay -clock clk -min 0.0 [get_ports tx_clk_out]
}
set_output_delay -clock clk -max 4.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs
