include = "signoff/hank_pdc.limits.toml"
design = "designs/hank_pdc.json"

# clk_cfg is divided outside from the clk_core source, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/hank_pdc/1_synth.v"
odb = "build/hank_pdc/final.odb"
gds = "build/hank_pdc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hank_pdc_func.sdc", "constraints/hank_pdc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hank_pdc_shift.sdc"]

# Other ports in functional use: scan_in runs straight to the partitions, and scan_out
# shows only the chain tails outside shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift the tester drives and strobes every pin 3 ns from its clock edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside pins, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds the resets for the whole shift"

[[macro]]
name = "fakeram7_256x256"

# Inside each hank_channel
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "hank_channel"
lef = "build/hank_channel/abstract/hank_channel.lef"
gds = "build/hank_channel/final.gds"
lib = { slow = "build/hank_channel/abstract/hank_channel_slow.lib", typical = "build/hank_channel/abstract/hank_channel_typical.lib", fast = "build/hank_channel/abstract/hank_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

# Bump feed points: an estimate for an outline of about 583 x 198 um, until the top's grid is drawn.
# VDD bumps sit on a 50 um grid from (25, 25) and VSS bumps 25 um off in both axes. Each bump gets
# a point at its centre and 6 um to either side, across the M9 straps under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 19.0, 25.0], ["M9", 25.0, 25.0], ["M9", 31.0, 25.0],
    ["M9", 69.0, 25.0], ["M9", 75.0, 25.0], ["M9", 81.0, 25.0],
    ["M9", 119.0, 25.0], ["M9", 125.0, 25.0], ["M9", 131.0, 25.0],
    ["M9", 169.0, 25.0], ["M9", 175.0, 25.0], ["M9", 181.0, 25.0],
    ["M9", 219.0, 25.0], ["M9", 225.0, 25.0], ["M9", 231.0, 25.0],
    ["M9", 269.0, 25.0], ["M9", 275.0, 25.0], ["M9", 281.0, 25.0],
    ["M9", 319.0, 25.0], ["M9", 325.0, 25.0], ["M9", 331.0, 25.0],
    ["M9", 369.0, 25.0], ["M9", 375.0, 25.0], ["M9", 381.0, 25.0],
    ["M9", 419.0, 25.0], ["M9", 425.0, 25.0], ["M9", 431.0, 25.0],
    ["M9", 469.0, 25.0], ["M9", 475.0, 25.0], ["M9", 481.0, 25.0],
    ["M9", 519.0, 25.0], ["M9", 525.0, 25.0], ["M9", 531.0, 25.0],
    ["M9", 569.0, 25.0], ["M9", 575.0, 25.0], ["M9", 581.0, 25.0],
    ["M9", 19.0, 75.0], ["M9", 25.0, 75.0], ["M9", 31.0, 75.0],
    ["M9", 69.0, 75.0], ["M9", 75.0, 75.0], ["M9", 81.0, 75.0],
    ["M9", 119.0, 75.0], ["M9", 125.0, 75.0], ["M9", 131.0, 75.0],
    ["M9", 169.0, 75.0], ["M9", 175.0, 75.0], ["M9", 181.0, 75.0],
    ["M9", 219.0, 75.0], ["M9", 225.0, 75.0], ["M9", 231.0, 75.0],
    ["M9", 269.0, 75.0], ["M9", 275.0, 75.0], ["M9", 281.0, 75.0],
    ["M9", 319.0, 75.0], ["M9", 325.0, 75.0], ["M9", 331.0, 75.0],
    ["M9", 369.0, 75.0], ["M9", 375.0, 75.0], ["M9", 381.0, 75.0],
    ["M9", 419.0, 75.0], ["M9", 425.0, 75.0], ["M9", 431.0, 75.0],
    ["M9", 469.0, 75.0], ["M9", 475.0, 75.0], ["M9", 481.0, 75.0],
    ["M9", 519.0, 75.0], ["M9", 525.0, 75.0], ["M9", 531.0, 75.0],
    ["M9", 569.0, 75.0], ["M9", 575.0, 75.0], ["M9", 581.0, 75.0],
    ["M9", 19.0, 125.0], ["M9", 25.0, 125.0], ["M9", 31.0, 125.0],
    ["M9", 69.0, 125.0], ["M9", 75.0, 125.0], ["M9", 81.0, 125.0],
    ["M9", 119.0, 125.0], ["M9", 125.0, 125.0], ["M9", 131.0, 125.0],
    ["M9", 169.0, 125.0], ["M9", 175.0, 125.0], ["M9", 181.0, 125.0],
    ["M9", 219.0, 125.0], ["M9", 225.0, 125.0], ["M9", 231.0, 125.0],
    ["M9", 269.0, 125.0], ["M9", 275.0, 125.0], ["M9", 281.0, 125.0],
    ["M9", 319.0, 125.0], ["M9", 325.0, 125.0], ["M9", 331.0, 125.0],
    ["M9", 369.0, 125.0], ["M9", 375.0, 125.0], ["M9", 381.0, 125.0],
    ["M9", 419.0, 125.0], ["M9", 425.0, 125.0], ["M9", 431.0, 125.0],
    ["M9", 469.0, 125.0], ["M9", 475.0, 125.0], ["M9", 481.0, 125.0],
    ["M9", 519.0, 125.0], ["M9", 525.0, 125.0], ["M9", 531.0, 125.0],
    ["M9", 569.0, 125.0], ["M9", 575.0, 125.0], ["M9", 581.0, 125.0],
    ["M9", 19.0, 175.0], ["M9", 25.0, 175.0], ["M9", 31.0, 175.0],
    ["M9", 69.0, 175.0], ["M9", 75.0, 175.0], ["M9", 81.0, 175.0],
    ["M9", 119.0, 175.0], ["M9", 125.0, 175.0], ["M9", 131.0, 175.0],
    ["M9", 169.0, 175.0], ["M9", 175.0, 175.0], ["M9", 181.0, 175.0],
    ["M9", 219.0, 175.0], ["M9", 225.0, 175.0], ["M9", 231.0, 175.0],
    ["M9", 269.0, 175.0], ["M9", 275.0, 175.0], ["M9", 281.0, 175.0],
    ["M9", 319.0, 175.0], ["M9", 325.0, 175.0], ["M9", 331.0, 175.0],
    ["M9", 369.0, 175.0], ["M9", 375.0, 175.0], ["M9", 381.0, 175.0],
    ["M9", 419.0, 175.0], ["M9", 425.0, 175.0], ["M9", 431.0, 175.0],
    ["M9", 469.0, 175.0], ["M9", 475.0, 175.0], ["M9", 481.0, 175.0],
    ["M9", 519.0, 175.0], ["M9", 525.0, 175.0], ["M9", 531.0, 175.0],
    ["M9", 569.0, 175.0], ["M9", 575.0, 175.0], ["M9", 581.0, 175.0],
]
sources.VSS = [
    ["M9", 44.0, 50.0], ["M9", 50.0, 50.0], ["M9", 56.0, 50.0],
    ["M9", 94.0, 50.0], ["M9", 100.0, 50.0], ["M9", 106.0, 50.0],
    ["M9", 144.0, 50.0], ["M9", 150.0, 50.0], ["M9", 156.0, 50.0],
    ["M9", 194.0, 50.0], ["M9", 200.0, 50.0], ["M9", 206.0, 50.0],
    ["M9", 244.0, 50.0], ["M9", 250.0, 50.0], ["M9", 256.0, 50.0],
    ["M9", 294.0, 50.0], ["M9", 300.0, 50.0], ["M9", 306.0, 50.0],
    ["M9", 344.0, 50.0], ["M9", 350.0, 50.0], ["M9", 356.0, 50.0],
    ["M9", 394.0, 50.0], ["M9", 400.0, 50.0], ["M9", 406.0, 50.0],
    ["M9", 444.0, 50.0], ["M9", 450.0, 50.0], ["M9", 456.0, 50.0],
    ["M9", 494.0, 50.0], ["M9", 500.0, 50.0], ["M9", 506.0, 50.0],
    ["M9", 544.0, 50.0], ["M9", 550.0, 50.0], ["M9", 556.0, 50.0],
    ["M9", 44.0, 100.0], ["M9", 50.0, 100.0], ["M9", 56.0, 100.0],
    ["M9", 94.0, 100.0], ["M9", 100.0, 100.0], ["M9", 106.0, 100.0],
    ["M9", 144.0, 100.0], ["M9", 150.0, 100.0], ["M9", 156.0, 100.0],
    ["M9", 194.0, 100.0], ["M9", 200.0, 100.0], ["M9", 206.0, 100.0],
    ["M9", 244.0, 100.0], ["M9", 250.0, 100.0], ["M9", 256.0, 100.0],
    ["M9", 294.0, 100.0], ["M9", 300.0, 100.0], ["M9", 306.0, 100.0],
    ["M9", 344.0, 100.0], ["M9", 350.0, 100.0], ["M9", 356.0, 100.0],
    ["M9", 394.0, 100.0], ["M9", 400.0, 100.0], ["M9", 406.0, 100.0],
    ["M9", 444.0, 100.0], ["M9", 450.0, 100.0], ["M9", 456.0, 100.0],
    ["M9", 494.0, 100.0], ["M9", 500.0, 100.0], ["M9", 506.0, 100.0],
    ["M9", 544.0, 100.0], ["M9", 550.0, 100.0], ["M9", 556.0, 100.0],
    ["M9", 44.0, 150.0], ["M9", 50.0, 150.0], ["M9", 56.0, 150.0],
    ["M9", 94.0, 150.0], ["M9", 100.0, 150.0], ["M9", 106.0, 150.0],
    ["M9", 144.0, 150.0], ["M9", 150.0, 150.0], ["M9", 156.0, 150.0],
    ["M9", 194.0, 150.0], ["M9", 200.0, 150.0], ["M9", 206.0, 150.0],
    ["M9", 244.0, 150.0], ["M9", 250.0, 150.0], ["M9", 256.0, 150.0],
    ["M9", 294.0, 150.0], ["M9", 300.0, 150.0], ["M9", 306.0, 150.0],
    ["M9", 344.0, 150.0], ["M9", 350.0, 150.0], ["M9", 356.0, 150.0],
    ["M9", 394.0, 150.0], ["M9", 400.0, 150.0], ["M9", 406.0, 150.0],
    ["M9", 444.0, 150.0], ["M9", 450.0, 150.0], ["M9", 456.0, 150.0],
    ["M9", 494.0, 150.0], ["M9", 500.0, 150.0], ["M9", 506.0, 150.0],
    ["M9", 544.0, 150.0], ["M9", 550.0, 150.0], ["M9", 556.0, 150.0],
]
