{
  "top": "fde_beam",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_twiddle_pkg.sv",
    "rtl/fde_beam.sv",
    "rtl/fde_beam_capture.sv",
    "rtl/fde_beam_init.sv",
    "rtl/fde_beam_out.sv",
    "rtl/fde_beam_ring.sv",
    "rtl/fde_beam_seq.sv",
    "rtl/fde_beam_weights.sv",
    "rtl/fde_butterfly.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_cmul.sv",
    "rtl/fde_sram_128x64.sv",
    "rtl/fde_sram_64x28.sv",
    "rtl/fde_xform.sv",
    "rtl/fde_xform_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "rtl/fde_adapt.sv",
      "rtl/fde_adapt_chan.sv",
      "rtl/fde_adapt_coef.sv",
      "rtl/fde_adapt_error.sv",
      "rtl/fde_adapt_init.sv",
      "rtl/fde_adapt_send.sv",
      "rtl/fde_adapt_seq.sv",
      "rtl/fde_adapt_spectrum.sv",
      "rtl/fde_adapt_taps.sv",
      "rtl/fde_ahb.sv",
      "rtl/fde_capture.sv",
      "rtl/fde_error.sv",
      "rtl/fde_frame.sv",
      "rtl/fde_framer.sv",
      "rtl/fde_handshake.sv",
      "rtl/fde_refdelay.sv",
      "rtl/fde_regs.sv",
      "rtl/fde_reset_sync.sv",
      "rtl/fde_revision.sv",
      "rtl/fde_sram_256x128.sv",
      "rtl/fde_sram_256x34.sv",
      "rtl/fde_sram_256x64.sv",
      "rtl/fde_sync.sv",
      "rtl/fde_top.sv",
      "model/cells/TIEHIx1_ASAP7_75t_R.sv",
      "model/cells/TIELOx1_ASAP7_75t_R.sv",
      "tb/fde_tb_ahb.sv",
      "tb/fde_tb_source.sv",
      "tb/fde_tb_sink.sv",
      "tb/fde_tb_txchain.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=align0",
      "+test=align300",
      "+test=align511",
      "+test=ahb",
      "+test=stream",
      "+test=lpbk",
      "+test=step",
      "+test=reset",
      "+test=reset_sweep",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2"
    ],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model.py",
  "macros": [
    {
      "name": "fakeram7_64x28",
      "model": "tb/models/fakeram7_64x28.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_256x34",
      "model": "tb/models/fakeram7_256x34.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_beam.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
