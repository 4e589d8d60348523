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

# Other ports in functional use: scan_in only feeds chain heads and scan_out shows only
# chain tails outside shift, so both keep a nominal budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.100]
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

# The interface ignores these AXI4-Lite inputs: registers are word addressed, the protection
# bits have no meaning here, and no writable field reaches above bit 24 (NOISE_WINDOW's last bin)
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
    "s_axil_arprot", "s_axil_awprot", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
    "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "word-addressed registers, no protection levels, and no writable bit above 24 (interface, AXI4-Lite)"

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

# Bump feed points of the drawn grid on the 628.56 x 209.52 um die, written by
# 'openroad -python -exit flow/bumps.py build/hank_pdc/final.odb OUT'. Each rail's bumps are
# 50 um apart, VSS 25 um off VDD in both axes, with VDD bumps centred on VDD M9 straps.
# Each bump feeds the M9 straps under its 16 um pad at its centre and 6 um to either side.
[power]
sources.VDD = [
    ["M9", 13.520, 11.260], ["M9", 13.520, 17.260], ["M9", 13.520, 23.260],
    ["M9", 63.520, 11.260], ["M9", 63.520, 17.260], ["M9", 63.520, 23.260],
    ["M9", 113.520, 11.260], ["M9", 113.520, 17.260], ["M9", 113.520, 23.260],
    ["M9", 163.520, 11.260], ["M9", 163.520, 17.260], ["M9", 163.520, 23.260],
    ["M9", 213.520, 11.260], ["M9", 213.520, 17.260], ["M9", 213.520, 23.260],
    ["M9", 263.520, 11.260], ["M9", 263.520, 17.260], ["M9", 263.520, 23.260],
    ["M9", 313.520, 11.260], ["M9", 313.520, 17.260], ["M9", 313.520, 23.260],
    ["M9", 363.520, 11.260], ["M9", 363.520, 17.260], ["M9", 363.520, 23.260],
    ["M9", 413.520, 11.260], ["M9", 413.520, 17.260], ["M9", 413.520, 23.260],
    ["M9", 463.520, 11.260], ["M9", 463.520, 17.260], ["M9", 463.520, 23.260],
    ["M9", 513.520, 11.260], ["M9", 513.520, 17.260], ["M9", 513.520, 23.260],
    ["M9", 563.520, 11.260], ["M9", 563.520, 17.260], ["M9", 563.520, 23.260],
    ["M9", 613.520, 11.260], ["M9", 613.520, 17.260], ["M9", 613.520, 23.260],
    ["M9", 13.520, 61.260], ["M9", 13.520, 67.260], ["M9", 13.520, 73.260],
    ["M9", 63.520, 61.260], ["M9", 63.520, 67.260], ["M9", 63.520, 73.260],
    ["M9", 113.520, 61.260], ["M9", 113.520, 67.260], ["M9", 113.520, 73.260],
    ["M9", 163.520, 61.260], ["M9", 163.520, 67.260], ["M9", 163.520, 73.260],
    ["M9", 213.520, 61.260], ["M9", 213.520, 67.260], ["M9", 213.520, 73.260],
    ["M9", 263.520, 61.260], ["M9", 263.520, 67.260], ["M9", 263.520, 73.260],
    ["M9", 313.520, 61.260], ["M9", 313.520, 67.260], ["M9", 313.520, 73.260],
    ["M9", 363.520, 61.260], ["M9", 363.520, 67.260], ["M9", 363.520, 73.260],
    ["M9", 413.520, 61.260], ["M9", 413.520, 67.260], ["M9", 413.520, 73.260],
    ["M9", 463.520, 61.260], ["M9", 463.520, 67.260], ["M9", 463.520, 73.260],
    ["M9", 513.520, 61.260], ["M9", 513.520, 67.260], ["M9", 513.520, 73.260],
    ["M9", 563.520, 61.260], ["M9", 563.520, 67.260], ["M9", 563.520, 73.260],
    ["M9", 613.520, 61.260], ["M9", 613.520, 67.260], ["M9", 613.520, 73.260],
    ["M9", 13.520, 111.260], ["M9", 13.520, 117.260], ["M9", 13.520, 123.260],
    ["M9", 63.520, 111.260], ["M9", 63.520, 117.260], ["M9", 63.520, 123.260],
    ["M9", 113.520, 111.260], ["M9", 113.520, 117.260], ["M9", 113.520, 123.260],
    ["M9", 163.520, 111.260], ["M9", 163.520, 117.260], ["M9", 163.520, 123.260],
    ["M9", 213.520, 111.260], ["M9", 213.520, 117.260], ["M9", 213.520, 123.260],
    ["M9", 263.520, 111.260], ["M9", 263.520, 117.260], ["M9", 263.520, 123.260],
    ["M9", 313.520, 111.260], ["M9", 313.520, 117.260], ["M9", 313.520, 123.260],
    ["M9", 363.520, 111.260], ["M9", 363.520, 117.260], ["M9", 363.520, 123.260],
    ["M9", 413.520, 111.260], ["M9", 413.520, 117.260], ["M9", 413.520, 123.260],
    ["M9", 463.520, 111.260], ["M9", 463.520, 117.260], ["M9", 463.520, 123.260],
    ["M9", 513.520, 111.260], ["M9", 513.520, 117.260], ["M9", 513.520, 123.260],
    ["M9", 563.520, 111.260], ["M9", 563.520, 117.260], ["M9", 563.520, 123.260],
    ["M9", 613.520, 111.260], ["M9", 613.520, 117.260], ["M9", 613.520, 123.260],
    ["M9", 13.520, 161.260], ["M9", 13.520, 167.260], ["M9", 13.520, 173.260],
    ["M9", 63.520, 161.260], ["M9", 63.520, 167.260], ["M9", 63.520, 173.260],
    ["M9", 113.520, 161.260], ["M9", 113.520, 167.260], ["M9", 113.520, 173.260],
    ["M9", 163.520, 161.260], ["M9", 163.520, 167.260], ["M9", 163.520, 173.260],
    ["M9", 213.520, 161.260], ["M9", 213.520, 167.260], ["M9", 213.520, 173.260],
    ["M9", 263.520, 161.260], ["M9", 263.520, 167.260], ["M9", 263.520, 173.260],
    ["M9", 313.520, 161.260], ["M9", 313.520, 167.260], ["M9", 313.520, 173.260],
    ["M9", 363.520, 161.260], ["M9", 363.520, 167.260], ["M9", 363.520, 173.260],
    ["M9", 413.520, 161.260], ["M9", 413.520, 167.260], ["M9", 413.520, 173.260],
    ["M9", 463.520, 161.260], ["M9", 463.520, 167.260], ["M9", 463.520, 173.260],
    ["M9", 513.520, 161.260], ["M9", 513.520, 167.260], ["M9", 513.520, 173.260],
    ["M9", 563.520, 161.260], ["M9", 563.520, 167.260], ["M9", 563.520, 173.260],
    ["M9", 613.520, 161.260], ["M9", 613.520, 167.260], ["M9", 613.520, 173.260],
]
sources.VSS = [
    ["M9", 35.320, 36.260], ["M9", 35.320, 42.260], ["M9", 35.320, 48.260],
    ["M9", 85.320, 36.260], ["M9", 85.320, 42.260], ["M9", 85.320, 48.260],
    ["M9", 135.320, 36.260], ["M9", 135.320, 42.260], ["M9", 135.320, 48.260],
    ["M9", 185.320, 36.260], ["M9", 185.320, 42.260], ["M9", 185.320, 48.260],
    ["M9", 235.320, 36.260], ["M9", 235.320, 42.260], ["M9", 235.320, 48.260],
    ["M9", 285.320, 36.260], ["M9", 285.320, 42.260], ["M9", 285.320, 48.260],
    ["M9", 335.320, 36.260], ["M9", 335.320, 42.260], ["M9", 335.320, 48.260],
    ["M9", 385.320, 36.260], ["M9", 385.320, 42.260], ["M9", 385.320, 48.260],
    ["M9", 435.320, 36.260], ["M9", 435.320, 42.260], ["M9", 435.320, 48.260],
    ["M9", 485.320, 36.260], ["M9", 485.320, 42.260], ["M9", 485.320, 48.260],
    ["M9", 535.320, 36.260], ["M9", 535.320, 42.260], ["M9", 535.320, 48.260],
    ["M9", 585.320, 36.260], ["M9", 585.320, 42.260], ["M9", 585.320, 48.260],
    ["M9", 35.320, 86.260], ["M9", 35.320, 92.260], ["M9", 35.320, 98.260],
    ["M9", 85.320, 86.260], ["M9", 85.320, 92.260], ["M9", 85.320, 98.260],
    ["M9", 135.320, 86.260], ["M9", 135.320, 92.260], ["M9", 135.320, 98.260],
    ["M9", 185.320, 86.260], ["M9", 185.320, 92.260], ["M9", 185.320, 98.260],
    ["M9", 235.320, 86.260], ["M9", 235.320, 92.260], ["M9", 235.320, 98.260],
    ["M9", 285.320, 86.260], ["M9", 285.320, 92.260], ["M9", 285.320, 98.260],
    ["M9", 335.320, 86.260], ["M9", 335.320, 92.260], ["M9", 335.320, 98.260],
    ["M9", 385.320, 86.260], ["M9", 385.320, 92.260], ["M9", 385.320, 98.260],
    ["M9", 435.320, 86.260], ["M9", 435.320, 92.260], ["M9", 435.320, 98.260],
    ["M9", 485.320, 86.260], ["M9", 485.320, 92.260], ["M9", 485.320, 98.260],
    ["M9", 535.320, 86.260], ["M9", 535.320, 92.260], ["M9", 535.320, 98.260],
    ["M9", 585.320, 86.260], ["M9", 585.320, 92.260], ["M9", 585.320, 98.260],
    ["M9", 35.320, 136.260], ["M9", 35.320, 142.260], ["M9", 35.320, 148.260],
    ["M9", 85.320, 136.260], ["M9", 85.320, 142.260], ["M9", 85.320, 148.260],
    ["M9", 135.320, 136.260], ["M9", 135.320, 142.260], ["M9", 135.320, 148.260],
    ["M9", 185.320, 136.260], ["M9", 185.320, 142.260], ["M9", 185.320, 148.260],
    ["M9", 235.320, 136.260], ["M9", 235.320, 142.260], ["M9", 235.320, 148.260],
    ["M9", 285.320, 136.260], ["M9", 285.320, 142.260], ["M9", 285.320, 148.260],
    ["M9", 335.320, 136.260], ["M9", 335.320, 142.260], ["M9", 335.320, 148.260],
    ["M9", 385.320, 136.260], ["M9", 385.320, 142.260], ["M9", 385.320, 148.260],
    ["M9", 435.320, 136.260], ["M9", 435.320, 142.260], ["M9", 435.320, 148.260],
    ["M9", 485.320, 136.260], ["M9", 485.320, 142.260], ["M9", 485.320, 148.260],
    ["M9", 535.320, 136.260], ["M9", 535.320, 142.260], ["M9", 535.320, 148.260],
    ["M9", 585.320, 136.260], ["M9", 585.320, 142.260], ["M9", 585.320, 148.260],
    ["M9", 35.320, 186.260], ["M9", 35.320, 192.260], ["M9", 35.320, 198.260],
    ["M9", 85.320, 186.260], ["M9", 85.320, 192.260], ["M9", 85.320, 198.260],
    ["M9", 135.320, 186.260], ["M9", 135.320, 192.260], ["M9", 135.320, 198.260],
    ["M9", 185.320, 186.260], ["M9", 185.320, 192.260], ["M9", 185.320, 198.260],
    ["M9", 235.320, 186.260], ["M9", 235.320, 192.260], ["M9", 235.320, 198.260],
    ["M9", 285.320, 186.260], ["M9", 285.320, 192.260], ["M9", 285.320, 198.260],
    ["M9", 335.320, 186.260], ["M9", 335.320, 192.260], ["M9", 335.320, 198.260],
    ["M9", 385.320, 186.260], ["M9", 385.320, 192.260], ["M9", 385.320, 198.260],
    ["M9", 435.320, 186.260], ["M9", 435.320, 192.260], ["M9", 435.320, 198.260],
    ["M9", 485.320, 186.260], ["M9", 485.320, 192.260], ["M9", 485.320, 198.260],
    ["M9", 535.320, 186.260], ["M9", 535.320, 192.260], ["M9", 535.320, 198.260],
    ["M9", 585.320, 186.260], ["M9", 585.320, 192.260], ["M9", 585.320, 198.260],
]
