# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set partitions {}
foreach {block spef} $::env(FLAT_BLOCK_SPEFS) {
  foreach inst [get_cells -filter "ref_name == $block" *] {
    dict set partitions [get_full_name $inst] $block
  }
}
if {![dict size $partitions]} {
  error "no instance of [dict keys $::env(FLAT_BLOCK_SPEFS)] in $::env(FLAT_TOP)"
}

# PARASITICS
# A partition's SPEF is read once for each of its copies, under the copy's name.
foreach {block spef} $::env(FLAT_BLOCK_SPEFS) {
  dict for {inst master} $partitions {
    if {$master eq $block} {
      read_spef -path $inst $spef
    }
  }
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# With a built tree, clock_tree_built makes the constraints propagate the clocks and take
# their port budgets from the mean register arrival.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}

# PORT BUDGETS
# The top's port budgets count from the register whose clock arrives nearest the mean
# arrival. The top's own sign-off times the partitions as blocks, so that mean is over the
# top's own registers. Flat, the partitions' registers would count as well: the lanes'
# later registers moved the mean about 28 ps (run 57), and the top's port paths read up
# to 31.6 ps of setup and 6.9 ps of hold worse than in the top's sign-off. The constraints
# are read from a copy in which that register is chosen among the top's own: the mean of
# each register's early and late arrival, the register nearest it, the first by name on a
# tie, macros and clock gates left out.
proc ::flat_top_mean {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set times {}
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $::partitions [lindex [split $name /] 0]]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} continue
    dict set times $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict set pins $name $pin
  }
  if {![dict size $times]} {
    error "flat_top_mean: no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {name time} $times {list [expr {abs($time - $mean)}] $name}]
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts [format "flat: %s port budgets count from %s (%.1f ps; mean of %d top registers %.1f ps)" \
    $clock $chosen [dict get $times $chosen] [dict size $times] $mean]
  list -clock $clock -reference_pin [dict get $pins $chosen]
}

set out $::env(FLAT_OUT)
file mkdir $out
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival } $text {[::flat_top_mean } text]
if {$calls == 0} {
  error "the constraints name no at_mean_arrival: the port budgets' reference is unknown"
}
set handle [open $out/top.sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $out/top.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's constraints never name an SRAM, so the partitions' wider derate for the
# SRAMs' typical-only view is set again here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

set mode $::env(SIGNOFF_MODE)

# SLACK
set summary [open $out/timing.rpt w]
puts $summary "mode $mode"
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary "clocks $::env(FLAT_CLOCKS)"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# SCAN ENABLE
# The worst setup and hold slack from scan_en, which shift mode times and functional mode
# holds at 0, so that the enable's tree into every partition copy shows in the summary.
foreach {delay side} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $summary [format "scan_en_%s_ps %s" $side [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]]
}

report_checks -path_delay max -group_path_count 20 -format end > $out/paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $out/paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $out/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $out/paths.rpt
if {$mode eq "shift"} {
  report_checks -from [get_ports scan_en] -path_delay max -fields {cap slew fanout} -digits 1 >> $out/paths.rpt
  report_checks -from [get_ports scan_en] -path_delay min -fields {cap slew fanout} -digits 1 >> $out/paths.rpt
}

# PORT GROUPS
# The worst setup and hold slack through each port group of every partition copy, by the
# groups of the budget file, so that each group's margin shows in every placement.
source $::env(FLAT_BUDGETS)
set groups [open $out/port_groups.rpt w]
puts $groups "instance group pins setup_ps hold_ps"
foreach inst [lsort [dict keys $partitions]] {
  dict for {group spec} [dict get $::port_budgets [dict get $partitions $inst]] {
    set pins {}
    foreach pattern [dict get $spec ports] {
      lappend pins {*}[get_pins -quiet $inst/$pattern]
    }
    if {![llength $pins]} {
      error "port groups: $group matches no pin of $inst"
    }
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
    }
    puts $groups [format "%s %s %d %s %s" $inst $group [llength $pins] {*}$slacks]
  }
}
close $groups

