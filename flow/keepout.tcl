# kept-out northeast corner
# No cell and no Metal1 to Metal5 shape may enter it. A placement blockage keeps the cells out, routing
# obstructions keep the signal layers out, and the rows end at its west side, so that no rail is drawn there.
set corner [list [expr {[$core_box xMax] - round($keepout_side * $dbu)}] [expr {[$core_box yMax] - round($keepout_side * $dbu)}] \
  [$core_box xMax] [$core_box yMax]]
odb::dbBlockage_create $block {*}$corner
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$corner
}

# rows that reach into the corner end at its west side
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $corner 1] || [$box xMax] <= [lindex $corner 0]} continue
  set site [$row getSite]
  set keep_sites [expr {([lindex $corner 0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$keep_sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $keep_sites [$site getWidth]
  }
}
