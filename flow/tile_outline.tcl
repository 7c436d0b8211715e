# Tile outline

# add the area that the scan swap will take
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set micron [$block getDbUnitsPerMicron]
set cell_area_um2 [expr {$cell_area / double($micron * $micron)}]

# size the core at the target utilization and aspect ratio
set core_um2 [expr {$cell_area_um2 / $utilization}]
set row_um 0.27
set step_x_um 0.432
set core_height [expr {$row_um * 2 * round(sqrt($core_um2 / $aspect_ratio) / ($row_um * 2))}]
set core_width [expr {$step_x_um * round($core_um2 / $core_height / $step_x_um)}]
set die_width [expr {$core_width + 2 * $core_margin_x_um}]
set die_height [expr {$core_height + 2 * $core_margin_y_um}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin_x_um $core_margin_y_um \
  [expr {$die_width - $core_margin_x_um}] [expr {$die_height - $core_margin_y_um}]]
puts [format "outline: %d flops, %.1f um2 of cells after scan, core %.3f x %.3f um, die %.3f x %.3f um" \
  $flop_count $cell_area_um2 $core_width $core_height $die_width $die_height]
