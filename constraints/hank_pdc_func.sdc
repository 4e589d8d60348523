# hank_pdc functional mode, read ahead of hank_pdc.sdc

# Scan is idle in functional use, so the shift paths are timed in shift mode only
set_case_analysis 0 [get_ports scan_en]

# With test_mode low the synchronizers drive the resets, and their bypass is not timed
set_case_analysis 0 [get_ports test_mode]
