# Top clock trees: a placed clk_core trunk with a branch to each slice, the register trees, and clk_cfg
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_macros.tcl
load_stage 3_place.odb ss

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_[string index [lindex $::env(PHYS_VT) 0] 0]]

# A clock buffer at x, y (um) fed from a net, driving a new net of its own
proc clock_buffer {name x y input} {
  global block dbu buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers along a path of points (um), at most step apart, from a net; returns the last buffer's net
proc clock_path {prefix points input step} {
  set net $input
  set count 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set pieces [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
      set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
      set net [clock_buffer ${prefix}_$count $x $y $net]
      incr count
    }
    lassign $point x0 y0
  }
  return $net
}

# Puts a buffer in front of one clock pin, beside its instance
proc delay_pin {iterm name} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect [clock_buffer $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $net]
}

# Levels: slices are the hardened blocks, session ways the memories
set slices {}
set sessions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[get_property [get_cells [$inst getName]] is_memory]} {
    lappend sessions $inst
  } else {
    lappend slices $inst
  }
}

# Slice clock pins come off clk_core, and the session ways get stand-ins, before the trunk takes the port's net
set core_port [$block findBTerm clk_core]
set core_net [$core_port getNet]
set slice_pins {}
foreach slice $slices {
  set pin [get_pins -of_objects [get_cells [$slice getName]] -filter "is_clock"]
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  lappend slice_pins [list $iterm $pin]
}
set stand_ins [stand_in_macro_clocks $sessions]

# Register trees
# The tree builder's own run, on both clocks, builds the register trees while the port still drives them: it
# balances the registers behind the clock gates against the others. Given only the tap's net and the gates' output
# nets (-clk_nets), it built each gated tree alone, and the top's registers spread over 95 ps at SS. Without a
# buffer distance it also ran leaf-level nets over 110 um, whose wire delay, the same at every corner, made far
# registers and the session macros on them late against the reference register at FF only.
# Leaf nets are routed on M2 and M3, below the clock layers of the upper tree. A clk_cfg leaf of 19 registers
# over 43 x 42 um reached 121 ps of slew at TT on them, against 60, so clusters stay within 25 um.
set buffer [$buffer_master getName]
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable -repair_clock_nets \
  -apply_ndr root_only -distance_between_buffers $::env(PHYS_CTS_BUFFER_DISTANCE) \
  -sink_clustering_max_diameter 25
hang_macro_clocks $stand_ins

# Registers on branch nets
# The global router and the parasitic estimate take a clock net with any register or macro pin on it for a leaf,
# which goes on the signal layers with the signal wire model. One register on a level-2 net of 127 x 56 um put that
# net on M2 and M3, and the session macros at its far end 137 ps after the reference register at FF. Such a
# register joins the nearest leaf of its branch.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]] && ![string match clkbuf_macro_* [[$iterm getInst] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
          lappend leaves [$iterm getInst]
          break
        }
      }
    }
  }
  if {[llength $registers] == 0 || [llength $leaves] < 2} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $leaf $distance]
      }
    }
    set leaf [lindex $nearest 0]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    utl::report [format "%s moves from the branch net %s to the leaf %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$leaf getName] [expr {double([lindex $nearest 1]) / $dbu}]]
  }
}

# Session macros' branch
# The macros' own buffers hung at the far end of a level-2 net of 127 x 56 um with 20 loads. Its wire delay is the
# same at every corner, while the registers' latency scales with their cells, so the macros stood 45 ps before the
# reference register at SS and 94 ps after it at FF, and the request paths' hold padding no longer fitted under their
# setup. The macro buffers therefore get a driver of their own beside them, on the net one level up.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    lappend macro_buffers $inst
  }
}
if {[llength $macro_buffers] > 0} {
  set branch_input [[[lindex $macro_buffers 0] findITerm A] getNet]
  set upper [net_driver $branch_input]
  set upper_net [[$upper findITerm A] getNet]
  set xs [lmap inst $macro_buffers {lindex [$inst getLocation] 0}]
  set ys [lmap inst $macro_buffers {lindex [$inst getLocation] 1}]
  set branch [odb::dbInst_create $block [[lindex $macro_buffers 0] getMaster] clkbuf_macro_branch]
  $branch setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clkbuf_macro_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $upper_net
  [$branch findITerm Y] connect $branch_net
  foreach inst $macro_buffers {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $branch_net
  }
  utl::report "[llength $macro_buffers] session macro buffers driven by clkbuf_macro_branch from [$upper_net getName]"
}

