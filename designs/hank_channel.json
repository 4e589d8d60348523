{
  "top": "hank_channel",
  "files": [
    "rtl/adaptation_loop.sv",
    "rtl/apply_sum.sv",
    "rtl/channel_sequencer.sv",
    "rtl/coefficient_store.sv",
    "rtl/combining_pass.sv",
    "rtl/input_fifo.sv",
    "rtl/multiplier.sv",
    "rtl/multiplier_bank.sv",
    "rtl/parameter_sets.sv",
    "rtl/spectra_store.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/hank_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.88889, "target_ns": 0.88889}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "hank_pdc_tb",
    "instance": "dut.u_channel0",
    "files": [
      "rtl/axil_registers.sv",
      "rtl/chirp_statistics.sv",
      "rtl/clock_gate.sv",
      "rtl/config_transfer.sv",
      "rtl/output_reorder.sv",
      "rtl/power_control.sv",
      "rtl/register_readout.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x256.sv",
      "rtl/stat_divider.sv",
      "rtl/stream_distribution.sv",
      "rtl/stream_egress.sv",
      "rtl/stream_ingress.sv",
      "rtl/hank_pdc.sv",
      "tb/hank_pdc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=one_channel", "+test=stalls +seed=1", "+test=resets +seed=2", "+test=commands +seed=3", "+test=registers", "+test=channels", "+test=flush_abort", "+test=length", "+test=params", "+test=angles"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hank_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/hank_channel.sdc"]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
