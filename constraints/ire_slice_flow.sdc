# Constraints that synthesis and layout of the slice read: the func mode's sign-off constraints, with two input
# budgets held at their earlier values, over their sign-off budgets: the spine's inputs at 480 ps (440 ps in sign-off)
# and ftout_ready at 380 ps (370 ps). Sign-off reads the slice's input paths 5 to 11 ps slower than the flow does (a
# later mean clock arrival as their reference, a slower port stage and the long input wires), and the layout was made
# against the earlier values.
source [file join [file dirname [info script]] ire_slice_func.sdc]

set spine_inputs {}
foreach port [get_ports -quiet {w_* e_*} -filter "direction == input"] {
    if {[get_full_name $port] ni {w_drop_ready e_drop_ready}} { lappend spine_inputs $port }
}
set_input_delay {*}$outside -max 480 $spine_inputs
set_input_delay {*}$outside -max 380 [get_ports -quiet ftout_* -filter "direction == input"]
