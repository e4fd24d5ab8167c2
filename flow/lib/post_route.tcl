# the functional constraints hold scan_en again for the timing that the
# later stages read
set_case_analysis 0 [get_ports scan_en]
