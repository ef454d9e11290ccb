# MISSION SETTING
# The functional mode runs with scan shift off and clock gates under their own enables. The flow reads the
# functional constraints without this file, so shift paths there still get hold repair.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in mission operation, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
