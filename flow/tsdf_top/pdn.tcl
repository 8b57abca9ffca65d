# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails in the top regions rise through an M5 and M6 mesh to the M8 and M9 straps over
# the whole die. The rows stop at the keep-out, so its M1 and M2 rails do too.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# M9 carries three straps of one rail under each bump column, so that a 16 um pad
# touches its own rail only. Bumps stand at 50 um for each rail, VDD offset by 25 um in
# both directions from VSS.
foreach centre {-5.6 0.0 5.6} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset [expr {25.0 + $centre - 0.8}] -nets VDD
  add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 50.0 -offset [expr {fmod(50.0 + $centre - 0.8, 50.0)}] -nets VSS
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M6 M9}
# The stock via arrays between M8 and M9 break the cut spacing of the layout rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The top drops via stacks onto each partition's supply pins: the lanes' M5 straps from
# M8, and u_depth's M6 straps from M9, which crosses them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tsdf_lane -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M5 M8}
define_pdn_grid -name depth -voltage_domains CORE -macro -cells tsdf_depth -halo {1 1 1 1}
add_pdn_connect -grid depth -layers {M6 M9}
