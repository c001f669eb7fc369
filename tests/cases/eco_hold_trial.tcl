# Hold trial on the routed partition: a delay buffer before each of the second delay line's SRAM
# data inputs that are last to meet hold at FF, among them wdata_in[22] from u_fir.history[46].
set sram u_fir.g_line_b.u_line_b.u_macro
foreach bit {12 13 15 16 17 22} {
  set pin [get_pins $sram/wdata_in\[$bit\]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_wdata_$bit
  utl::report "ECO trial: eco_hold_wdata_$bit before $sram/wdata_in\[$bit\]"
}
