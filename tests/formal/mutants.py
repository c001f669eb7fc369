#!/usr/bin/env python3
"""Writes the RTL of one mutant, as renamed copies of the modules on its instance path."""
import re
import sys
from pathlib import Path

# Each mutant lists the modules to copy, innermost first: the file, the module, and the text
# changes in it. A change of an instance's type names the copy made just before it.
MUTANTS = {
    # the second twiddle's frame tracker: its keep register inverted after the frame_next mux
    "twiddle2_keep": [
        ("rtl/fft_frame_track.sv", "fft_frame_track", [
            ("      if (frame_next) begin\n        keep <= keep_in;\n      end\n",
             "      keep <= !(frame_next ? keep_in : keep);\n")]),
        ("rtl/fft_twiddle.sv", "fft_twiddle", [
            ("  fft_frame_track #(", "  fft_frame_track_twiddle2_keep #(")]),
        ("rtl/fft64.sv", "fft64", [
            ("  fft_twiddle #(\n    .BLOCK(16),", "  fft_twiddle_twiddle2_keep #(\n    .BLOCK(16),")]),
    ],
    # the FFT output gate enable with the reset term inverted
    "out_gate": [
        ("rtl/fft64.sv", "fft64", [
            ("    .enable   (load | !rst_n),", "    .enable   (load | rst_n),")]),
    ],
    # bit 3 of the FIR branch counter's reset value inverted
    "fir_branch": [
        ("rtl/pfb_fir.sv", "pfb_fir", [
            ("      branch <= 6'd63;", "      branch <= 6'd55;")]),
    ],
    # bad inputs, each seen at the outputs: the frame keep bit inverted where it is taken, the
    # output registers loaded in the wrong cycle of the slot, a reorder that writes in every
    # cycle, the branch counter restarting at 1
    "bad_keep": [
        ("rtl/fft_frame_track.sv", "fft_frame_track", [
            ("        keep <= keep_in;\n", "        keep <= !keep_in;\n")]),
        ("rtl/fft_twiddle.sv", "fft_twiddle", [
            ("  fft_frame_track #(", "  fft_frame_track_bad_keep #(")]),
        ("rtl/fft64.sv", "fft64", [
            ("  fft_twiddle #(\n    .BLOCK(16),", "  fft_twiddle_bad_keep #(\n    .BLOCK(16),")]),
    ],
    "bad_out_gate": [
        ("rtl/fft64.sv", "fft64", [
            ("    .enable   (load | !rst_n),", "    .enable   (!load | !rst_n),")]),
    ],
    "bad_reorder": [
        ("rtl/frame_reorder.sv", "frame_reorder", [
            ("    .write_en  (in_valid & mem_en),", "    .write_en  (mem_en),")]),
    ],
    "bad_branch": [
        ("rtl/pfb_fir.sv", "pfb_fir", [
            ("      branch <= in_first ? 6'd0 : branch + 6'd1;", "      branch <= in_first ? 6'd1 : branch + 6'd1;")]),
    ],
}


def module_text(source, module):
    match = re.search(rf"^module {module}\b.*?^endmodule\b", source, re.S | re.M)
    if not match:
        sys.exit(f"mutants: module {module} not found")
    return match.group(0)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutants.py {{{'|'.join(MUTANTS)}}} OUT.sv")
    name = sys.argv[1]
    copies = []
    for path, module, changes in MUTANTS[name]:
        text = module_text(Path(path).read_text(), module)
        text = text.replace(f"module {module}", f"module {module}_{name}", 1)
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"mutants: {path}: {old.strip()!r} found {text.count(old)} times, expected once")
            text = text.replace(old, new)
        copies.append(f"// {path}, {module}, mutant {name}\n{text}\n")
    Path(sys.argv[2]).write_text("".join(copies))


if __name__ == "__main__":
    main()
