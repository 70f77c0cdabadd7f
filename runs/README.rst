Runs
====

One row for each run that decided something. Timing is at SS for setup and FF for hold, in ps. Placed runs have
ideal clocks and placement-estimated parasitics. Overflow is the global router's, or the global placer's final
overflow where no router ran. Area is the standard-cell area, or the design area where noted. A dash means the run
did not reach that figure.

The pictures are drawn by flow/scripts/phys/image.py from each level's DEF (``make build/phys/LEVEL/3_place.png``
for a placed one, ``make build/phys/LEVEL/6_final.png`` for a routed one): pewsey_dacl_routed.png from the top of
commit 3a90c3a (pewsey_dacl_reflow.rst), dacl_slice_routed.png from the slice of commit 310fe2b
(dacl_slice_reflow.rst; cells, fill and straps, no signal wires), dacl_slice_placed.png from the slice with banks one
row apart (1278003) and pewsey_dacl_placed.png from the top placed with that slice's views (02968d1).
dacl_slice_five_lanes.png is the five-lane slice as first placed (commit db78022), of dacl_slice_five_lanes.rst. The
maps are drawn by flow/scripts/phys/maps.py: pewsey_dacl_routing.png and dacl_slice_routing.png show the highest
routing usage of any layer in each 5 um tile of those two databases (``make build/phys/LEVEL/6_routing.png``), and
pewsey_dacl_ir_vdd.png and pewsey_dacl_ir_vss.png the static drop in each 2 um tile from the top's run of power and
IR drop in pewsey_dacl_reflow.rst (maps.py ir on build/signoff/top_power/ir/VDD.voltage.csv and VSS.voltage.csv,
as ``make build/phys/pewsey_dacl/6_ir_VDD.png`` does for a whole run).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, 3 to 5 lanes
     - slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - first_synthesis.rst
   * - First placement, 4 lanes
     - slice
     - detailed placement
     - -116.6
     - -4,915
     - -9 (not repaired)
     - 0.0995 (placer)
     - -
     - 2,044.7
     - dacl_slice_place.rst
   * - Placement, 5 lanes
     - slice
     - detailed placement
     - +25.3
     - 0
     - +6.16
     - 461 at 0.25, 33 at 0.15 (trial route)
     - -
     - 2,442.6 (synthesized)
     - dacl_slice_five_lanes.rst
   * - First placement, 5 lanes
     - top
     - detailed placement
     - -3.2
     - -12.0
     - +0.15
     - -
     - -
     - 64,260 (design)
     - pewsey_dacl_place.rst
   * - Flat timing of both placements
     - all
     - detailed placement
     - -294.6
     - -
     - +6.6
     - -
     - -
     - -
     - flat_timing_response_stage.rst
   * - Response stage and scan gating
     - top
     - detailed placement
     - -6.4
     - -21.1
     - -0.4
     - -
     - -
     - 64,275 (design)
     - flat_timing_response_stage.rst
   * - Flat timing after the response stage
     - all
     - detailed placement
     - +25.3 (worst judged group)
     - 0
     - +6.6
     - -
     - -
     - -
     - flat_timing_response_stage.rst
   * - First clock tree and route, 5 lanes
     - slice
     - detailed routing, still converging
     - -
     - -
     - -
     - 0 (global route)
     - 18,069 after the first pass, 1,810 after the twelfth (stopped)
     - -
     - dacl_slice_route.rst
   * - Density 0.55, 30 ps minimum input delay (withdrawn)
     - slice
     - global routing, repair stopped (DPL-0036)
     - +3.05 (after the tree)
     - 0
     - +6.01
     - 0
     - -
     - -
     - dacl_slice_route.rst
   * - Read-back chain
     - slice
     - detailed routing, stopped at 3 after 45 iterations
     - +0.63 (global route)
     - 0
     - +6.05
     - 0
     - 3 (router)
     - 10,897 (design)
     - dacl_slice_readback_chain.rst
   * - Banks one row apart
     - slice
     - GDS and the first whole signoff run
     - -33.8 (signoff, extracted)
     - -416
     - +0.4
     - 0
     - 0 (router); signoff drc passes
     - 3,064.2 (signoff)
     - dacl_slice_readback_chain.rst
   * - First clock tree of the top, estimated slice views
     - top
     - global routing
     - -128.8
     - -3,022
     - -27.3
     - 0
     - -
     - -
     - pewsey_dacl_clock_trial.rst
   * - Synthesis with -nofsm, margins at global routing (310fe2b)
     - slice
     - GDS and the second whole signoff run
     - -26.5 (signoff, extracted)
     - -270
     - +3.0
     - 0
     - 0 (router); signoff drc passes
     - 3,069.8 (signoff)
     - dacl_slice_reflow.rst
   * - Repair on the routed wires (left out)
     - slice
     - its detailed route, stopped at 1 after 41 passes
     - +1.3 (repair's estimate)
     - 0
     - +6.1
     - -
     - 1 (router)
     - -
     - dacl_slice_reflow.rst
   * - H-tree and the builder's own register tree, hold repair with the request pins held
     - top
     - clock tree, in trial folders
     - -0.44
     - -0.8
     - -60.0
     - -
     - -
     - -
     - pewsey_dacl_clock_htree.rst
   * - First route, GDS and whole signoff run (310fe2b)
     - top
     - GDS and the first whole signoff run
     - -8.5 (signoff, extracted)
     - -8.5
     - -67.3
     - 0
     - 0 (router); signoff drc passes
     - 3,212.2 (signoff)
     - pewsey_dacl_route.rst
   * - Repair on the routed wires, first try (extracted parasitics only)
     - slice
     - GDS, final report
     - -30.2 (final report, extracted)
     - -83.3
     - +6.1
     - -
     - 0 (router)
     - 10,894 (design area)
     - dacl_slice_eco.rst
   * - Repair on the routed wires, second try (placement estimate for changed nets)
     - slice
     - its detailed route, 4 left after three rounds of 20 passes
     - +1.3 (repair's estimate)
     - 0
     - +6.1
     - -
     - 4 (router)
     - -
     - dacl_slice_eco.rst
   * - Grid at half pitch, 25 um leaves, request-pin branches, repair round (3a90c3a)
     - top
     - GDS and a whole signoff run
     - -29.8 (signoff, extracted)
     - -345
     - -11.1
     - 0
     - 0 (router); signoff drc passes
     - 3,250.0 (signoff)
     - pewsey_dacl_reflow.rst
   * - Sparse hash, port buffers and spine repeaters at placement, macros on the leaf net (9c50cb4 flow)
     - top
     - global route, over the slice of 310fe2b with the 100 ps input limit in its views
     - +25.6 (global route)
     - 0
     - -49.3
     - 0
     - -
     - -
     - pewsey_dacl_hash.rst
   * - The same with the session macros on buffers of their own (9c50cb4)
     - top
     - global route, as above
     - +21.6 (global route)
     - 0
     - -49.4
     - 0
     - -
     - 65,219 (design area)
     - pewsey_dacl_hash.rst
   * - Boundary budget, port buffers at placement, SLVT, 40 ps margin at global route (9c50cb4)
     - slice
     - detailed route, 1 violation beside a VDD via stack from the 19th pass on
     - +40.25 (global route)
     - 0
     - +6.04
     - 0
     - 1 (router)
     - 10,874 (design area)
     - dacl_slice_boundary.rst
   * - Slice grid with the M5 strap centres on M3 tracks (4d56368)
     - slice
     - detailed route, 3 violations beside a VSS via stack from the 16th pass on
     - -17.8 (global route)
     - -41.0
     - +6.02
     - 0
     - 3 (router)
     - -
     - dacl_slice_boundary.rst
   * - Keep-outs over the M5 straps, SDC read on estimated wires (7709e77), repair round resumed in a new session
       (51eb2c0)
     - slice
     - final, signed off OPEN (setup, slew)
     - -0.29
     - -0.29
     - +6.44
     - 0
     - 0 (router, both routes)
     - 10,894 (design area)
     - dacl_slice_keepout.rst
   * - Register off a branch net and session macro buffers on their own driver (25257a5), over the slice views of
       7709e77 at global route
     - top
     - global route
     - +25.48 (global route)
     - 0
     - -2.34
     - 0
     - -
     - 65,212 (design area)
     - pewsey_dacl_macro_clock.rst
   * - The same over the slice views of 7709e77 after its detailed route, repair round with 10 ps and 10% margins
     - top
     - final
     - +21.52 (flow report)
     - 0
     - -5.53 (flow report, scan links)
     - 0
     - 0 (router, both routes)
     - 65,195 (design area, global route)
     - pewsey_dacl_macro_clock.rst
   * - Second repair round on the first round's extracted wires (6e0b702), on the slice of 7709e77 and 51eb2c0
     - slice
     - final (flow report)
     - +9.81
     - 0
     - +6.69
     - 0
     - 0 (router)
     - 10,895 (design area)
     - repair_rounds.rst
   * - Release 1.0: ``make signoff`` from a clean checkout of 2bf328e, both repair rounds
     - slice
     - sign-off, SIGNOFF PASS
     - +10.18
     - 0
     - +5.48
     - 0
     - 0 (router, both routes)
     - 3,075.9
     - release_1.0.rst
   * - Release 1.0, the top over that slice
     - top
     - sign-off, SIGNOFF FAIL (slack)
     - +14.41
     - 0
     - -8.10 (SS, 3 scan links)
     - 0
     - 0 (router, all routes)
     - 3,247.8
     - release_1.0.rst, repair_rounds.rst
   * - Release 1.1: ``make signoff`` from a clean checkout of 897043e, stopped once by the out-of-memory killer and
       resumed
     - slice
     - sign-off, SIGNOFF PASS
     - +10.18
     - 0
     - +5.48
     - 0
     - 0 (router, both routes)
     - 3,075.9
     - release_1.1.rst
   * - Release 1.1, the top over that slice
     - top
     - sign-off, SIGNOFF FAIL (slack)
     - +14.67
     - 0
     - -0.49 (FF, 2 scan links)
     - 0
     - 0 (router, all routes)
     - 3,248
     - release_1.1.rst, repair_rounds.rst
   * - Third repair round with a 2 ps scan-link margin (df76daf) on a copy of the release 1.1 top
     - top
     - final flow report; ``signoff run --only slack`` PASS
     - +14.54
     - 0
     - +0.20
     - 0
     - 0 (router)
     - -
     - repair_rounds.rst
   * - Third repair round with the 2 ps margin on register data inputs and scan links (348fb89) on the same copy
     - top
     - final flow report; ``signoff run --only slack`` PASS
     - +14.54
     - 0
     - +1.42
     - 0
     - 0 (router)
     - -
     - repair_rounds.rst
   * - Release 1.2: ``make signoff`` from a clean checkout of 348fb89
     - slice
     - sign-off, SIGNOFF PASS; ``--release`` PASS
     - +10.18
     - 0
     - +5.48
     - 0
     - 0 (router, both routes)
     - 3,075.9
     - release_1.2.rst
   * - Release 1.2, the top over that slice (first pass)
     - top
     - sign-off, SIGNOFF FAIL (coverage: bench build stopped by signal 9 beside a CI run; slack passed)
     - +18.46
     - 0
     - +2.08
     - 0
     - 0 (router, all routes)
     - 3,254.3
     - release_1.2.rst
   * - Release 1.2: the top's sign-off run repeated in the same clone, ``--release``, nothing beside it
     - top
     - sign-off, SIGNOFF PASS (``--release``); summary "signed off"
     - +18.46
     - 0
     - +2.08
     - 0
     - 0 (router, all routes)
     - 3,254.3
     - release_1.2.rst
   * - Release 1.2 flow rebuilt from a clean clone of 9e12ef1, the release 1.3 ECO's base (slice and top to their
       views, no sign-off run)
     - top
     - final flow report
     - +14.60
     - 0
     - +2.14
     - 0
     - 0 (router, all routes)
     - 3,254.8
     - release_1.3.rst
   * - Register port ECO (``port_eco.tcl``) on that rebuilt top, 4 threads, stopped in its second route pass
     - top
     - ECO, detailed route not finished
     - -
     - -
     - -
     - -
     - 211 (router, first pass)
     - -
     - pewsey_dacl_port_eco.rst
   * - Release 1.2 flow rebuilt on a third machine from an empty build folder (flow of 0db7195), the ECO's second
       base
     - top
     - final flow report
     - +14.66
     - 0
     - +1.99
     - 0
     - 0 (router, all routes)
     - 65,207 (design area)
     - release_1.3.rst
   * - Register port ECO on that top (commit 6b05b85), changed nets routed alone in a scratch session
     - top
     - final flow report of the ECO level
     - +14.66
     - 0
     - +1.99
     - 0
     - 0 (router, the 10 changed nets)
     - 65,207 (design area)
     - pewsey_dacl_port_eco.rst
   * - Sign-off of the ECO'd top in that build (``signoff run signoff/pewsey_dacl_eco.toml --release``; not the
       release run)
     - top
     - sign-off, SIGNOFF PASS (``--release``)
     - +14.66
     - 0
     - +1.99
     - 0
     - 0 (drc, routing)
     - 3,255
     - release_1.3.rst
   * - Rebuild of the release 1.2 top on a fourth machine (flow of 07b0493), the base of the current patch
     - top
     - final flow report
     - +17.03
     - 0
     - +2.03
     - 0
     - 0 (router, all routes)
     - 65,207 (design area)
     - release_1.3.rst
   * - Register port ECO of the current patch on that top (three gates, 12 nets routed alone)
     - top
     - final flow report of the ECO level
     - +17.01
     - 0
     - +2.03
     - 0
     - 0 (router, the 12 changed nets)
     - 65,207 (design area)
     - release_1.3.rst
   * - ``make signoff`` at 4c561cd in that build (slice SIGNOFF PASS; ECO'd top 30 items passed, ``record``
       failed on the excepted endpoints, since renewed)
     - top
     - sign-off, SIGNOFF FAIL (``--release``)
     - +17.01
     - 0
     - +2.03
     - 0
     - 0 (drc, routing)
     - 3,255
     - release_1.3.rst
