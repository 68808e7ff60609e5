# RELEASE SRAM NEIGHBOURS
# The capture flops and address drivers held in place by sram_neighbours.tcl
# are freed for repair and legalization, which move them a few sites at most.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released cells held beside the SRAM pins"
