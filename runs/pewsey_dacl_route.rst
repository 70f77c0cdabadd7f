Top: first route, GDS and whole sign-off run
============================================

The top went from its synthesized netlist to GDS on commit 310fe2b and the Makefile of this record's commit (which
adds the SLVT abstract to the stream's technology file), with the routed slice of runs/dacl_slice_reflow.rst as its
hard macro: ``make route-top``. The clock tree is trial 6 of pewsey_dacl_clock_htree.rst, and hold repair holds the
request pins' nets. The repair stage on the routed wires is left out at this level too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - die 507.06 x 253.53 um, slices 96.174 x 145.800 um at a pitch of 104.544 um (channels 8.370 um), north
       band 103.41 um
   * - clock tree (4_cts)
     - 69 registers that take a request pin straight in given a buffer of their own; setup -37.37 ps (TNS -148.1
       ps), hold -96.52 ps (TNS -1,969 ps), on placement parasitics
   * - global route (5_grt)
     - no overflow after 2 extra iterations, usage 3.75%, 298,303 um; setup +14.68 ps, hold -101.54 ps (TNS
       -2,160 ps), all hold misses at the session macros' addresses from the request pins; design area 65,165 um2
   * - detailed route (5_route)
     - no violation, in about 45 minutes on 8 threads (02:27 to 03:12 by the files; the log was overwritten by a
       repeat that was stopped, see below). A pilot of the same stage on the slice views of 3004b9c took 41 min 57 s
       and 5 passes (7,527, 1,040, 905, 29, 0 violations).
   * - routed wires, extracted (5_eco, repair left out)
     - setup -8.51 ps at 1 endpoint, hold -78.91 ps, 9 slew violations, both corners in one session
   * - clock tree on the final database (``make clock-report-top`` style report at SS)
     - top registers 565.1 to 620.0 ps, mean 592.9 ps; slices' registers (pin plus 300.1 ps inside) +2.1 to +10.3
       ps from that mean; session macros +13.0 to +29.1 ps

The stream first read no SLVT abstract (the technology file listed only the LVT and RVT ones), and KLayout made
empty stand-ins for the 564 SLVT cells with warnings; the Makefile now adds the SLVT abstract at the top. A make run
for the new stream then rebuilt the top from its floorplan, since the slice's views had been touched after the top's
floorplan was made; it repeated every stage exactly up to global routing (same database sizes to the byte) and was
stopped in detailed routing. The routed and final databases of the first run were kept, their dates put back in
order, and only the stream was made again.

Whole sign-off run
------------------

``signoff run signoff/pewsey_dacl.toml --out build/signoff/pewsey_dacl --record`` on this database, which added the
top's rows to runs/signoff.csv::

    SIGNOFF FAIL pewsey_dacl (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record;
    open: power, ir, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

Every failed check failed only on its pending row, written before the top had a routed database, which this commit
removes: DRC, LVS, routing, equivalence, the RTL check, gate-level simulation, crossings and the rest pass. Open:

- hold at FF -67.3 ps, 65 endpoints, -1.178 ns in all (TT -53.8 ps, SS -34.4 ps), every one from a request pin to a
  session macro's address (pewsey_dacl_clock_htree.rst);
- setup at SS -8.5 ps on one path, ``u_regs.address[1]`` to ``u_regs.read_data[1]``;
- slew over 320 ps at SS on 9 pins (worst ``place3710/Y``, 389 ps), and ``port_buffers``: 138 ports meet logic with
  no buffer between, since the top's flow puts none at its ports;
- clock slew at TT of 121.2 ps on 27 of 3,640 clock pins, worst ``u_cfg_port.cfg_rdata[11]``, on the ``clk_cfg``
  tree, not studied yet;
- levels: the slice's own run is SIGNOFF FAIL;
- power and IR drop did not run: the configuration still named the rule banks' power, and the banks are inside the
  slices, not macros of the top's layout. This commit drops that entry and gives the top the plan's bumps as
  sources (signoff/pewsey_dacl.toml). ``signoff run signoff/pewsey_dacl.toml --only power,ir --out
  build/signoff/top_power`` then gave 146.55 mW (each slice at the 30.18 mW of its own run), power passing, and a
  static drop of 3.16% on VDD and 2.74% on VSS against 2%, worst inside ``u_slice0`` at (96.9, 75.4) um and inside
  ``u_slice3``, fed at 150 points a rail on the M9 straps under the bumps. Each slice takes its supply from the top's
  M7 straps onto its M6 pins; how the drop splits between the top's grid and the slices' is not studied yet.

Figures of the run: 19,165 cells as signoff counts them, die 507.06 x 253.53 um (128,555 um2), wire 258,121 um,
17,394 timed endpoints.

Own checks on the final netlists
--------------------------------

``make -k checks CHECK_STAGE=final`` on the final databases of both levels (310fe2b):

- SLVT share: slice 0 of 17,784 cells, top 564 of 21,900 (2.58%), 0.61% over the four slices and the top; passes.
- Scan shift: all 4 slice chains (3,559 flops) and all 21 chains of the top with the slices inside (17,866 flops)
  shift a pattern through; passes.
- Floorplan figures: 2:1 outline, 24 macros as placed; passes.
- Flat timing (both netlists, each slice copy with its own SPEF): passes at FF in func (worst across the slice
  boundaries +1.3 ps of hold, into the slices' own paths +4.6 ps) and in shift at both corners; fails at SS in
  func: each slice inside -26.5 ps, as alone, and from the top into slice 2 at -86.5 ps and slice 3 at -137.7 ps.
  The worst of those runs from ``u_regs.reg_wdata[0]`` through a BUFx3 that drives 59.5 fF across the die, into a
  hold cell at slice 3's ``reg_wdata`` pin, which takes 604 ps with the slew it gets there. The top's own timing,
  which reads each slice through its Liberty view, showed -8.5 ps at worst, so the views do not carry what the slices'
  input cells make of a slow edge.
