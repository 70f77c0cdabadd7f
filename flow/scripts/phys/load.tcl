# Libraries, corners and settings shared by the physical stages
set platform $::env(PHYS_PLATFORM)
set results $::env(PHYS_RESULTS)

proc read_libraries {{corners {ss ff}}} {
  global platform
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl

  # The kit's fast RVT gates lack a few arcs of the slow ones, which OpenSTA reports once per arc
  suppress_message STA 1111

  define_corners {*}$corners
  foreach vt $::env(PHYS_VT) {
    foreach corner $corners {
      set process [string toupper $corner]
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
  }

  # Macro views are CORNER=FILE, or a bare file for a typical view that serves every corner. OpenSTA notes each
  # further reading of a typical view, which is expected here.
  suppress_message STA 1140
  foreach view $::env(PHYS_MACRO_LIBS) {
    if {[regexp {^(ss|tt|ff)=(.*)$} $view -> corner file]} {
      if {$corner in $corners} {
        read_liberty -corner $corner $file
      }
    } else {
      foreach corner $corners {
        read_liberty -corner $corner $view
      }
    }
  }
}

# Every block instance must have a Liberty cell at the corners loaded. OpenROAD links a block without one with a
# warning (ORD-2011), and timing through it, or a timing model written over it, then leaves out its arcs.
proc check_block_libraries {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend missing "[$inst getName] ([$master getName])"
    }
  }
  if {$missing ne ""} {
    utl::error FLW 100 "[llength $missing] block instances have no Liberty cell: [join $missing {, }]"
  }
}

# Technology, cells and macros, then the netlist
proc read_design {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(PHYS_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach lef $::env(PHYS_MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(PHYS_NETLIST)
  link_design $::env(PHYS_DESIGN)
}

# The SDC's port budgets count from the registers' mean clock arrival, which the signoff SDC helper picks on the
# parasitics loaded when the SDC is read. Stages after the tree therefore load without it (sdc 0), set their
# parasitics and then call read_stage_sdc, as sign-off reads parasitics ahead of the constraints: read on no wires
# at all, the top's reference register lay 114.6 ps before the session macros' clock at FF.
proc read_stage_sdc {} {
  read_sdc $::env(PHYS_SDC)
}

proc stage_settings {{sdc 1}} {
  global platform
  if {$sdc} {
    read_stage_sdc
  }
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(PHYS_SIGNAL_LAYERS)

  # Cells kept from the resizer
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
}

proc load_stage {odb {corners {ss ff}} {sdc 1}} {
  global results
  read_libraries $corners
  read_db $results/$odb
  stage_settings $sdc
}