# PARASITICS CHECK
# Tie cells and unloaded outputs get no parasitics, so only a net with loads counts. The
# walk takes one step, and a step through a cell (an adder's CON to its SN) is no load.
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set handle [open $out/unannotated.txt]
set text [read $handle]
close $handle
set listed [regexp -all -line {^[ \t]+\S+$} $text]
if {![regexp {Found (\d+) unannotated drivers} $text -> count] || $count != $listed} {
  error "unannotated.txt lists $listed drivers, against its own count"
}
set bare 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_ports -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins $name]
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  }
  foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
    if {[get_full_name $load] ne $name && ([get_property $load is_port] || [get_property $load direction] ne "output")} {
      incr bare
      break
    }
  }
}
puts $summary "unannotated_loaded $bare"

# UNCONSTRAINED ENDPOINTS
# The timer counts an endpoint that a full false path cuts as unconstrained. An endpoint
# whose every start is a port named by such a false path is counted apart, so that only
# missing constraints stay in the open count.
write_sdc $out/constraints.sdc
set handle [open $out/constraints.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set cut_from {}
set cut_to {}
foreach line [split $text "\n"] {
  if {![string match "set_false_path *" $line] || [regexp -- {-(setup|hold|through|rise|fall)} $line]} {
    continue
  }
  if {[regexp -- {-from (.*?)(?: -to |$)} $line -> from]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      lappend cut_from $port
    }
  }
  if {[regexp -- {-to (.*)$} $line -> to]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $to] {
      lappend cut_to $port
    }
  }
}

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set handle [open $out/unconstrained.txt]
set text [read $handle]
close $handle
set loose [regexp -all -inline -line {^[ \t]+\S+$} $text]
set loose [lmap name $loose {string trim $name}]
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
if {$count != [llength $loose]} {
  error "unconstrained.txt lists [llength $loose] endpoints, against its own count of $count"
}

# With propagated clocks the timer also lists the input ports that drive nothing (the
# ignored awprot, arprot and low address bits), which are counted apart as idle.
set cut 0
set idle 0
set listing [open $out/unconstrained_open.txt w]
foreach name $loose {
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && [llength [get_fanout -from $port -pin_levels 1 -flat]] == 1} {
    incr idle
    continue
  }
  if {[llength $port]} {
    set excused [expr {$name in $cut_to}]
  } else {
    set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
    set excused [llength $starts]
    foreach start $starts {
      if {[get_full_name $start] ni $cut_from} {
        set excused 0
      }
    }
  }
  if {$excused} {
    incr cut
  } else {
    puts $listing $name
  }
}
close $listing
puts $summary "unconstrained_endpoints [llength $loose]"
puts $summary "unconstrained_cut $cut"
puts $summary "unconstrained_idle $idle"
puts $summary "unconstrained_open [expr {[llength $loose] - $cut - $idle}]"
close $summary

# REGISTER WALK
proc scope {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::partitions $head]} {
    return $head
  }
  return top
}

# Registers (name and object) whose data pins the pins reach through logic alone, scan
# inputs left out.
proc registers_after {pins} {
  set found {}
  if {![llength $pins]} {
    return $found
  }
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
    if {[get_property $pin name] in {SI SE}} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::registers $name]} {
      dict set found $name [dict get $::registers $name]
    }
  }
  return $found
}

proc registers_before {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {![get_property $pin is_register_clock]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::registers $name]} {
      dict set found $name [dict get $::registers $name]
    }
  }
  return $found
}

