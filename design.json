{
  "top": "rxcorr",
  "files": [
    "rtl/rxc_sync.sv",
    "rtl/rxc_clock_mux.sv",
    "rtl/rxc_clock_delay.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_divider.sv",
    "rtl/rxc_clocks.sv",
    "rtl/rxc_reset_ctrl.sv",
    "rtl/rxc_ring.sv",
    "rtl/rxc_settings.sv",
    "rtl/rxc_fir.sv",
    "rtl/rxc_demod.sv",
    "rtl/rxc_ram_store.sv",
    "rtl/rxc_bf_delays.sv",
    "rtl/rxc_bf_partial.sv",
    "rtl/rxc_bf_interp.sv",
    "rtl/rxc_bf_weight.sv",
    "rtl/rxc_beamformer.sv",
    "rtl/rxc_ram_delay1.sv",
    "rtl/rxc_ram_delay2.sv",
    "rtl/rxc_ram_delay4.sv",
    "rtl/rxc_ram_delay8.sv",
    "rtl/rxc_cor_stage.sv",
    "rtl/rxc_correlator.sv",
    "rtl/rxc_dec_filter.sv",
    "rtl/rxc_dec_queue.sv",
    "rtl/rxc_decimator.sv",
    "rtl/rxc_ram_line.sv",
    "rtl/rxc_acc_cordic.sv",
    "rtl/rxc_accumulator.sv",
    "rtl/rxcorr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_f",
      "period_ns": 0.78125,
      "target_ns": 0.78125
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rxcorr",
    "files": [
      "tb/models/AO22x2_ASAP7_75t_R.sv",
      "tb/models/BUFx2_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/INVx2_ASAP7_75t_R.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "model/rxcorr_model.sv",
      "tb/rxcorr_stimulus_pkg.sv",
      "tb/tb_rxcorr.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=divider",
      "+test=intervals",
      "+test=conflicts",
      "+test=resets",
      "+test=handshake",
      "+test=cancel",
      "+test=apply",
      "+test=delays",
      "+test=saturation",
      "+test=testmode",
      "+test=mute"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxcorr_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxcorr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
