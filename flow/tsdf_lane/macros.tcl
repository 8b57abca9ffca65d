source $::env(FLOW_DIR)/util.tcl

# SRAMS
# One row along the north edge, from the west edge. Each pair faces across a channel of
# logic: pins are on the left edge at R0, so the west SRAM of a pair is mirrored. The
# pinless edges of neighbouring pairs stand close, with no rows between them.
lassign [::die_size] width height
set rams [::instances_of fakeram_256x64]
if {[llength $rams] != 4} {
  utl::error FLW 921 "tsdf_lane: [llength $rams] SRAMs, 4 expected"
}
set ram_width [::microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [::microns [[[lindex $rams 0] getMaster] getHeight]]
set channel 18.576   ;# 43 sites, so 14 um of row stays between the 2 um halos
set back 4.32

set x 0.0
set y [expr {$height - $ram_height}]
foreach inst $rams orient {MY R0 MY R0} gap [list $channel $back $channel 0] {
  ::place_fixed $inst $x $y $orient
  set x [expr {$x + $ram_width + $gap}]
}
