# ECO 1: row sites left without a cell, which the refill must leave at none
# ECO_SITES_DROP names cells to take out first, for the check's own failing case.
read_db $::env(ECO_SITES_ODB)
set block [ord::get_db_block]
foreach name $::env(ECO_SITES_DROP) {
  odb::dbInst_destroy [$block findInst $name]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [dict create]
set rows_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr covered [$box yMin] [expr {([$box xMax] - [$box xMin]) / $site_width}]
}
foreach row [$block getRows] {
  dict incr rows_at [lindex [$row getOrigin] 1] [$row getSiteCount]
}
set empty 0
set sites 0
dict for {y count} $rows_at {
  incr sites $count
  set used [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  incr empty [expr {max(0, $count - $used)}]
}
puts "eco1_sites: $empty of $sites row sites without a cell"
if {$empty} {
  error "eco1_sites: $empty row sites without a cell"
}
