# SCAN ENABLE TREE
# scan_en reaches every scan flop's SE pin and every clock gate's test enable. Synthesis
# and the timing-driven global placement leave it as chains of fanout buffers and inverters, up to 19
# deep in u_depth (run 69), so that its far pins read 0.8 ns late in shift mode. After
# global placement this step takes out the buffers between the port and those pins and
# drives them from a tree of clusters: the pins are split at the median of the longer
# side of their box until a group has at most SCAN_TREE_LEAF pins, each group gets a
# buffer at its centre, and the buffers are grouped the same way, at most
# SCAN_TREE_FANOUT a buffer, until SCAN_TREE_FANOUT or fewer remain on the port's net.
# Later repairs may resize or add to the tree; detailed placement legalizes it.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_size [expr {[info exists ::env(SCAN_TREE_LEAF)] ? $::env(SCAN_TREE_LEAF) : 24}]
set fanout [expr {[info exists ::env(SCAN_TREE_FANOUT)] ? $::env(SCAN_TREE_FANOUT) : 12}]
set port_net [[$block findBTerm scan_en] getNet]

proc ::scan_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pins behind buffers and inverters alone, with the number of inversions on the way
# (parity). A cell whose output also reaches a port stays, and counts as a pin.
set pins {}
set cells {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  lassign [lindex $nets end] net parity
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [::scan_tree_output $inst]
    if {[regexp {^(BUF|INV)x} $master -> kind] && $output ne "NULL"
        && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
      lappend cells $inst
      lappend nets [list [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
    } else {
      lappend pins [list $iterm $parity]
    }
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 980 "scan enable tree: scan_en reaches no pin"
}

# Each item is {x y iterm}: where the pin or buffer input lies, in database units, for
# each parity.
set items [dict create 0 {} 1 {}]
foreach pin $pins {
  lassign $pin iterm parity
  set box [[$iterm getInst] getBBox]
  dict lappend items $parity [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  $iterm disconnect
}
foreach inst $cells {
  set output [[::scan_tree_output $inst] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

proc ::scan_tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # Halves of whole groups, so that every group but the last is full.
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  concat [::scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [::scan_tree_split [lrange $sorted $half end] $size]
}

set masters [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L]
set created 0
set depth 0
foreach parity {0 1} {
  set group_items [dict get $items $parity]
  if {[llength $group_items] == 0} {
    continue
  }
  set root $port_net
  if {$parity} {
    # The inverted pins hang from one inverter at the port's centre of them.
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group_items {lindex $item 0}]] / double([llength $group_items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group_items {lindex $item 1}]] / double([llength $group_items]))}]
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] scan_en_tree_inv]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set root [odb::dbNet_create $block scan_en_tree_inv_net]
    [$inverter findITerm A] connect $port_net
    [::scan_tree_output $inverter] connect $root
    incr created
  }
  set level 0
  while {[llength $group_items] > $fanout} {
    set size [expr {$level == 0 ? $leaf_size : $fanout}]
    set master [$db findMaster [lindex $masters [expr {min($level, 2)}]]]
    set next {}
    set index 0
    foreach group [::scan_tree_split $group_items $size] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set name "scan_en_tree_${parity}_${level}_$index"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [::scan_tree_output $inst] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr created
    }
    set group_items $next
    incr level
  }
  foreach item $group_items {
    [lindex $item 2] connect $root
  }
  set depth [expr {max($depth, $level + $parity)}]
}
utl::info FLW 981 [format "scan enable tree: %d pins (%d inverted), %d cells taken out, %d cells in, at most %d deep" \
  [llength $pins] [llength [dict get $items 1]] [llength $cells] $created $depth]
