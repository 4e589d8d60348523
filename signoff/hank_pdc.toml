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
    ["M9", 14.320, 11.260], ["M9", 14.320, 17.260], ["M9", 14.320, 23.260],
    ["M9", 64.318, 11.260], ["M9", 64.318, 17.260], ["M9", 64.318, 23.260],
    ["M9", 114.316, 11.260], ["M9", 114.316, 17.260], ["M9", 114.316, 23.260],
    ["M9", 164.314, 11.260], ["M9", 164.314, 17.260], ["M9", 164.314, 23.260],
    ["M9", 214.312, 11.260], ["M9", 214.312, 17.260], ["M9", 214.312, 23.260],
    ["M9", 264.310, 11.260], ["M9", 264.310, 17.260], ["M9", 264.310, 23.260],
    ["M9", 314.308, 11.260], ["M9", 314.308, 17.260], ["M9", 314.308, 23.260],
    ["M9", 364.306, 11.260], ["M9", 364.306, 17.260], ["M9", 364.306, 23.260],
    ["M9", 414.304, 11.260], ["M9", 414.304, 17.260], ["M9", 414.304, 23.260],
    ["M9", 464.302, 11.260], ["M9", 464.302, 17.260], ["M9", 464.302, 23.260],
    ["M9", 514.300, 11.260], ["M9", 514.300, 17.260], ["M9", 514.300, 23.260],
    ["M9", 564.298, 11.260], ["M9", 564.298, 17.260], ["M9", 564.298, 23.260],
    ["M9", 614.296, 11.260], ["M9", 614.296, 17.260], ["M9", 614.296, 23.260],
    ["M9", 14.320, 61.260], ["M9", 14.320, 67.260], ["M9", 14.320, 73.260],
    ["M9", 64.318, 61.260], ["M9", 64.318, 67.260], ["M9", 64.318, 73.260],
    ["M9", 114.316, 61.260], ["M9", 114.316, 67.260], ["M9", 114.316, 73.260],
    ["M9", 164.314, 61.260], ["M9", 164.314, 67.260], ["M9", 164.314, 73.260],
    ["M9", 214.312, 61.260], ["M9", 214.312, 67.260], ["M9", 214.312, 73.260],
    ["M9", 264.310, 61.260], ["M9", 264.310, 67.260], ["M9", 264.310, 73.260],
    ["M9", 314.308, 61.260], ["M9", 314.308, 67.260], ["M9", 314.308, 73.260],
    ["M9", 364.306, 61.260], ["M9", 364.306, 67.260], ["M9", 364.306, 73.260],
    ["M9", 414.304, 61.260], ["M9", 414.304, 67.260], ["M9", 414.304, 73.260],
    ["M9", 464.302, 61.260], ["M9", 464.302, 67.260], ["M9", 464.302, 73.260],
    ["M9", 514.300, 61.260], ["M9", 514.300, 67.260], ["M9", 514.300, 73.260],
    ["M9", 564.298, 61.260], ["M9", 564.298, 67.260], ["M9", 564.298, 73.260],
    ["M9", 614.296, 61.260], ["M9", 614.296, 67.260], ["M9", 614.296, 73.260],
    ["M9", 14.320, 111.260], ["M9", 14.320, 117.260], ["M9", 14.320, 123.260],
    ["M9", 64.318, 111.260], ["M9", 64.318, 117.260], ["M9", 64.318, 123.260],
    ["M9", 114.316, 111.260], ["M9", 114.316, 117.260], ["M9", 114.316, 123.260],
    ["M9", 164.314, 111.260], ["M9", 164.314, 117.260], ["M9", 164.314, 123.260],
    ["M9", 214.312, 111.260], ["M9", 214.312, 117.260], ["M9", 214.312, 123.260],
    ["M9", 264.310, 111.260], ["M9", 264.310, 117.260], ["M9", 264.310, 123.260],
    ["M9", 314.308, 111.260], ["M9", 314.308, 117.260], ["M9", 314.308, 123.260],
    ["M9", 364.306, 111.260], ["M9", 364.306, 117.260], ["M9", 364.306, 123.260],
    ["M9", 414.304, 111.260], ["M9", 414.304, 117.260], ["M9", 414.304, 123.260],
    ["M9", 464.302, 111.260], ["M9", 464.302, 117.260], ["M9", 464.302, 123.260],
    ["M9", 514.300, 111.260], ["M9", 514.300, 117.260], ["M9", 514.300, 123.260],
    ["M9", 564.298, 111.260], ["M9", 564.298, 117.260], ["M9", 564.298, 123.260],
    ["M9", 614.296, 111.260], ["M9", 614.296, 117.260], ["M9", 614.296, 123.260],
    ["M9", 14.320, 161.260], ["M9", 14.320, 167.260], ["M9", 14.320, 173.260],
    ["M9", 64.318, 161.260], ["M9", 64.318, 167.260], ["M9", 64.318, 173.260],
    ["M9", 114.316, 161.260], ["M9", 114.316, 167.260], ["M9", 114.316, 173.260],
    ["M9", 164.314, 161.260], ["M9", 164.314, 167.260], ["M9", 164.314, 173.260],
    ["M9", 214.312, 161.260], ["M9", 214.312, 167.260], ["M9", 214.312, 173.260],
    ["M9", 264.310, 161.260], ["M9", 264.310, 167.260], ["M9", 264.310, 173.260],
    ["M9", 314.308, 161.260], ["M9", 314.308, 167.260], ["M9", 314.308, 173.260],
    ["M9", 364.306, 161.260], ["M9", 364.306, 167.260], ["M9", 364.306, 173.260],
    ["M9", 414.304, 161.260], ["M9", 414.304, 167.260], ["M9", 414.304, 173.260],
    ["M9", 464.302, 161.260], ["M9", 464.302, 167.260], ["M9", 464.302, 173.260],
    ["M9", 514.300, 161.260], ["M9", 514.300, 167.260], ["M9", 514.300, 173.260],
    ["M9", 564.298, 161.260], ["M9", 564.298, 167.260], ["M9", 564.298, 173.260],
    ["M9", 614.296, 161.260], ["M9", 614.296, 167.260], ["M9", 614.296, 173.260],
]
sources.VSS = [
    ["M9", 35.319, 36.260], ["M9", 35.319, 42.260], ["M9", 35.319, 48.260],
    ["M9", 43.652, 36.260], ["M9", 43.652, 42.260], ["M9", 43.652, 48.260],
    ["M9", 85.317, 36.260], ["M9", 85.317, 42.260], ["M9", 85.317, 48.260],
    ["M9", 93.650, 36.260], ["M9", 93.650, 42.260], ["M9", 93.650, 48.260],
    ["M9", 135.315, 36.260], ["M9", 135.315, 42.260], ["M9", 135.315, 48.260],
    ["M9", 143.648, 36.260], ["M9", 143.648, 42.260], ["M9", 143.648, 48.260],
    ["M9", 185.313, 36.260], ["M9", 185.313, 42.260], ["M9", 185.313, 48.260],
    ["M9", 193.646, 36.260], ["M9", 193.646, 42.260], ["M9", 193.646, 48.260],
    ["M9", 235.311, 36.260], ["M9", 235.311, 42.260], ["M9", 235.311, 48.260],
    ["M9", 243.644, 36.260], ["M9", 243.644, 42.260], ["M9", 243.644, 48.260],
    ["M9", 285.309, 36.260], ["M9", 285.309, 42.260], ["M9", 285.309, 48.260],
    ["M9", 293.642, 36.260], ["M9", 293.642, 42.260], ["M9", 293.642, 48.260],
    ["M9", 335.307, 36.260], ["M9", 335.307, 42.260], ["M9", 335.307, 48.260],
    ["M9", 343.640, 36.260], ["M9", 343.640, 42.260], ["M9", 343.640, 48.260],
    ["M9", 385.305, 36.260], ["M9", 385.305, 42.260], ["M9", 385.305, 48.260],
    ["M9", 393.638, 36.260], ["M9", 393.638, 42.260], ["M9", 393.638, 48.260],
    ["M9", 435.303, 36.260], ["M9", 435.303, 42.260], ["M9", 435.303, 48.260],
    ["M9", 443.636, 36.260], ["M9", 443.636, 42.260], ["M9", 443.636, 48.260],
    ["M9", 485.301, 36.260], ["M9", 485.301, 42.260], ["M9", 485.301, 48.260],
    ["M9", 493.634, 36.260], ["M9", 493.634, 42.260], ["M9", 493.634, 48.260],
    ["M9", 535.299, 36.260], ["M9", 535.299, 42.260], ["M9", 535.299, 48.260],
    ["M9", 543.632, 36.260], ["M9", 543.632, 42.260], ["M9", 543.632, 48.260],
    ["M9", 585.297, 36.260], ["M9", 585.297, 42.260], ["M9", 585.297, 48.260],
    ["M9", 593.630, 36.260], ["M9", 593.630, 42.260], ["M9", 593.630, 48.260],
    ["M9", 35.319, 86.260], ["M9", 35.319, 92.260], ["M9", 35.319, 98.260],
    ["M9", 43.652, 86.260], ["M9", 43.652, 92.260], ["M9", 43.652, 98.260],
    ["M9", 85.317, 86.260], ["M9", 85.317, 92.260], ["M9", 85.317, 98.260],
    ["M9", 93.650, 86.260], ["M9", 93.650, 92.260], ["M9", 93.650, 98.260],
    ["M9", 135.315, 86.260], ["M9", 135.315, 92.260], ["M9", 135.315, 98.260],
    ["M9", 143.648, 86.260], ["M9", 143.648, 92.260], ["M9", 143.648, 98.260],
    ["M9", 185.313, 86.260], ["M9", 185.313, 92.260], ["M9", 185.313, 98.260],
    ["M9", 193.646, 86.260], ["M9", 193.646, 92.260], ["M9", 193.646, 98.260],
    ["M9", 235.311, 86.260], ["M9", 235.311, 92.260], ["M9", 235.311, 98.260],
    ["M9", 243.644, 86.260], ["M9", 243.644, 92.260], ["M9", 243.644, 98.260],
    ["M9", 285.309, 86.260], ["M9", 285.309, 92.260], ["M9", 285.309, 98.260],
    ["M9", 293.642, 86.260], ["M9", 293.642, 92.260], ["M9", 293.642, 98.260],
    ["M9", 335.307, 86.260], ["M9", 335.307, 92.260], ["M9", 335.307, 98.260],
    ["M9", 343.640, 86.260], ["M9", 343.640, 92.260], ["M9", 343.640, 98.260],
    ["M9", 385.305, 86.260], ["M9", 385.305, 92.260], ["M9", 385.305, 98.260],
    ["M9", 393.638, 86.260], ["M9", 393.638, 92.260], ["M9", 393.638, 98.260],
    ["M9", 435.303, 86.260], ["M9", 435.303, 92.260], ["M9", 435.303, 98.260],
    ["M9", 443.636, 86.260], ["M9", 443.636, 92.260], ["M9", 443.636, 98.260],
    ["M9", 485.301, 86.260], ["M9", 485.301, 92.260], ["M9", 485.301, 98.260],
    ["M9", 493.634, 86.260], ["M9", 493.634, 92.260], ["M9", 493.634, 98.260],
    ["M9", 535.299, 86.260], ["M9", 535.299, 92.260], ["M9", 535.299, 98.260],
    ["M9", 543.632, 86.260], ["M9", 543.632, 92.260], ["M9", 543.632, 98.260],
    ["M9", 585.297, 86.260], ["M9", 585.297, 92.260], ["M9", 585.297, 98.260],
    ["M9", 593.630, 86.260], ["M9", 593.630, 92.260], ["M9", 593.630, 98.260],
    ["M9", 35.319, 136.260], ["M9", 35.319, 142.260], ["M9", 35.319, 148.260],
    ["M9", 43.652, 136.260], ["M9", 43.652, 142.260], ["M9", 43.652, 148.260],
    ["M9", 85.317, 136.260], ["M9", 85.317, 142.260], ["M9", 85.317, 148.260],
    ["M9", 93.650, 136.260], ["M9", 93.650, 142.260], ["M9", 93.650, 148.260],
    ["M9", 135.315, 136.260], ["M9", 135.315, 142.260], ["M9", 135.315, 148.260],
    ["M9", 143.648, 136.260], ["M9", 143.648, 142.260], ["M9", 143.648, 148.260],
    ["M9", 185.313, 136.260], ["M9", 185.313, 142.260], ["M9", 185.313, 148.260],
    ["M9", 193.646, 136.260], ["M9", 193.646, 142.260], ["M9", 193.646, 148.260],
    ["M9", 235.311, 136.260], ["M9", 235.311, 142.260], ["M9", 235.311, 148.260],
    ["M9", 243.644, 136.260], ["M9", 243.644, 142.260], ["M9", 243.644, 148.260],
    ["M9", 285.309, 136.260], ["M9", 285.309, 142.260], ["M9", 285.309, 148.260],
    ["M9", 293.642, 136.260], ["M9", 293.642, 142.260], ["M9", 293.642, 148.260],
    ["M9", 335.307, 136.260], ["M9", 335.307, 142.260], ["M9", 335.307, 148.260],
    ["M9", 343.640, 136.260], ["M9", 343.640, 142.260], ["M9", 343.640, 148.260],
    ["M9", 385.305, 136.260], ["M9", 385.305, 142.260], ["M9", 385.305, 148.260],
    ["M9", 393.638, 136.260], ["M9", 393.638, 142.260], ["M9", 393.638, 148.260],
    ["M9", 435.303, 136.260], ["M9", 435.303, 142.260], ["M9", 435.303, 148.260],
    ["M9", 443.636, 136.260], ["M9", 443.636, 142.260], ["M9", 443.636, 148.260],
    ["M9", 485.301, 136.260], ["M9", 485.301, 142.260], ["M9", 485.301, 148.260],
    ["M9", 493.634, 136.260], ["M9", 493.634, 142.260], ["M9", 493.634, 148.260],
    ["M9", 535.299, 136.260], ["M9", 535.299, 142.260], ["M9", 535.299, 148.260],
    ["M9", 543.632, 136.260], ["M9", 543.632, 142.260], ["M9", 543.632, 148.260],
    ["M9", 585.297, 136.260], ["M9", 585.297, 142.260], ["M9", 585.297, 148.260],
    ["M9", 593.630, 136.260], ["M9", 593.630, 142.260], ["M9", 593.630, 148.260],
    ["M9", 35.319, 186.260], ["M9", 35.319, 192.260], ["M9", 35.319, 198.260],
    ["M9", 43.652, 186.260], ["M9", 43.652, 192.260], ["M9", 43.652, 198.260],
    ["M9", 85.317, 186.260], ["M9", 85.317, 192.260], ["M9", 85.317, 198.260],
    ["M9", 93.650, 186.260], ["M9", 93.650, 192.260], ["M9", 93.650, 198.260],
    ["M9", 135.315, 186.260], ["M9", 135.315, 192.260], ["M9", 135.315, 198.260],
    ["M9", 143.648, 186.260], ["M9", 143.648, 192.260], ["M9", 143.648, 198.260],
    ["M9", 185.313, 186.260], ["M9", 185.313, 192.260], ["M9", 185.313, 198.260],
    ["M9", 193.646, 186.260], ["M9", 193.646, 192.260], ["M9", 193.646, 198.260],
    ["M9", 235.311, 186.260], ["M9", 235.311, 192.260], ["M9", 235.311, 198.260],
    ["M9", 243.644, 186.260], ["M9", 243.644, 192.260], ["M9", 243.644, 198.260],
    ["M9", 285.309, 186.260], ["M9", 285.309, 192.260], ["M9", 285.309, 198.260],
    ["M9", 293.642, 186.260], ["M9", 293.642, 192.260], ["M9", 293.642, 198.260],
    ["M9", 335.307, 186.260], ["M9", 335.307, 192.260], ["M9", 335.307, 198.260],
    ["M9", 343.640, 186.260], ["M9", 343.640, 192.260], ["M9", 343.640, 198.260],
    ["M9", 385.305, 186.260], ["M9", 385.305, 192.260], ["M9", 385.305, 198.260],
    ["M9", 393.638, 186.260], ["M9", 393.638, 192.260], ["M9", 393.638, 198.260],
    ["M9", 435.303, 186.260], ["M9", 435.303, 192.260], ["M9", 435.303, 198.260],
    ["M9", 443.636, 186.260], ["M9", 443.636, 192.260], ["M9", 443.636, 198.260],
    ["M9", 485.301, 186.260], ["M9", 485.301, 192.260], ["M9", 485.301, 198.260],
    ["M9", 493.634, 186.260], ["M9", 493.634, 192.260], ["M9", 493.634, 198.260],
    ["M9", 535.299, 186.260], ["M9", 535.299, 192.260], ["M9", 535.299, 198.260],
    ["M9", 543.632, 186.260], ["M9", 543.632, 192.260], ["M9", 543.632, 198.260],
    ["M9", 585.297, 186.260], ["M9", 585.297, 192.260], ["M9", 585.297, 198.260],
    ["M9", 593.630, 186.260], ["M9", 593.630, 192.260], ["M9", 593.630, 198.260],
]
