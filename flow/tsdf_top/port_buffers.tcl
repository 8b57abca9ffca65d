# PORT BUFFERS
# Sign-off wants a buffer between each input port that switches and any logic. The
# placement's timing repair may take a port's buffer into the logic behind it: in run 69
# it left s_axi_awvalid on an AND gate of u_csr's write decode. After that repair, each
# input port whose net reaches more than one cell, or one that is no buffer (BUF or the
# hold buffers HB), gets a buffer at its pin, kept from later repairs.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk aclk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || ([llength $loads] == 1
      && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  lappend added [$bterm getName]
}
if {[llength $added]} {
  detailed_placement
}
utl::info FLW 995 "port buffers: [llength $added] added ([join $added {, }])"
