# Make-up of a spare island: two rows of cells, west to east, each as KIND MASTER. All are RVT
# at the smallest size that the flow allows, since it keeps every xp and x1p size from use.
set spare_island_rows {
  {flop SDFHx1 flop SDFHx1 nand NAND2x1 nand NAND2x1 nand NAND2x1 nand NAND2x1 tielo TIELOx1 tiehi TIEHIx1 inv INVx1 inv INVx1}
  {nor NOR2x1 nor NOR2x1 nor NOR2x1 nor NOR2x1 buf BUFx2 buf BUFx2 aoi AOI22x1 aoi AOI22x1 oai OAI22x1 oai OAI22x1 xor XOR2x1}
}
set spare_suffix _ASAP7_75t_R

# The same cells in three rows, for islands that the settings name as narrow: between a
# column's keep-outs and taps a row is too short for the two-row island
set spare_island_rows_narrow {
  {flop SDFHx1 nand NAND2x1 nand NAND2x1 tielo TIELOx1 tiehi TIEHIx1 inv INVx1 inv INVx1 xor XOR2x1}
  {flop SDFHx1 nand NAND2x1 nand NAND2x1 nor NOR2x1 nor NOR2x1 buf BUFx2}
  {nor NOR2x1 nor NOR2x1 buf BUFx2 aoi AOI22x1 aoi AOI22x1 oai OAI22x1 oai OAI22x1}
}

# Area of one island in um2, from the masters
proc spare_island_area {} {
  set area 0.0
  foreach row $::spare_island_rows {
    foreach {kind name} $row {
      set master [[ord::get_db] findMaster $name$::spare_suffix]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
  }
  return $area
}
