[tasks]
out_gate
bad_out_gate

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
out_gate: read_slang -DMUTANT_FFT=fft64_out_gate --top fft_out_equiv degu_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv fft64.sv fft_bf2i.sv fft_bf2i_sram.sv fft_bf2ii.sv fft_frame_track.sv fft_twiddle.sv fft_twiddle_rom.sv sram_2p_32x46.sv fakeregfile_32x46.sv mutant.sv fft_out_equiv.sv
bad_out_gate: read_slang -DMUTANT_FFT=fft64_bad_out_gate --top fft_out_equiv degu_pkg.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv fft64.sv fft_bf2i.sv fft_bf2i_sram.sv fft_bf2ii.sv fft_frame_track.sv fft_twiddle.sv fft_twiddle_rom.sv sram_2p_32x46.sv fakeregfile_32x46.sv mutant.sv fft_out_equiv.sv
prep -top fft_out_equiv
flatten
# The mutant differs from the original only in its output registers, so everything ahead of
# them is the same logic on the same inputs. We feed the mutant's output registers from the
# original's last stage and output tracker, and cut those loose: they may take any value in
# any cycle, which covers every input sequence and leaves two copies of the output registers.
connect -set u_mutant.stream8 u_gold.stream8
connect -set u_mutant.result8 u_gold.result8
connect -set u_mutant.out_index u_gold.out_index
connect -set u_mutant.out_live u_gold.out_live
connect -set u_mutant.out_frame_keep u_gold.out_frame_keep
cutpoint w:u_gold.stream8 w:u_gold.result8 w:u_gold.out_index w:u_gold.out_live w:u_gold.out_frame_keep
opt_clean
# both copies start from zeros
setundef -zero -init

[files]
rtl/degu_pkg.sv
rtl/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/fft64.sv
rtl/fft_bf2i.sv
rtl/fft_bf2i_sram.sv
rtl/fft_bf2ii.sv
rtl/fft_frame_track.sv
rtl/fft_twiddle.sv
rtl/fft_twiddle_rom.sv
rtl/sram_2p_32x46.sv
tb/macros/fakeregfile_32x46.sv
tests/formal/fft_out_equiv.sv
out_gate: mutant.sv build/formal/out_gate.sv
bad_out_gate: mutant.sv build/formal/bad_out_gate.sv
