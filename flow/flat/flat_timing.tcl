set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# one corner a session, so that every cell and the slices inside take that corner's tables
foreach lib [concat $::env(FLAT_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design -hier ire_engine

# parasitics before the constraints, because the port budgets count from the propagated clock arrivals
read_spef $::env(ENGINE_SPEF)
set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
foreach instance $slices {
    read_spef -path $instance $::env(SLICE_SPEF)
}

# a placed stage has no clock tree yet, and its clocks stay ideal. With the trees built, the port budgets
# count from the mean arrival over every register of the engine, the slices' included.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc constraints/ire_engine_$mode.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# the port loads that the constraints set after the parasitics count only once the top's are read again
read_spef $::env(ENGINE_SPEF)

# the engine's constraints derate only the spine's RAMs, and the slices' own RAMs, which also have
# only a typical view, take the slice constraints' 10% here
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# nets that the extraction missed, and the timer's first update with its warnings
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
report_checks -path_delay max -format end -group_path_count 1 > $reports/first_update.rpt

# worst and total slack
report_worst_slack -max -digits 1 > $reports/setup_wns.rpt
report_tns -max -digits 1 > $reports/setup_tns.rpt
report_worst_slack -min -digits 1 > $reports/hold_wns.rpt
report_tns -min -digits 1 > $reports/hold_tns.rpt

# worst paths, and the worst of those that cross a slice's edge
report_checks -path_delay max -group_path_count 100 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -digits 1 > $reports/hold_paths.rpt
set edge_pins {}
foreach instance $slices {
    foreach pin [get_pins $instance/*] {
        if {![string match {*/clk} [get_full_name $pin]]} { lappend edge_pins $pin }
    }
}
report_checks -path_delay max -through $edge_pins -group_path_count 50 -digits 1 > $reports/setup_boundary.rpt
report_checks -path_delay min -through $edge_pins -group_path_count 20 -digits 1 > $reports/hold_boundary.rpt
check_setup -verbose > $reports/check_setup.rpt
if {$::clock_tree_built} { report_clock_skew -digits 1 > $reports/clock_skew.rpt }

# long buses of the bus plan, the worst paths of each with their nets, and the name patterns that select them
proc bus_paths {name args} {
    set selection {}
    foreach clause $args {
        lassign $clause option kind patterns
        lappend selection $option [get_$kind $patterns]
        puts $::bus_patterns "$name\t$option\t$kind\t$patterns"
    }
    report_checks -path_delay max {*}$selection -group_path_count 5 -endpoint_path_count 1 -fields {net} -digits 1 \
        > $::reports/buses/$name.rpt
}
file mkdir $reports/buses
set bus_patterns [open $reports/buses/patterns.tsv w]
bus_paths requests_in {-from ports {req_valid* req_data*}}
bus_paths requests_ready {-to ports req_ready*}
bus_paths requests_spine {-through pins {u_slice_nw/rqout_* u_slice_sw/rqout_*}}
bus_paths packets_members {-through pins {u_slice_*/?_pkt_* u_slice_*/?_mem_valid* u_slice_*/?_mem_ep* u_slice_*/?_mem_tag\[*}}
bus_paths members_ready {-through pins {u_slice_*/?_mem_ready* u_slice_*/?_mem_tag_busy*}}
bus_paths west_records {-through pins {u_slice_?e/ftin_valid* u_slice_?e/ftin_data*}}
bus_paths west_records_ready {-through pins u_slice_?e/ftin_ready*}
bus_paths records_out {-to ports {rec_valid* rec_data*}}
bus_paths records_ready {-from ports rec_ready*}
bus_paths done_in {-from ports {done_valid* done_ctx*}}
bus_paths done_to_counts {-from cells u_done_station.*} {-to cells u_refcount.*}
bus_paths done_ready {-to ports done_ready*}
bus_paths counts_to_releases {-from cells u_refcount.*} {-to cells u_release_station.*}
bus_paths releases_out {-to ports {rel_valid* rel_ctx*}}
bus_paths releases_ready {-from ports rel_ready*}
bus_paths drop_reports {-through pins u_slice_*/?_drop_*}
bus_paths table_out {-from cells {*u_out_near.* *u_out_far.*}}
bus_paths table_slices {-through pins u_slice_*/?_tbl_*}
bus_paths table_back {-from cells {*u_back_far.* *u_back_near.*}}
bus_paths walker_head_to_node {-from cells u_heads.*u_sram} {-to pins u_walker.*u_sram/addr_in*}
bus_paths walker_node_out {-from cells u_walker.*u_sram}
bus_paths walker_node_address {-to pins u_walker.*u_sram/addr_in*}
close $bus_patterns

# clock arrivals at the registers, for the clock tree figures
if {$mode eq "func"} { source [file join [file dirname [info script]] clock_arrivals.tcl] }
