# RELEASE UNIT GUIDES
# Repair, the clock tree and legalization place new cells freely.
set block [ord::get_db_block]
set guides 0
foreach group [$block getGroups] {
  if {[string match guide_* [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL" && $region ne ""} {
      odb::dbRegion_destroy $region
    }
    incr guides
  }
}
puts "Released $guides unit guides"
