{
  "top": "hank_pdc",
  "files": [
    "rtl/adaptation_loop.sv",
    "rtl/apply_sum.sv",
    "rtl/axil_registers.sv",
    "rtl/channel_sequencer.sv",
    "rtl/chirp_statistics.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_store.sv",
    "rtl/combining_pass.sv",
    "rtl/config_transfer.sv",
    "rtl/input_fifo.sv",
    "rtl/multiplier.sv",
    "rtl/multiplier_bank.sv",
    "rtl/output_reorder.sv",
    "rtl/parameter_sets.sv",
    "rtl/power_control.sv",
    "rtl/register_readout.sv",
    "rtl/reset_sync.sv",
    "rtl/spectra_store.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/stat_divider.sv",
    "rtl/stream_distribution.sv",
    "rtl/stream_egress.sv",
    "rtl/stream_ingress.sv",
    "rtl/hank_channel.sv",
    "rtl/hank_pdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "clk_cfg", "period_ns": 1.77778, "target_ns": 1.77778}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hank_pdc_tb",
    "files": ["tb/hank_pdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=one_channel", "+test=stalls +seed=1", "+test=resets +seed=2", "+test=commands +seed=3", "+test=registers", "+test=channels", "+test=flush_abort", "+test=length", "+test=params", "+test=angles"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hank_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x256", "hank_channel"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/hank_pdc.sdc"]
  },
  "goal": {
    "figure": "bench_output_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
