set block [ord::get_db_block]

# hazard SRAM in the north-west corner turned back to R0, pins against the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set left [[$inst getBBox] xMin]
    set bottom [[$inst getBBox] yMin]
    if {$left == [[$block getCoreArea] xMin]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      break
    }
  }
}

# one release pin moved to the west edge
set bpin [lindex [[$block findBTerm rel_valid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set bottom [$shape yMin]
set top [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer 0 $bottom $width $top
