Runs
====

One row for each run that decided something. Timing is at SS for setup and FF for hold, in ps. Placed runs have
ideal clocks and placement-estimated parasitics. Overflow is the global router's, or the global placer's final
overflow where no router ran. Area is the standard-cell area, or the design area where noted. A dash means the run
did not reach that figure.

The pictures are drawn by flow/scripts/phys/image.py from each level's DEF (``make build/phys/LEVEL/3_place.png``
for a placed one): dacl_slice_routed.png and pewsey_dacl_routed.png from the final databases of commit 310fe2b
(dacl_slice_reflow.rst, pewsey_dacl_route.rst; cells, fill and straps, no signal wires), dacl_slice_placed.png from
the slice with banks one row apart (1278003) and pewsey_dacl_placed.png from the top placed with that slice's views
(02968d1). dacl_slice_five_lanes.png is the five-lane slice as first placed (commit db78022), of
dacl_slice_five_lanes.rst.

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

