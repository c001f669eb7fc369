# Channel partition constraints for every mode, sourced after the clocks and case analysis

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their cells carry 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# lane_clk ports
# The lane word comes from the lane port register in the top's west strip beside the pins and is
# registered at the west edge, so each side gets 40% of the period.
set lane_outside [at_mean_arrival lane_clk]
set lane_budget [expr {0.4 * [get_property [get_clocks lane_clk] period]}]

set lane_inputs [get_ports {lane_data[*] lane_sync[*]}]
set_input_delay {*}$lane_outside -max $lane_budget $lane_inputs
set_input_delay {*}$lane_outside -min 0 $lane_inputs

# core_clk ports
# Every core input comes from a register in the top beside the east edge and is registered again
# there, and every output leaves a register at the east edge for one in the top, so each side
# gets 40% of the period.
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]

# alignment and realign handshake
set alignment_inputs [get_ports {align_count[*] align_release[*] realign_req}]
set_input_delay {*}$core_outside -max $core_budget $alignment_inputs
set_input_delay {*}$core_outside -min 0 $alignment_inputs

set status_outputs [get_ports {link_up lane_fault realign_ack arrival_valid arrival[*] aligned release_seen}]
set_output_delay {*}$core_outside -max $core_budget $status_outputs
set_output_delay {*}$core_outside -min 0 $status_outputs

# coefficient broadcast and window
set broadcast_inputs [get_ports {dp_run coef_word[*] coef_valid coef_first coef_keep}]
set_input_delay {*}$core_outside -max $core_budget $broadcast_inputs
set_input_delay {*}$core_outside -min 0 $broadcast_inputs

# equalizer coefficient load
set equalizer_inputs [get_ports {eq_wr_en eq_wr_addr[*] eq_wr_data[*] eq_bank}]
set_input_delay {*}$core_outside -max $core_budget $equalizer_inputs
set_input_delay {*}$core_outside -min 0 $equalizer_inputs

# channel output and elastic buffer tap
set data_outputs [get_ports {out_valid out_last out_channel[*] out_data[*] tap_valid tap_word[*] eq_bank_active}]
set_output_delay {*}$core_outside -max $core_budget $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

# scan ports
# Chain 0 runs on lane_clk and chains 1 to 3 on core_clk, with the same budgets as the data.
set_input_delay {*}$lane_outside -max $lane_budget [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -max $lane_budget [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]

set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# crossings
# Each crossing is bounded to 800 ps without the clock insertion and has no hold check. The bound
# keeps a Gray pointer's bits within one lane or core cycle of each other and caps how long
# qualified data may still be settling when its qualifier arrives.

# write pointer, lane to core: Gray code into a two-flop synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {*.u_write_ptr_sync.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {*.u_write_ptr_sync.stage1*/D}]

# buffer entries, lane to core: read only once the synchronized write pointer shows them written
set_max_delay 800 -ignore_clock_latency -from [get_cells {*.g_entry*.stored*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*.g_entry*.stored*}] -to [get_clocks core_clk]

# lane status and realign acknowledge, lane to core: level signals into a two-flop synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_pins {*.u_status_sync.stage1*/D}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins {*.u_status_sync.stage1*/D}]

# realign request, core to lane: four-phase request into a two-flop synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {*.u_realign_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*.u_realign_sync.stage1*/D}]

# raw resets: asserted asynchronously into the reset synchronizers of both domains, and in test
# mode passed around them to the registers
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
