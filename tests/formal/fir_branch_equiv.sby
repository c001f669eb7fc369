[tasks]
fir_branch
bad_branch

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
fir_branch: read_slang -DMUTANT_FIR=pfb_fir_fir_branch --top fir_branch_equiv degu_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv pfb_fir.sv pfb_tap_mult.sv sram_2p_64x64.sv fakeregfile_64x64.sv mutant.sv fir_branch_equiv.sv
bad_branch: read_slang -DMUTANT_FIR=pfb_fir_bad_branch --top fir_branch_equiv degu_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv pfb_fir.sv pfb_tap_mult.sv sram_2p_64x64.sv fakeregfile_64x64.sv mutant.sv fir_branch_equiv.sv
prep -top fir_branch_equiv
flatten
# The mutant's delay lines are cut off and it reads the original's words. The harness asserts
# that both see the same pins whenever a port is enabled, so cycle by cycle they would hold the
# same words, and the substitution changes nothing.
select -assert-count 1 w:u_mutant.u_line_a.u_macro.rdata_out %ci1 c:* %i
select -assert-count 1 w:u_mutant.g_line_b.u_line_b.u_macro.rdata_out %ci1 c:* %i
delete w:u_mutant.u_line_a.u_macro.rdata_out %ci1 c:* %i
delete w:u_mutant.g_line_b.u_line_b.u_macro.rdata_out %ci1 c:* %i
connect -set u_mutant.u_line_a.u_macro.rdata_out u_gold.u_line_a.u_macro.rdata_out
connect -set u_mutant.g_line_b.u_line_b.u_macro.rdata_out u_gold.g_line_b.u_line_b.u_macro.rdata_out
# merge the two datapaths bit by bit, which leaves the branch counters apart
simplemap
opt_merge -share_all
opt_clean
# both copies start from zeros
setundef -zero -init

[files]
rtl/degu_pkg.sv
rtl/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/pfb_fir.sv
rtl/pfb_tap_mult.sv
rtl/sram_2p_64x64.sv
tb/macros/fakeregfile_64x64.sv
tests/formal/fir_branch_equiv.sv
fir_branch: mutant.sv build/formal/fir_branch.sv
bad_branch: mutant.sv build/formal/bad_branch.sv
