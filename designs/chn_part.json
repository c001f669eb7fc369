{
  "top": "chn_part",
  "files": [
    "rtl/degu_pkg.sv",
    "rtl/chn_part.sv",
    "rtl/clock_gate.sv",
    "rtl/elastic_buf.sv",
    "rtl/eq_coef_port.sv",
    "rtl/eq_mult.sv",
    "rtl/fft64.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2i_sram.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_frame_track.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/frame_reorder.sv",
    "rtl/lane_block_lock.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_rx.sv",
    "rtl/leak_eq.sv",
    "rtl/pfb_fir.sv",
    "rtl/pfb_tap_mult.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_32x46.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [
    "rtl"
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
      "rtl/degu_pkg.sv",
      "rtl/ahb_regs.sv",
      "rtl/align_ctrl.sv",
      "rtl/capture.sv",
      "rtl/coef_store.sv",
      "rtl/core_regs.sv",
      "rtl/degu_chn.sv",
      "rtl/lane_port.sv",
      "rtl/out_merge.sv",
      "rtl/sram_1p_256x64.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_lane_driver.sv",
      "tb/degu_chn_tb.sv"
    ],
    "inc": [
      "rtl"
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
