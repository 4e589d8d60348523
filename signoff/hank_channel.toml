include = "signoff/hank_channel.limits.toml"
design = "designs/hank_channel.json"

[files]
synth = "build/hank_channel/1_synth.v"
odb = "build/hank_channel/final.odb"
gds = "build/hank_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hank_channel_func.sdc", "constraints/hank_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hank_channel_shift.sdc"]

# Every port is registered at its pin, and the top's side gets 70% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional outputs keep 70% for the top's side; scan_out alone falls under the entry above
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_credit"
modes = ["func"]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The reorder SRAM of the top, for the top's bench that tests this partition
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"