proc outputs {found} {
  set pins {}
  dict for {name cell} $found {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  return $pins
}

proc bits {inst port first width} {
  set pins {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend pins [get_pins "$inst/$port\\\[$bit\\\]"]
  }
  return $pins
}

# Clock edges from the registers behind the start pins to the nearest target register,
# and that register, crossing only registers inside one scope and, where via names any, at
# least one of those; -1 if no target is reached within the limit.
proc stages {start targets within {via {}} {limit 16}} {
  set frontier {}
  dict for {name cell} [registers_after $start] {
    dict set frontier $name [list $cell [expr {![dict size $via] || [dict exists $via $name]}]]
  }
  set seen $frontier
  for {set level 1} {$level <= $limit} {incr level} {
    set crossed {0 {} 1 {}}
    dict for {name state} $frontier {
      lassign $state cell passed
      if {$passed && [dict exists $targets $name]} {
        return [list $level $name]
      }
      if {[scope $name] eq $within} {
        dict set crossed $passed $name $cell
      }
    }
    set next {}
    dict for {passed found} $crossed {
      dict for {name cell} [registers_after [outputs $found]] {
        set now [expr {$passed || [dict exists $via $name]}]
        if {![dict exists $seen $name] || $now > [lindex [dict get $seen $name] 1]} {
          dict set seen $name [list $cell $now]
          dict set next $name [list $cell $now]
        }
      }
    }
    if {![dict size $next]} {
      break
    }
    set frontier $next
  }
  return {-1 {}}
}

# PORT REGISTERS
# A register's clock arrival, midway between early and late
proc arrival {cell} {
  if {![info exists ::arrivals($cell)]} {
    set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} {
      error "[get_full_name $cell] has [llength $pin] register clock pins"
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    set ::arrivals($cell) [expr {($early + $late) / 2}]
  }
  return $::arrivals($cell)
}

# A port is registered at the pin when buffers and inverters lead to its registers, with
# at most one gate for each register (its synchronous reset or load enable).
proc at_pin {cells} {
  set registers 0
  set gates 0
  foreach cell $cells {
    if {[dict exists $::registers [get_full_name $cell]]} {
      incr registers
    } elseif {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      incr gates
    }
  }
  return [expr {$registers > 0 && $gates <= $registers}]
}

# A port that reaches no register, or that a tie cell holds, carries nothing.
proc idle {pin} {
  if {[get_property $pin direction] ne "output"} {
    return [expr {![llength [get_fanout -from $pin -endpoints_only -flat]]}]
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set cell [get_cells -of_objects $start]
    if {$cell eq "" || ![string match TIE* [get_property $cell ref_name]]} {
      return 0
    }
  }
  return 1
}

# FUNCTIONAL MODE
# Port skew and the round trip are read in functional mode, where scan_en is held at 0.
if {$mode eq "func"} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
  }

  # DEPTH ROUND TRIP
  # The sequence number leaves with a request and returns with its response, so its register
  # chain is the conflict-free round trip; a request held in a queue takes a longer chain,
  # which the shortest walk leaves out. Inside u_depth the address is also followed through
  # an SRAM to the depth data.
  set depth [lindex [dict keys [dict filter $partitions value $::env(FLAT_DEPTH_BLOCK)]] 0]
  set lanes [dict keys [dict filter $partitions value $::env(FLAT_LANE_BLOCK)]]
  set ports [llength [get_pins "$depth/rq_valid\\\[*"]]
  foreach field {rq_seq rq_u rq_v rs_seq rs_data} {
    set width($field) [expr {[llength [get_pins "$depth/$field\\\[*"]] / $ports}]
  }
  set macros {}
  dict for {name cell} $registers {
    if {[scope $name] eq $depth && [string match fakeram* [get_property $cell ref_name]]} {
      dict set macros $name $cell
    }
  }

  set depth_inputs {}
  set port_of {}
  for {set port 0} {$port < $ports} {incr port} {
    dict for {name cell} [registers_after [bits $depth rq_seq [expr {$port * $width(rq_seq)}] $width(rq_seq)]] {
      dict set depth_inputs $name $cell
      dict set port_of $name $port
    }
  }

  set report [open $out/roundtrip.rpt w]
  foreach lane $lanes {
    set pipes [llength [get_pins "$lane/rq_valid\\\[*"]]
    for {set pipe 0} {$pipe < $pipes} {incr pipe} {
      set request_pins [bits $lane rq_seq [expr {$pipe * $width(rq_seq)}] $width(rq_seq)]
      lassign [stages $request_pins $depth_inputs top] request reached
      if {$request < 0} {
        puts $report "lane $lane pipe $pipe port -1 request -1 depth -1 data -1 response -1 total -1"
        continue
      }
      set port [dict get $port_of $reached]

      set seq_in [dict filter $depth_inputs script {name cell} {expr {[dict get $port_of $name] == $port}}]
      set seq_out [registers_before [bits $depth rs_seq [expr {$port * $width(rs_seq)}] $width(rs_seq)]]
      set inside [lindex [stages [outputs $seq_in] $seq_out $depth] 0]

      set address_in [registers_after [concat \
        [bits $depth rq_u [expr {$port * $width(rq_u)}] $width(rq_u)] \
        [bits $depth rq_v [expr {$port * $width(rq_v)}] $width(rq_v)]]]
      set data_out [registers_before [bits $depth rs_data [expr {$port * $width(rs_data)}] $width(rs_data)]]
      set data [lindex [stages [outputs $address_in] $data_out $depth $macros] 0]

      set lane_width [expr {[llength [get_pins "$lane/rs_seq\\\[*"]] / $pipes}]
      set response_regs [registers_after [bits $lane rs_seq [expr {$pipe * $lane_width}] $lane_width]]
      set response [lindex [stages [bits $depth rs_seq [expr {$port * $width(rs_seq)}] $width(rs_seq)] $response_regs top] 0]

      set total -1
      if {$inside >= 0 && $data >= 0 && $response >= 0} {
        set total [expr {$request + max($inside, $data) + $response}]
      }
      puts $report "lane $lane pipe $pipe port $port request $request depth $inside data $data response $response total $total"
    }
  }
  close $report

  # PORT REGISTER SKEW
  # Every partition port has a register at the pin. Each one is paired with the registers
  # that it talks to through the top, in the top or in another partition, and the pair's
  # skew is the difference of their clock arrivals.
  set report [open $out/skew.rpt w]
  set pairs [open $out/skew_pairs.txt w]
  puts $report "clocks $::env(FLAT_CLOCKS)"
  set port_count 0
  set unregistered {}
  set unused {}
  set groups {}
  set group_pairs {}
  set worst {-1 {} {}}
  dict for {inst block} $partitions {
    foreach pin [get_pins $inst/*] {
      if {[regexp {^(clk|scan_)} [get_property $pin name]]} continue
      incr port_count
      if {[idle $pin]} {
        lappend unused [get_full_name $pin]
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set near [registers_before [list $pin]]
        set cone [get_fanin -to $pin -only_cells -flat]
        set far [registers_after [list $pin]]
      } else {
        set near [registers_after [list $pin]]
        set cone [get_fanout -from $pin -only_cells -flat]
        set far [registers_before [list $pin]]
      }
      if {![dict size $near] || ![at_pin $cone]} {
        lappend unregistered [get_full_name $pin]
        continue
      }
      dict for {near_name near_cell} $near {
        dict for {far_name far_cell} $far {
          set skew [expr {abs([arrival $near_cell] - [arrival $far_cell])}]
          set group "$inst [scope $far_name]"
          dict incr group_pairs $group
          if {![dict exists $groups $group] || $skew > [dict get $groups $group]} {
            dict set groups $group $skew
          }
          if {$skew > [lindex $worst 0]} {
            set worst [list $skew $near_name $far_name]
          }
          puts $pairs [format "%.1f %s %s %s" $skew [get_full_name $pin] $near_name $far_name]
        }
      }
    }
  }
  close $pairs
  puts $report "ports $port_count"
  puts $report "unused [llength $unused]"
  puts $report "unregistered [llength $unregistered]"
  foreach pin $unused {
    puts $report "unused_port $pin"
  }
  foreach pin $unregistered {
    puts $report "unregistered_port $pin"
  }
  dict for {group skew} $groups {
    puts $report [format "group %s %d %.1f" $group [dict get $group_pairs $group] $skew]
  }
  if {[lindex $worst 0] >= 0} {
    puts $report [format "worst_ps %.1f" [lindex $worst 0]]
    puts $report "worst_pair [lindex $worst 1] [lindex $worst 2]"
  }
  close $report
}
