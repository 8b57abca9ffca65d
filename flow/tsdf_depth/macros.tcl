source $::env(FLOW_DIR)/util.tcl

# SRAMS
# The 16 banks stand in one row along the north edge, in pairs that face each other
# (MY then R0) across the per-bank logic. The pinless edges of neighbouring pairs stand
# close, with no rows between them, and the channels share what is left of the width.
lassign [::die_size] width height
set rams [::instances_of fakeram_256x128]
if {[llength $rams] != 16} {
  utl::error FLW 931 "tsdf_depth: [llength $rams] SRAMs, 16 expected"
}
set ram_width [::microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [::microns [[[lindex $rams 0] getMaster] getHeight]]
set back 4.32
set site 0.054
set channel [expr {floor(($width - 16 * $ram_width - 7 * $back) / 8 / $site) * $site}]
if {$channel < 18} {
  utl::error FLW 932 "tsdf_depth: bank channels of $channel um, 18 needed for tapped rows"
}

set x 0.0
set y [expr {$height - $ram_height}]
foreach inst $rams {
  set index [lsearch -exact $rams $inst]
  if {$index % 2 == 0} {
    ::place_fixed $inst $x $y MY
    set x [expr {$x + $ram_width + $channel}]
  } else {
    ::place_fixed $inst $x $y R0
    set x [expr {$x + $ram_width + $back}]
  }
}

