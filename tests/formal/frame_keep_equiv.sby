[tasks]
twiddle2_keep
bad_keep

[options]
mode prove

[engines]
abc pdr

[script]
twiddle2_keep: read_slang -DMUTANT_TRACK=fft_frame_track_twiddle2_keep --top frame_keep_equiv fft_frame_track.sv mutant.sv frame_keep_equiv.sv
bad_keep: read_slang -DMUTANT_TRACK=fft_frame_track_bad_keep --top frame_keep_equiv fft_frame_track.sv mutant.sv frame_keep_equiv.sv
prep -top frame_keep_equiv
flatten
# both copies start from zeros
setundef -zero -init

[files]
rtl/fft_frame_track.sv
tests/formal/frame_keep_equiv.sv
twiddle2_keep: mutant.sv build/formal/twiddle2_keep.sv
bad_keep: mutant.sv build/formal/bad_keep.sv
