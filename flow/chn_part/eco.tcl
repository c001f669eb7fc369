# Partition ECO on the routed database
#
# Hold at FF into the second delay line's SRAM data inputs was +0.7 ps at sign-off (r21), because
# the SRAM clock delay after the tree puts these pins just after the register mean. A delay
# buffer before each of the six tightest bits raised it to +4.0 ps in the trial of r23.
set sram u_fir.g_line_b.u_line_b.u_macro
foreach bit {12 13 15 16 17 22} {
  set pin [get_pins $sram/wdata_in\[$bit\]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_wdata_$bit
  utl::report "ECO: eco_hold_wdata_$bit before $sram/wdata_in\[$bit\]"
}
