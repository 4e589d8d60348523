# Hank-PDC top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned 14,000 cells of the top's own; the ceiling is twice that
cells = 28000

# 3% at 1.25 times full load is 2.4% at full load, shared 1.8% here and 0.6% in each partition
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at the full-load access rate, for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 4.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Spectra in, west: the range FFT drives without retiming (65%)
[[timing.port]]
name = "s_axis_in*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Combined out, east, to the detection engine
[[timing.port]]
name = "m_axis_out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, north, on clk_cfg
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One combined bin a cycle, sustained, from the full-load workload
[[goal]]
figure = "bench_output_bins_per_kcycle"
min = 995
