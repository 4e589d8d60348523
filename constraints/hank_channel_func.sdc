# hank_channel functional mode, read ahead of hank_channel.sdc

# Scan is idle in functional use, so the shift paths are timed in shift mode only
set_case_analysis 0 [get_ports scan_en]
