# Top constraints for its timing views, release 3.0

# Functional constraints
source [file join [file dirname [info script]] rxbuf_func.sdc]

# Test ports
# The chip reads the same views in every mode, so the test ports keep their
# arcs. Only the functional clocks are defined, one on each of their pins, and
# scan_clk stays a plain input, so every check in the views is related to the
# functional clock that reaches its register through the root mux.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
