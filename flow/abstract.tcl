# ABSTRACT
# One corner a session: with several loaded, every view would get the slow corner's
# clock to output.
source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${name}_${corner} $::env(ABSTRACT_DIR)/${name}_${corner}.lib
if {$corner eq "slow"} {
  set lef $::env(ABSTRACT_DIR)/${name}.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The blockages reach 0.023 um past the outline, which shuts in pins on an edge that
  # the top reaches along their own layer: u_depth's M5 pins on its south edge had no
  # access point at the top (run 22). They are cut back to the outline.
  lassign [::die_size] width height
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set lines {}
  set blockage 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set blockage 1
    } elseif {$blockage && [regexp {^\s*END\s*$} $line]} {
      set blockage 0
    }
    if {$blockage && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    }
    lappend lines $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}
