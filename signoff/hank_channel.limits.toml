# Hank-PDC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned 24,000 cells; the ceiling is twice that
cells = 48000

# 3% at 1.25 times full load is 2.4% at full load, shared 0.6% here and 1.8% at the top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at the full-load access rate, for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
