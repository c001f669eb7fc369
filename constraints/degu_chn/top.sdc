# Degu-CHN top constraints for every mode, sourced after the clocks and case analysis. The four
# partitions are timed by their own views, so everything named here lies in the top.

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their cells carry 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built, except
# at the lanes, which are timed against each lane clock at its pin.
source /opt/signoff/sdc.tcl

# laneN_clk ports, west edge
# In functional mode each lane is timed against its own clock at the pin, as the lane interface
# defines it. A mode that sets lanes_at_mean_arrival (scan shift) counts the same budget from the
# mean arrival of the lane clock at the registers, like every other port.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_rx_data\[*\] lane${lane}_rx_sync\[*\]"]
  if {[info exists lanes_at_mean_arrival] && $lanes_at_mean_arrival} {
    set lane_outside [at_mean_arrival lane${lane}_clk]
  } else {
    set lane_outside [list -clock lane${lane}_clk]
  }
  set_input_delay {*}$lane_outside -max 1600 $lane_inputs
  set_input_delay {*}$lane_outside -min 1600 $lane_inputs
}

# core_clk ports
set core_outside [at_mean_arrival core_clk]

# alignment strobe, north edge
set_input_delay {*}$core_outside -max 450 [get_ports align_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports align_strobe]

# AXI4-Stream output, east edge
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# hclk ports: AHB-Lite, north edge
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$bus_outside -max 1000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs

set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$bus_outside -max 1000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan ports
# Chain 4p runs through partition p's lane chain and then lane p's port registers, chains 4p+1 to
# 4p+3 are partition p's core chains, 16 and 17 the top's core chains and 18 its hclk chain. Each
# port gets 40% of its chain's period.
for {set chain 0} {$chain < 19} {incr chain} {
  if {$chain == 18} {
    set clock hclk
  } elseif {$chain < 16 && $chain % 4 == 0} {
    set clock "lane[expr {$chain / 4}]_clk"
  } else {
    set clock core_clk
  }
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossings
# Each crossing is bounded to 800 ps without the clock insertion and has no hold check. The bound
# caps how long held data may still be settling when the synchronized handshake that qualifies
# it arrives.

# register request, hclk to core: four-phase request into a two-flop synchronizer
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_core_regs.u_req_sync.stage1*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_core_regs.u_req_sync.stage1*/D}]

# request address and write data, hclk to core: held from before the request rises until the
# acknowledge falls
set request_data [get_cells {u_ahb_regs.core_addr* u_ahb_regs.core_write* u_ahb_regs.core_wdata*}]
set_max_delay 800 -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
set_false_path -hold -from $request_data -to [get_clocks core_clk]

# acknowledge and core reset status, core to hclk: level signals into two-flop synchronizers
set bus_synchronizers [get_pins {u_ahb_regs.u_ack_sync.stage1*/D u_ahb_regs.u_reset_sync.stage1*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $bus_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $bus_synchronizers

# read data and error, core to hclk: held while the acknowledge is high
set response_data [get_cells {u_core_regs.rdata* u_core_regs.err*}]
set_max_delay 800 -ignore_clock_latency -from $response_data -to [get_clocks hclk]
set_false_path -hold -from $response_data -to [get_clocks hclk]

# raw resets: asserted asynchronously into the reset synchronizers of the top and of every
# partition, and in test mode passed around them to the registers
set raw_resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# The partitions' views time the raw reset pins against the partition clocks, so the pins carry
# the same bound and no hold check.
set partition_resets [get_pins {u_part*/core_rst_n u_part*/lane_rst_n}]
set_max_delay 800 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets
