create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# in scan shift every scan flop takes its scan input, and clock gates stay open through their test enable
set_case_analysis 1 [get_ports scan_en]
# in scan shift the reset synchronizers hold their outputs released, so rst_n cannot disturb the chains
set_case_analysis 1 [get_ports scan_mode]

# the tester's 3.0 ns and the top's wire to the south edge
set scan_port_delay 3200
source [file join [file dirname [info script]] ire_slice_ports.sdc]
