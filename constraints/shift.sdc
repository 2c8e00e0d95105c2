# Scan shift mode, read ahead of the level's own constraints

# Scan enable and test mode held for shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
