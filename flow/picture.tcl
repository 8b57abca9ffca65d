# Layout picture of a placed or routed level, read from its DEF.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and bumps hide the placement, so they are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Without its signal wires the top shows its partitions, hub, strips and keep-out at a
# glance; the long wires over the lanes hide them.
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
