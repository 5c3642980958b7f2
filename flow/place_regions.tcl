# Broadcast copy regions

# Hold each lane group's broadcast copy in a box at the west end of its lane rows, where the
# lanes' second stage reads the tables, so that the table wires stay within the group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {$::env(TX_DPD_LANE_SPAN) * $dbu}]
set band [expr {$span / 4}]
lassign $::env(TX_DPD_COPY_COLUMN) left right
set left [expr {round($left * $dbu)}]
set right [expr {round($right * $dbu)}]
foreach group {0 1 2 3} {
  set top [expr {round([$core yMin] + $span - $group * $band)}]
  set bottom [expr {round($top - $band)}]
  set region [odb::dbRegion_create $block "copy_region_$group"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set cell_group [odb::dbGroup_create $region "copy_group_$group"]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "u_broadcast.g_group\\\[$group\\\]." [$inst getName]] == 0} {
      $cell_group addInst $inst
      incr count
    }
  }
  puts [format "Copy region %d: %d cells in (%.1f %.1f) (%.1f %.1f)" $group $count \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}
