# The flow's last netlist, and a copy for the equivalence check
read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

# The scan outputs carry the chains in the layout and constants in the RTL, so the copy
# leaves them out, as the reference does.
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [regsub {\[.*} [$bterm getName] {}]
  if {$port in $::env(EQUIV_CUT_PORTS)} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_CUT_NETLIST)
