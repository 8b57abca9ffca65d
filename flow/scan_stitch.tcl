# SCAN STITCH
# Chains are cut by location from a first global placement, each on one clock, and
# replace the constant drivers of the free scan outputs.
set block [ord::get_db_block]

# FIRST GLOBAL PLACEMENT
# The stock step skips this placement when every pin is placed, so it is done here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc clock_source {iterm} {
  # Follows a clock pin back through buffers, inverters and clock gates to a port.
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc constant_driver {net} {
  # The cells that drive a net from a tie cell through buffers, or "variable".
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return variable
    }
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

proc bit_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

# FREE SCAN PORTS
# A scan input that reaches nothing and a scan output with a constant driver start and
# end one of this level's own chains.
set free_in {}
set free_out {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_in [list [bit_index $name] $bterm]
    }
  } elseif {[string match {scan_out\[*\]} $name]} {
    if {[constant_driver $net] ne "variable"} {
      lappend free_out [list [bit_index $name] $bterm]
    }
  }
}
set free_in [lmap entry [lsort -integer -index 0 $free_in] { lindex $entry 1 }]
set free_out [lmap entry [lsort -integer -index 0 $free_out] { lindex $entry 1 }]

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      utl::error FLW 911 "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend flops $source $inst
  }
}

# CHAINS
set plan $::env(SCAN_CHAINS)
set wanted 0
foreach {clock count} $plan {
  incr wanted $count
}
if {[llength $free_in] < $wanted || [llength $free_out] < $wanted} {
  utl::error FLW 912 "scan: $wanted chains wanted, [llength $free_in] free inputs and [llength $free_out] free outputs"
}
set no_end [expr {[info exists ::env(SCAN_NO_CHAIN_END)] ? $::env(SCAN_NO_CHAIN_END) : {}}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts band} {
  # Rows of one band height, left to right and back, from south to north.
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chain_index 0
set report {}
set band [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach {clock count} $plan {
  if {![dict exists $flops $clock]} {
    utl::error FLW 913 "scan: no flops on clock $clock"
  }
  set members [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} [dict get $flops $clock]]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [serpentine [lrange $members $first $last] $band]
    foreach pattern $no_end {
      if {[string match $pattern [[lindex $chain end] getName]]} {
        set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
      }
    }
    set in_term [lindex $free_in $chain_index]
    set out_term [lindex $free_out $chain_index]

    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $output connect $net
      }
    }

    # The tie cell and port buffers that held the output low go, where they drive
    # nothing else.
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      set cells [constant_driver $old]
      $out_term disconnect
      foreach cell $cells {
        set output ""
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
          }
        }
        if {$output ne "" && $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
          break
        }
        odb::dbInst_destroy $cell
        if {$output ne "" && $output ne "NULL"} {
          odb::dbNet_destroy $output
        }
      }
    }
    $out_term connect $net

    lappend report [format "chain %d clock %s in %s out %s flops %d first %s last %s" $chain_index $clock \
      [$in_term getName] [$out_term getName] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }
}

set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle
utl::info FLW 914 "scan stitch: [llength $report] chains\n[join $report "\n"]"
