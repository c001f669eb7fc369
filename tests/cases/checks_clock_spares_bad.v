// Clock sink rule of checks/clock_sinks.tcl, bad input: spare flops whose clock pin is on a net
// that no clock reaches but that is not their cluster's tie net. Each must count as an unclocked
// sink, which fails the clock checks: one on a data net, one on a net named like a spare tie net
// but driven by a tie cell outside the spares, one on a spare tie cell's net of another name.
module clock_spares (input clk, input d, output q0);
  wire spare_00_low, other_low;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_L spare_00_flop0 (.CLK(d), .D(spare_00_low), .QN());
  DFFHQNx1_ASAP7_75t_L spare_00_flop1 (.CLK(spare_00_low), .D(spare_00_low), .QN());
  TIELOx1_ASAP7_75t_R logic_tie (.L(spare_00_low));
  DFFHQNx1_ASAP7_75t_L spare_01_flop0 (.CLK(other_low), .D(other_low), .QN());
  TIELOx1_ASAP7_75t_R spare_01_tie (.L(other_low));
endmodule
