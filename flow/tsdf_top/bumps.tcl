source $::env(FLOW_DIR)/util.tcl

# BUMPS
# Each bump lands on a 16 um M9 pad over the three straps of its rail. The strap
# centres under each pad are the sign-off power sources.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
lassign [::die_size] width height
set pad 16.0
set pitch 50.0
set sources {}
foreach {net offset} {VDD 25.0 VSS 0.0} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    if {$x - $pad / 2 < 0} {
      continue
    }
    for {set y $offset} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2 < 0} {
        continue
      }
      odb::dbSBox_create $wire $layer [::dbu [expr {$x - $pad / 2}]] [::dbu [expr {$y - $pad / 2}]] \
        [::dbu [expr {$x + $pad / 2}]] [::dbu [expr {$y + $pad / 2}]] STRIPE
      foreach centre {-5.6 0.0 5.6} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$x + $centre}] $y]
      }
    }
  }
}

set handle [open $::env(BUMPS_FILE) w]
dict for {net points} $sources {
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle
utl::info FLW 961 "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
