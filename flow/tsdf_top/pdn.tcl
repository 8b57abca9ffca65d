source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/tsdf_top/grid.tcl
::check_columns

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

# With -nets, the offset places a strap's centre.
set m8_width [dict get $::top_grid m8_width]
dict for {net centre} [::top_m8_rows] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [dict get $::top_grid m8_pitch] \
    -offset $centre -nets $net
}

set m9_width [dict get $::top_grid m9_width]
set m9_pitch [dict get $::top_grid m9_pitch]
dict for {net column} [dict get $::top_grid columns] {
  foreach offset [dict get $::top_grid m9_offsets] {
    set centre [expr {fmod($column + $offset + $m9_pitch, $m9_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $centre -nets $net
  }
}

# The via stacks keep their M6 and M7 pads under 0.64 um across the layer's direction, the
# most that the layout rules allow, and their V6 cuts 0.046 um apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.078} -max_columns 2
# The stock via arrays between M8 and M9 break the cut spacing of the layout rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The top drops via stacks onto each partition's supply pins: the lanes' M5 straps from
# M8, and u_depth's M6 straps from M9, which crosses them. The partitions' abstracts cut
# their pins to these crossings.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tsdf_lane -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
define_pdn_grid -name depth -voltage_domains CORE -macro -cells tsdf_depth -halo {1 1 1 1}
add_pdn_connect -grid depth -layers {M6 M9} -cut_pitch {0.34 0.078} -max_columns 2
