{
  "top": "chn_part",
  "files": [
    "build/meco/rtl/degu_pkg.sv",
    "build/meco/rtl/chn_part.sv",
    "build/meco/rtl/clock_gate.sv",
    "build/meco/rtl/elastic_buf.sv",
    "build/meco/rtl/eq_coef_port.sv",
    "build/meco/rtl/eq_mult.sv",
    "build/meco/rtl/fft64.sv",
    "build/meco/rtl/fft_bf2i.sv",
    "build/meco/rtl/fft_bf2i_sram.sv",
    "build/meco/rtl/fft_bf2ii.sv",
    "build/meco/rtl/fft_frame_track.sv",
    "build/meco/rtl/fft_twiddle.sv",
    "build/meco/rtl/fft_twiddle_rom.sv",
    "build/meco/rtl/frame_reorder.sv",
    "build/meco/rtl/lane_block_lock.sv",
    "build/meco/rtl/lane_descrambler.sv",
    "build/meco/rtl/lane_rx.sv",
    "build/meco/rtl/leak_eq.sv",
    "build/meco/rtl/pfb_fir.sv",
    "build/meco/rtl/pfb_tap_mult.sv",
    "build/meco/rtl/reset_sync.sv",
    "build/meco/rtl/sram_1p_128x64.sv",
    "build/meco/rtl/sram_2p_128x64.sv",
    "build/meco/rtl/sram_2p_32x46.sv",
    "build/meco/rtl/sram_2p_64x64.sv",
    "build/meco/rtl/sync_2ff.sv"
  ],
  "inc": [
    "build/meco/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "lane_clk",
      "period_ns": 3.55556,
      "target_ns": 3.55556
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "degu_chn_tb",
    "files": [
      "build/meco/rtl/degu_pkg.sv",
      "build/meco/rtl/ahb_regs.sv",
      "build/meco/rtl/align_ctrl.sv",
      "build/meco/rtl/capture.sv",
      "build/meco/rtl/coef_store.sv",
      "build/meco/rtl/core_regs.sv",
      "build/meco/rtl/degu_chn.sv",
      "build/meco/rtl/lane_port.sv",
      "build/meco/rtl/out_merge.sv",
      "build/meco/rtl/sram_1p_256x64.sv",
      "build/meco/tb/tb_ahb_master.sv",
      "build/meco/tb/tb_lane_driver.sv",
      "build/meco/tb/degu_chn_tb.sv"
    ],
    "inc": [
      "build/meco/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=reset_open",
      "+test=lane_errors",
      "+test=window",
      "+test=coef",
      "+test=drift",
      "+test=eq_saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/degu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chn_part/config.mk",
    "sdc": [
      "constraints/chn_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Highly-Multiplexed Superconducting Detector Readout: Approachable High-Speed FPGA Design"
    ]
  }
}
