[tasks]
valid_only
bad_reorder

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
valid_only: read_slang -DREORDER=frame_reorder --top reorder_valid_equiv clock_gate.sv ICGx1_ASAP7_75t_R.sv frame_reorder.sv sram_2p_128x64.sv fakeregfile_128x64.sv reorder_valid_equiv.sv
bad_reorder: read_slang -DREORDER=frame_reorder_bad_reorder --top reorder_valid_equiv clock_gate.sv ICGx1_ASAP7_75t_R.sv frame_reorder.sv sram_2p_128x64.sv fakeregfile_128x64.sv mutant.sv reorder_valid_equiv.sv
prep -top reorder_valid_equiv
flatten
# The second register file is cut off and the second reorder reads the first one's words. The
# harness asserts that both see the same pins whenever a port is enabled, so cycle by cycle
# they would hold the same words, and the substitution changes nothing.
select -assert-count 1 w:u_other.u_frames.u_macro.rdata_out %ci1 c:* %i
delete w:u_other.u_frames.u_macro.rdata_out %ci1 c:* %i
connect -set u_other.u_frames.u_macro.rdata_out u_gold.u_frames.u_macro.rdata_out
opt_clean
# both copies start from zeros
setundef -zero -init

[files]
rtl/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/frame_reorder.sv
rtl/sram_2p_128x64.sv
tb/macros/fakeregfile_128x64.sv
tests/formal/reorder_valid_equiv.sv
bad_reorder: mutant.sv build/formal/bad_reorder.sv
