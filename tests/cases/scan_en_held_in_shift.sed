# Shift constraints that hold scan_en at 1, as they did before scan_en was
# timed: flat timing must find no timed path from scan_en and fail
$a\
set_case_analysis 1 [get_ports scan_en]
