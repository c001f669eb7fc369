// Clock sink rule of checks/clock_sinks.tcl, good input: a register, a spare flop put on the clock
// net by a metal-only change (a sink), a spare flop still on its cluster's tie net and one with its
// clock pin open (neither is a sink). Two sinks and no unclocked pin are expected.
module clock_spares (input clk, input d, output q0, output q1);
  wire spare_00_low;
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_L spare_00_flop0 (.CLK(clk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_L spare_00_flop1 (.CLK(spare_00_low), .D(spare_00_low), .QN());
  TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_low));
  DFFHQNx1_ASAP7_75t_L spare_01_flop0 (.CLK(), .D(), .QN());
endmodule
