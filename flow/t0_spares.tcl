source $::env(SCRIPTS_DIR)/load.tcl
set block [ord::get_db_block]

# OUTPUT SIDE REGION
# The region served global placement alone. It is taken off before legalization, since the sign-off's
# placement check stops on a layout that keeps one (a range error in check_placement).
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

source $::env(SCRIPTS_DIR)/spares_placed.tcl
save_checkpoint 5_spares
