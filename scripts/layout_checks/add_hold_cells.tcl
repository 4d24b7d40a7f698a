# Writes a copy of a database with unplaced hold-named delay cells added until they pass HOLD_SHARE_LIMIT percent
# of the standard-cell area by a tenth.
# Environment: CHECK_ODB, DAMAGED_ODB, HOLD_SHARE_LIMIT (default 8).
set limit [expr {([info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 8.0) / 100.0}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

set total 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set total [expr {$total + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
}
set count [expr {int(ceil(1.1 * $limit * $total / (1.0 - $limit) / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts [format "added %d hold cells, %.1f um2 on %.1f um2" $count [expr {$count * $cell_area}] $total]
write_db $::env(DAMAGED_ODB)