# The tree's roots come off the port's net, to hang on the trunk's tap. The builder's wire buffers from the pin
# to its root (the first net with more than one load) go, since the trunk takes their place.
set tree_roots {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lappend tree_roots $iterm
  }
}
while {[llength $tree_roots] == 1 && [string match wire* [[[lindex $tree_roots 0] getInst] getName]]} {
  set wire [[lindex $tree_roots 0] getInst]
  set output [[$wire findITerm Y] getNet]
  set tree_roots {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      lappend tree_roots $iterm
    }
  }
  utl::report "Wire buffer [$wire getName] between the pin and the register tree removed"
  odb::dbInst_destroy $wire
  odb::dbNet_destroy $output
}
foreach iterm $tree_roots {
  lassign [[$iterm getInst] getLocation] x y
  utl::report [format "Register tree root %s at (%.1f, %.1f) moves to the trunk's tap" [[$iterm getInst] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffer spacing on the trunk and branches (um). With 60 um the first trial's trunk took about 45 ps a buffer, most
# of it the buffers' own delay, so longer spans take less time for the same length while the slew stays in limits.
set step $::env(PHYS_CLOCK_STEP)

# Trunk
# From the west-edge pin the trunk runs east under the north pins, then down to the root at the centre of the north
# band, between the session macros and the descriptor logic.
set core [$block getCoreArea]
set band_bottom 0
foreach slice $slices {
  set band_bottom [expr {max($band_bottom, [[$slice getBBox] yMax])}]
}
set pin_xs {}
foreach entry $slice_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  lappend pin_xs [expr {double($x) / $dbu}]
}
set root_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set root_y [expr {($band_bottom + [$core yMax]) / 2.0 / $dbu}]
set pin_y [expr {([[$core_port getBBox] yMin] + [[$core_port getBBox] yMax]) / 2}]
set trunk_y [expr {min(double($pin_y), [$core yMax] - 2.0 * $dbu) / $dbu}]
set trunk_x [expr {([$core xMin] + 2.0 * $dbu) / $dbu}]

set entry_net [clock_buffer clk_core_trunk_entry $trunk_x $trunk_y $core_net]
set root [clock_path clk_core_trunk [list [list $trunk_x $trunk_y] [list $root_x $trunk_y] [list $root_x $root_y]] \
  $entry_net $step]

# The register tree's roots hang on a tap at the trunk's root
set register_net [clock_buffer clk_core_registers $root_x $root_y $root]
foreach iterm $tree_roots {
  $iterm connect $register_net
}

# Branches: an H-tree from the root to the slices' clock pins, which lie in a row along the slices' north edges.
# A stem runs down from the root to just above the pins, a limb runs east and one west to the middle of each pair
# of pins, and a twig from there to each pin, so every pin has the same length of wire and the same number of
# buffers behind the root. The root stands midway between the outer pins for that.
set pins_by_x {}
foreach entry $slice_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  lappend pins_by_x [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $entry 0]]
}
set pins_by_x [lsort -real -index 0 $pins_by_x]
if {[llength $pins_by_x] != 4} {
  utl::error FLW 70 "The H-tree serves four slices, and the top has [llength $pins_by_x]."
}
set branch_y [expr {[tcl::mathfunc::max {*}[lmap pin $pins_by_x {lindex $pin 1}]] + 6.0}]
set stem [clock_path clk_core_stem [list [list $root_x $root_y] [list $root_x $branch_y]] $root $step]
foreach side {west east} pair [list [lrange $pins_by_x 0 1] [lrange $pins_by_x 2 3]] {
  set limb_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
  set limb [clock_path clk_core_limb_$side [list [list $root_x $branch_y] [list $limb_x $branch_y]] $stem $step]
  foreach pin $pair {
    lassign $pin x y iterm
    set name clk_core_branch_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set net [clock_path $name [list [list $limb_x $branch_y] [list $x $branch_y] [list $x [expr {$y + 2.0}]]] \
      $limb $step]
    $iterm connect $net
  }
}

# Balance
# Each slice's registers are clocked by its own tree under its pin. Its measured mean latency is added to the
# branch's arrival at the pin, and the sum is brought to the top registers' mean: late slices delay the register
# tap, and early ones their own branch, one buffer at a time.
foreach view $::env(PHYS_BLOCK_LATENCY) {
  regexp {^([^=]+)=(.*)$} $view -> master file
  set handle [open $file]
  regexp {mean ([-0-9.]+)} [read $handle] -> latency
  close $handle
  dict set inner $master $latency
}

proc slice_offsets {} {
  global slice_pins inner
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [register_mean_latency]
  set offsets {}
  foreach entry $slice_pins {
    lassign $entry iterm pin
    set latency [dict get $inner [[[$iterm getInst] getMaster] getName]]
    lappend offsets [expr {[clock_latency $pin] + $latency - $mean}]
  }
  return $offsets
}

# Half a buffer's delay is the tolerance
set tolerance 10.0
set tap [[$block findInst clk_core_registers] findITerm A]
for {set count 0} {[tcl::mathfunc::max {*}[slice_offsets]] > $tolerance && $count < 30} {incr count} {
  delay_pin $tap clk_core_registers_delay_$count
}
foreach entry $slice_pins offset [slice_offsets] {
  set iterm [lindex $entry 0]
  set name clk_core_branch_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_delay
  for {set count 0} {$offset < -$tolerance && $count < 30} {incr count} {
    delay_pin $iterm ${name}_$count
    set offset [lindex [slice_offsets] [lsearch -exact [lmap other $slice_pins {lindex $other 0}] $iterm]]
  }
}
foreach entry $slice_pins offset [slice_offsets] {
  utl::report [format "%s: slice registers %+.1f ps from the top registers' mean" [[[lindex $entry 0] getInst] getName] \
    $offset]
}

detailed_placement
check_placement -verbose

write_db $results/4_1_cts.odb
