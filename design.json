{
  "top": "aisle_demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/acq_track.sv",
    "rtl/aisle_demod.sv",
    "rtl/chan_est.sv",
    "rtl/chest_smooth.sv",
    "rtl/chest_staging.sv",
    "rtl/chest_update.sv",
    "rtl/clock_gate.sv",
    "rtl/demap_booth.sv",
    "rtl/demap_csa.sv",
    "rtl/demap_noise.sv",
    "rtl/demap_recode.sv",
    "rtl/demap_soft.sv",
    "rtl/demap_square.sv",
    "rtl/demapper.sv",
    "rtl/fft256.sv",
    "rtl/fft_booth_digits.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_csa_tree.sv",
    "rtl/fft_multiplier.sv",
    "rtl/front_adder_tree.sv",
    "rtl/front_control.sv",
    "rtl/front_end.sv",
    "rtl/front_fifo.sv",
    "rtl/front_interp.sv",
    "rtl/front_multiplier.sv",
    "rtl/front_rotator.sv",
    "rtl/gate_ctrl.sv",
    "rtl/gate_ctrl_reg.sv",
    "rtl/out_packer.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_dsp_port.sv",
    "rtl/ring_node.sv",
    "rtl/sincos_pipe.sv",
    "rtl/sincos_rom.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/track_acquire.sv",
    "rtl/track_cordic.sv",
    "rtl/track_loop.sv",
    "rtl/track_ls_arbiter.sv",
    "rtl/track_phase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fe",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aisle_demod_tb",
    "files": [
      "tb/aisle_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=scan",
      "+test=backpressure +seed=1",
      "+test=tags",
      "+test=malformed",
      "+test=sync",
      "+test=busy",
      "+test=gates +seed=1",
      "+test=ring +seed=1",
      "+test=reset_fe +seed=1",
      "+test=reset_dsp +seed=1",
      "+test=reset_ring +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demod.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aisle_demod/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of an All-CMOS 802.11a Wireless LAN Chipset"
    ]
  }
}
