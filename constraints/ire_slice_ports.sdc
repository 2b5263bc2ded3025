# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so their own delays carry a 10% derate each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets in ps outside the slice, input and output, by interface
# The inputs from the top's own ports carry what the top adds to their port delay: 373 ps on the requests and
# 271 ps on the record readies (rec_ready, and ftout_ready in the east slices), the top's port buffer and gate
# (about 40 ps at the slow corner), and the offset between the top's reference register and the slice's registers
# that the 5% derates open on some 500 ps of clock path with no common-path credit for a port's reference (60 to
# 70 ps), so that the slice meets them where the top reads them.
# Two input budgets were then given back to the slice where flat timing of build u10 (flat_u10) read the top's side
# well inside the cycle and the slice alone missed them (so_u10), and the flow keeps both at their earlier values
# (ire_slice_flow.sdc). The spine's inputs leave registers of the top (the dealer's, the table's second station and
# the drop station): flat_u10 read them at 82.4 ps of slack or more into the slices' registers, where the slice missed
# 480 ps by 3.7 ps on three of them, and they now take 440 ps. ftout_ready of the east slices comes from the die's
# rec_ready: flat_u10 read every path from rec_ready at 56.8 ps or more, where the slice missed 380 ps by 0.3 ps on
# ftout_ready[1], and it now takes 370 ps.
set budgets [list \
    requests_in     {rqin_*}                       480 400 \
    requests_out    {rqout_*}                      300 300 \
    feedthrough_in  {ftin_*}                       400 400 \
    feedthrough_out {ftout_*}                      370 300 \
    records         {rec_*}                        380 300 \
    spine           {w_* e_*}                      440 480 \
    drop_ready      {w_drop_ready e_drop_ready}    360 480 \
    reset           {rst_n}                        300 300 \
    scan            {scan_in* scan_out* scan_en}   $scan_port_delay $scan_port_delay \
]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

foreach {group patterns input_delay output_delay} $budgets {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $input_delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output_delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# pos_east is a strap tied at the top that never changes while clk runs. It differs between the four placements,
# so it takes no case analysis, and its paths keep a bound of one period with no hold check.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports pos_east]
# no hold check from the strap, as above
set_false_path -hold -from [get_ports pos_east]
