# Placement keep-outs beside the supply straps of one layer
#
# The slice's M5 straps take a via stack from every M2 rail of their net, and each stack leaves pads on M3 and M4
# beside the strap. Cells placed under a strap pair have their pins among those pads, and the detailed router stood
# at one to five M3 spacing violations beside a stack in the lane column for dozens of passes (review findings,
# slice route). A hard blockage over each strap, with a clearance on both sides, keeps every cell out of that column.

# Blockages over every strap of the layer, widened by the clearance in um on each side, over the rows only: a
# blockage over a bank would count twice as fixed area, and the global placer then raised its density from 0.55 to
# 0.72. Each carries the property strap_keepout, so that remove_strap_keepouts finds it again.
proc strap_keepouts {layer clearance} {
  set block [ord::get_db_block]
  set clearance [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set made {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set x0 [expr {[$box xMin] - $clearance}]
        set x1 [expr {[$box xMax] + $clearance}]
        # Rows under the strap, merged where they abut
        set spans {}
        foreach row [$block getRows] {
          set rbox [$row getBBox]
          if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1} {
            lappend spans [list [$rbox yMin] [$rbox yMax]]
          }
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span y0 y1
          if {[llength $merged] > 0 && [lindex $merged end 1] >= $y0} {
            lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
          } else {
            lappend merged $span
          }
        }
        foreach span $merged {
          set blockage [odb::dbBlockage_create $block $x0 [lindex $span 0] $x1 [lindex $span 1]]
          odb::dbBoolProperty_create $blockage strap_keepout 1
          lappend made $blockage
        }
      }
    }
  }
  return $made
}

# Removes the keep-outs that strap_keepouts made and returns their number
proc remove_strap_keepouts {} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[odb::dbBoolProperty_find $blockage strap_keepout] ne "NULL"} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  return $removed
}
