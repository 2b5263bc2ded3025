create_clock -name clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# in mission mode the scan muxes take their functional input, and clock gates and reset synchronizers ignore the test controls
set_case_analysis 0 [get_ports scan_en]
# mission mode, as for scan_en
set_case_analysis 0 [get_ports scan_mode]

# scan ports carry no test data in this mode
set scan_port_delay 300
source [file join [file dirname [info script]] ire_slice_ports.sdc]
