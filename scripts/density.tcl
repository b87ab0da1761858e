# Utilization over the core less the memories, and density of the main region
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc overlap {box x0 y0 x1 y1} {
  global dbu
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height / $dbu / $dbu : 0.0}]
}

# Main region
# It lies between the two memory rows and east of the west column, and
# takes in the record pair's channel.
set west [$core xMin]
set south [$core yMin]
set north [$core yMax]
set memory_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set memory_area [expr {$memory_area + [overlap $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
  if {[$box xMin] < [$core xMin] + [$core dx] / 10} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box yMin] == [$core yMin]} {
    set south [expr {max($south, [$box yMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set north [expr {min($north, [$box yMin])}]
  }
}
set region [list $west $south [$core xMax] $north]

set region_area 0.0
foreach row [$block getRows] {
  set region_area [expr {$region_area + [overlap [$row getBBox] {*}$region]}]
}
foreach blockage [$block getBlockages] {
  set region_area [expr {$region_area - [overlap [$blockage getBBox] {*}$region]}]
}

# Cells
set cell_area 0.0
set region_cells 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {$x > [lindex $region 0] && $x < [lindex $region 2] && $y > [lindex $region 1] && $y < [lindex $region 3]} {
    set region_cells [expr {$region_cells + $area}]
  }
}

# Report
set core_area [overlap $core {*}[$core ll] {*}[$core ur]]
set free [expr {$core_area - $memory_area}]
puts [format "core           %10.0f um2" $core_area]
puts [format "memories       %10.0f um2" $memory_area]
puts [format "free           %10.0f um2 (core less memories)" $free]
puts [format "cells          %10.0f um2" $cell_area]
puts [format "utilization    %10.1f %%" [expr {100 * $cell_area / $free}]]
puts [format "main region    %10.0f um2 of rows, x %.1f to %.1f, y %.1f to %.1f um" $region_area \
  {*}[lmap value [list [lindex $region 0] [lindex $region 2] [lindex $region 1] [lindex $region 3]] {expr {$value / $dbu}}]]
if {$unplaced} {
  puts [format "main density   %10.1f %% if all %d unplaced cells go there" [expr {100 * $cell_area / $region_area}] $unplaced]
} else {
  puts [format "main density   %10.1f %% (%.0f um2 of cells)" [expr {100 * $region_cells / $region_area}] $region_cells]
  puts [format "elsewhere      %10.1f %% (%.0f um2 of cells in the channels and the west column)" \
    [expr {100 * ($cell_area - $region_cells) / ($free - $region_area)}] [expr {$cell_area - $region_cells}]]
}
