# Constraints that synthesis and layout of the slice read: the func mode's sign-off constraints, with the input
# budgets of the spine and of ftout_ready 12 ps and 10 ps over their sign-off budgets (452 ps for 440 ps, 380 ps for
# 370 ps), since sign-off reads the slice's input paths 5 to 11 ps slower than the flow does (a later mean clock
# arrival as their reference, a slower port stage and the long input wires). The spine's inputs were held at 480 ps
# before, which spent lower-threshold cells and buffers on paths that sign-off read well inside their budget.
source [file join [file dirname [info script]] ire_slice_func.sdc]

set spine_inputs {}
foreach port [get_ports -quiet {w_* e_*} -filter "direction == input"] {
    if {[get_full_name $port] ni {w_drop_ready e_drop_ready}} { lappend spine_inputs $port }
}
set_input_delay {*}$outside -max 452 $spine_inputs
set_input_delay {*}$outside -max 380 [get_ports -quiet ftout_* -filter "direction == input"]
