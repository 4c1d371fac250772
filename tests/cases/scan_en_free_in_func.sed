# Func constraints without the case analysis on scan_en: flat timing must
# find timed paths from scan_en in func and fail
/^set_case_analysis 0 \[get_ports scan_en\]$/d
