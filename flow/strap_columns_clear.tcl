# Columns under the supply straps dropped

# Remove the partial blockages of global placement, so that detailed
# placement and the repairs see only the memories' and the gaps' blockages
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $strap_column_density} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "strap columns: $dropped dropped, [llength [$block getBlockages]] blockages left"
