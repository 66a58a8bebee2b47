# spare cells for metal-only fixes
# Clusters sit on a regular grid over the core, each with one tie cell that
# holds every spare input low. The spare flop's clock is tied as well, so it
# stays off the tree and draws no clock power. A fix that uses it must join
# its CLK to the nearest leaf net of the clk tree and repair hold there.
set spare_pitch_x 14.58
set spare_pitch_y 15.12
set spare_kinds {
  inv INVx2_ASAP7_75t_R
  inv_strong INVx4_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  buf_strong BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  mux2 AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# macro boxes with their halo, where no cluster may sit
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round(3.0 * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc nearer {origin a b} {
  return [expr {abs($a - $origin) < abs($b - $origin) ? -1 : 1}]
}

proc clear {x y width height keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

set spare_width [expr {round(4.0 * $dbu)}]
set columns [expr {int(([$core xMax] - [$core xMin]) / ($spare_pitch_x * $dbu))}]
set rows [expr {int(([$core yMax] - [$core yMin]) / ($spare_pitch_y * $dbu))}]
set offset_x [expr {([$core xMax] - [$core xMin] - ($columns - 1) * $spare_pitch_x * $dbu) / 2}]
set offset_y [expr {([$core yMax] - [$core yMin] - ($rows - 1) * $spare_pitch_y * $dbu) / 2}]
set clusters 0
set spare_cells {}
set spare_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + $offset_x + $column * $spare_pitch_x * $dbu)}]
    set y [expr {[$core yMin] + round(($offset_y + $row * $spare_pitch_y * $dbu) / $row_height) * $row_height}]
    # a cluster that would fall on a macro moves sideways to the nearer free side
    set candidates [list $x]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x + $spare_width > $x0 && $y < $y1 && $y + 2 * $row_height > $y0} {
        set candidates [lsort -command [list nearer $x] [list $x1 [expr {$x0 - $spare_width}]]]
      }
    }
    set placed 0
    foreach candidate $candidates {
      if {$candidate < [$core xMin] || $candidate + $spare_width > [$core xMax]} continue
      if {![clear $candidate $y $spare_width [expr {2 * $row_height}] $keepouts]} continue
      set x $candidate
      set placed 1
      break
    }
    if {!$placed} continue

    set prefix [format "spare_%02d_%02d" $column $row]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set cursor [expr {$x + [[$tie getMaster] getWidth]}]
    set line 0
    foreach {kind master_name} $spare_kinds {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $low
      }
      # two rows of cells, so a cluster stays about 4 um wide
      if {$line == 0 && $cursor - $x > $spare_width - 0.5 * $dbu} {
        set line 1
        set cursor $x
      }
      $inst setLocation $cursor [expr {$y + $line * $row_height}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      lappend spare_cells $inst
    }
    lappend spare_cells $tie
    lappend spare_nets $low
    incr clusters
  }
}

# supplies first, since global connection skips a cell that is dont_touch
connect_supplies
foreach inst $spare_cells {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
set spares [llength $spare_cells]
puts "spare cells: $spares in $clusters clusters on a $spare_pitch_x x $spare_pitch_y um grid"
