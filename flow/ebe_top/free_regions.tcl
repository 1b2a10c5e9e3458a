# Regions released after global placement

# Remove the spine's regions once global placement has put every cell in
# its own. The legalizer keeps a cell that joins no group out of every
# region, so the buffers that repair and the clock tree add would otherwise
# land in the channels and margins, far from their nets.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 7120 "Released $released placement regions."

# Remove the strap bands' partial blockages
# They have spread the logic, and the legalizer would fail the taps and end
# caps that stand under them.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 7121 "Removed $removed strap band blockages."

# Stitch the scan chains by placement.
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
