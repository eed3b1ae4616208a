# Lane constraints for its timing views, release 3.0

# Functional constraints
source [file join [file dirname [info script]] rxbuf_lane_func.sdc]

# Test ports
# The top reads the same views in every mode, so the test ports keep their
# arcs. Each clock pin keeps its own functional clock alone, which relates
# every check in the views to the pin that clocks it.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
