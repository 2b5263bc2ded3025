set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_views
read_db $::env(RESULTS)/eco.odb

set reports $::env(RESULTS)/final
file mkdir $reports

# every row is filled and every cell stands legally before the layout is streamed
check_placement -report_file_name $reports/placement.rpt
report_design_area > $reports/area.rpt

# the DEF that the GDS is streamed from, and the netlist without the cells that have no logic
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells [physical_only_masters] $::env(RESULTS)/final.v
