{
  "top": "bwl_channel",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1r1w_32x46.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/half_band_datapath.sv",
    "rtl/polyphase_decimator.sv",
    "rtl/octave_decimator.sv",
    "rtl/fir_lane.sv",
    "rtl/long_fir.sv",
    "rtl/octave_interpolator.sv",
    "rtl/polyphase_interpolator.sv",
    "rtl/channel_sequencer.sv",
    "rtl/bwl_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bwl_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/adc_capture.sv",
      "rtl/register_port.sv",
      "rtl/coefficient_bridge.sv",
      "rtl/bypass_select.sv",
      "rtl/deskew.sv",
      "rtl/sample_shifter.sv",
      "rtl/acquisition_output.sv",
      "rtl/bwl_top.sv",
      "tb/bwl_reference_pkg.sv",
      "tb/bwl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=bypass",
      "+test=deskew",
      "+test=regport",
      "+test=reset_dsp",
      "+test=reset_reg",
      "+test=reconfig",
      "+test=phase",
      "+test=saturation",
      "+test=restart_fill"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/plan.rst",
  "model": "model/bwl_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bwl_channel.mk",
    "sdc": [
      "constraints/bwl_channel.flow.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multirate filter bank structure"
    ]
  }
}
