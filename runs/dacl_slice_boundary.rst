Slice: boundary budget, port buffers at placement, and the via stacks under the M5 straps
=========================================================================================

The routed slice of 310fe2b missed setup by 26.5 ps at SS, had 2 pins over the slew limit and 4 scan outputs without
a port buffer, and its repair round on the routed wires stood at 2 to 5 violations on M3 in the lane column
(dacl_slice_eco.rst). Flat timing of the top over it showed a hold cell on a slice pin fed with 271 ps of slew. We
took the slice from its floorplan with the flow of commit 9c50cb4: ``make route-slice`` in its own build folder,
with the netlist of the frozen RTL.

Changes
-------

- Boundary budget (specification, Slice boundary). Setup is timed with a BUFx2 into 12 fF beside each data pin (93
  to 101 ps of slew at SS), hold with the BUFx2 alone (5 to 9 ps at FF). The command and register inputs have 20 ps
  of minimum input delay. The routed views carry a 100 ps ``max_transition`` on every data input.
- Port buffers at placement. 181 ports got a buffer in the placement stage, the 4 scan outputs among them.
- Hold repair leaves the 167 nets of the input ports alone, so no hold cell stands on a slice pin.
- The repairs may use SLVT cells, and global routing repairs setup to a margin of 40 ps.
- The repair round on the routed wires is on again, and its new cells keep 0.5 um clear of the M5 straps while it
  places them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (9c50cb4)
     - 310fe2b
   * - placement and hold at FF (3_place)
     - 104 slew buffers, 15 hold buffers; hold +7.79 ps
     - not recorded
   * - repair after the tree (4_cts)
     - 780 hold buffers; setup -6.01 ps (one endpoint), hold +5.75 ps
     - setup -28.70 ps, hold +6.02 ps
   * - global route (5_grt)
     - no overflow, usage 33.26%; setup +40.25 ps, hold +6.04 ps; design area 10,874 um2 (84% with the banks);
       163 SLVT cells of 17,649
     - no overflow, usage 33.21%; setup +6.37 ps, hold +6.03 ps; design area 10,886 um2
   * - detailed route (5_route)
     - 1 violation from the 19th pass on, still 1 after the 45th, where the run was stopped by hand
     - no violation after 36 passes

The 40 ps margin at global routing was reached. Setup at global route is 33.9 ps better than in the run of 310fe2b,
for 12 um2 less area.

The stuck violation
-------------------

From the 19th pass on the router stood at one violation, a metal spacing on M3 between VDD and ``net2903`` at x
45.897 um, y 73.15 um. It is the same kind as the repair round's markers of dacl_slice_eco.rst, which stood at x
51.2 um beside another VDD strap. The picture runs/dacl_slice_eco_spot.png shows that spot, in the repair round's
failed database, with M2 to M5, the V2 to V4 cuts and the markers:

::

    PYTHON_EXE flow/scripts/phys/image.py 5_eco_failed.def runs/dacl_slice_eco_spot.png --lef ... \
        --window 49.6 68.2 52.9 72.4 --routing M5 M2 M4 M3 --markers 5_eco_drc.rpt

Each M5 strap pair (VSS at x 51.000 to 51.120 um, VDD at 51.192 to 51.312 um) has a via stack down to its rail every
0.54 um, so a stack every 0.27 um in the column. Each stack leaves a 0.090 x 0.034 um pad on M3. The M3 tracks lie at
a 36 nm pitch, 9 nm from the core's edge, and the VDD pads were centred 15 nm off a track and the VSS pads 3 nm off.
Each pad so blocked four tracks instead of three, and between a VSS and a VDD pad only one track (x 51.165 um)
passed, fully used at the markers. The short of the repair round was ``_01469_`` on track 51.201, which overlaps the
VDD pad by 3 nm. Signal M3 filled about 80% of the track length around the spot. The 36 nm pitch does not divide the
straps' offset, and 5.4 um is 150 tracks, so every VDD strap of the slice had the same 15 nm error.

Fix tried, commit 4d56368: the VSS strap moves 3 nm and the VDD strap stands 6 tracks from it (0.096 um spacing in
place of 0.072), so both pads are centred on tracks. On the new power grid every strap's centre is on an M3 track.
We routed that slice in a work tree of its own (same netlist and flow). It reached global route with setup -17.81 ps
(TNS -41.0 ps) and hold +6.02 ps. The worst path runs from ``rst_core_n``, whose capturing register is clocked 37 ps
before the reference register. Its detailed route then stood at 3 violations from the 16th pass to the 42nd, when
this record was written. All three are at one spot on M3 beside a VSS stack (x 45.684 to 45.702 um, y 72.38 um),
a metal spacing and two end-of-line rules between VSS and ``net3653``:

::

    violation type: Lef58SpacingEndOfLine
        srcs: net:VSS net:net3653
        bbox = (45.6840, 72.3770) - (45.7020, 72.3910) on Layer M3

The wire runs on the track next to the pad (45.693 um), which the pad blocks, between two rows of stacks. So centring
the pads freed tracks between the straps but did not keep the router off the blocked tracks, where cells under the
straps need M3 stubs to reach their pins. The next tries are fewer stacks (the slice's drop was 0.39% of its 1.0%
share, so every other strap or every other rail could do without one), or a keep-out for cells under the straps at
placement.

Not run: the repair round, the final report and a sign-off run of this slice, and flat timing of a top over it.
