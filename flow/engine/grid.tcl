add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails and M5 and M6 straps where cells are, M7 over everything, and the M8 and M9 mesh,
# whose M9 straps are the top's supply pins for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M6 straps of the spine start under the first M7 strap, and they must stand clear of the west slices' M6 edge
# pins, so the M7 straps are laid from that edge: the first VDD strap's west side 0.54 um east of it, as in w15.
# With straps 0.1 um from the edge (w16 trial), the router left 295 shorts on M6 there.
set m7_pitch 10.8
set m7_width 0.544
set m7_offset [expr {fmod($spine_left + $strap_clearance + $m7_width / 2 - $pin_clearance, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
# M8 and M9 carry nothing but power, so they are filled as far as the kit's widest strap (2 um) and the wide-metal
# spacing (1 um) allow
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand 34 nm apart, the kit's deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# denser V8 arrays break the GDS via rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# spine RAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [list $head_master $node_master $count_master] \
    -halo [list 0 $macro_halo 0 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

# slices: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
