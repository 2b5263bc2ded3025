set period [get_property [get_clocks clk] period]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets: share of the period spent outside the slice, by interface
# every port is registered at the slice edge, so 40% of the period stays inside
set budgets {
    requests  {rqin_* rqout_*}           0.60 0.60
    records   {rec_* ftin_* ftout_*}     0.60 0.60
    spine     {w_* e_*}                  0.60 0.60
    scan      {scan_in* scan_out*}       0.60 0.60
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

foreach {group patterns input_share output_share} $budgets {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set input_delay [expr {$input_share * $period}]
    set output_delay [expr {$output_share * $period}]
    if {$group eq "scan" && $scan_port_delay ne ""} {
        set input_delay $scan_port_delay
        set output_delay $scan_port_delay
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $input_delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output_delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# rst_n is asynchronous and is synchronized again inside the slice; it keeps a bound of one period to its synchronizer
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# rst_n: no hold check on an asynchronous input, see the bound above
set_false_path -hold -from [get_ports rst_n]

# pos_east is a strap tied at the top and never changes while clk runs, so no path from it is timed
# it differs between the four placements, so it takes no case analysis
set_false_path -from [get_ports pos_east]
