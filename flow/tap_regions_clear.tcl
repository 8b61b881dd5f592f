# Tap regions dropped

# Remove the regions of global placement, so that detailed placement, the
# clock tree and the repairs may put cells anywhere
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "tap regions: dropped, [llength [$block getRegions]] regions left"
