Slice: the read-back word as a chain up the lane column
=======================================================

The repair after the slice's global routing stopped with DPL-0036 on wire buffers over a bank
(``dacl_slice_route.rst``). This record follows the cause to the lane column's vertical demand and the change to
the RTL that answered it. All runs are on a fresh machine, from synthesis, with the committed stage scripts; the
global routing trials ran the stage's own layer adjustments (5% on vertical layers, 20% on horizontal ones) in
scratch sessions, on the database named in each row. Timing is at SS with global-route parasitics.

Where the column's nets went
----------------------------

On commit 0c49e00 the slice (14,549 cells after synthesis) placed and built its tree as before: setup +3.05 ps at SS
and hold +5.79 ps at FF after the tree. Global routing of ``4_cts.odb`` converged after 18 extra iterations with no
overflow, but timing on its parasitics read very differently from the placement estimate:

.. list-table::
   :header-rows: 1

   * - Parasitics of ``4_cts.odb``
     - WNS (ps)
     - TNS (ps)
   * - Placement estimate
     - +8.95
     - 0
   * - Global routes
     - -235.75
     - -11,935

The worst path ends on a bank's ``wd_in[152]``, and its last buffer takes 395 ps on a 16 fF net. The guides of the
net above it (``net2555``, write data from the staging logic to the banks of lanes 2, 1, 0 and 3) run west on M6
over the banks to x = 0, then north on M3 in the die margin, outside the core, from y = 39 to 139 um. The margin has
no cells and no straps, so the router found every track in it free: in 4 um bins across the slice, the bin at x = 0
carried 2,794 um of vertical M3 guides and 2,866 um of M5, while M5 over the west banks, which block only M1 to M4,
carried 589 to 966 um a bin against 5,400 to 6,500 in the column.

A scratch session classified each net with vertical guides in the column (x = 35.4 to 60.5 um) by its final loads
through buffers:

.. list-table::
   :header-rows: 1

   * - Nets ending on
     - Vertical M3 and M5 guides in the column (um)
   * - bank write data (``wd_in``)
     - 24,086
   * - raw word registers (bank read data)
     - 8,018
   * - key fan-out (from the key registers)
     - 5,622
   * - scan links
     - 3,376
   * - read-back register, directly
     - 1,178
   * - other gates
     - 27,948

Grouped by net name on the placed database, the lanes' ``decoded_rule`` nets alone took 26,185 um of the column's
112,223. Each lane's corrected word fed both its own rule register and an OR over all lanes into the read-back
register beside the north pins. Synthesis built that OR as one tree per bit, so a word from each lower lane climbed
the column: 456 bits past the first level of banks and 912 past the second, beside the 256-bit write bus and the
key.

Trials that did not serve
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Extra iterations
     - Overflow
     - WNS (ps)
     - Why not kept
   * - Stage as committed
     - 3_place, 0c49e00
     - 15
     - 0
     - -93.6
     - baseline
   * - East stack centred on the west one (x offset 23.22 um)
     - 3_place
     - 40
     - 0
     - -278.5 (TNS -10,990)
     - wirelength 321,201 um against 276,076; the command logic split between two corners
   * - Routing obstructions in the die margin
     - 4_cts, 0c49e00
     - stopped after 69
     - not converged
     - -
     - the margin's tracks were carrying real demand
   * - Routing obstructions in the die margin
     - 3_place, read-back chain
     - 20
     - 0
     - -98.4 (TNS -1,053)
     - detours went over the banks instead; -31.1 without them

The change
----------

``dacl_slice`` now forms the fetched word as a chain of partial ORs, one lane at a time in the order of the banks'
heights in the floorplan (west bank of a level, then the east bank beside it: lanes 0, 3, 1, 4, 2 at five lanes). Each
partial carries ``(* keep *)``, so synthesis cannot fold the chain back into a tree, and one 230-bit partial crosses
each level boundary. The function checks pass on it: ``signoff run --only lock,design,bench,coverage,mutants`` on the
slice passed its five checks, with the two surviving mutants that the README lists for the slice (18, an
``inject_enable_b`` inversion, and 92, ``rsp_row`` loading while no response is valid).

Synthesis gave 15,497 cells (14,549 before) and 2,495.3 um2 of standard cells (2,442.6), since synthesis may no longer
merge the lanes' terms into wider AND-OR cells across the kept partials. At 48% the floorplan rederived a core of 91.962
x 141.210 um (91.638 x 140.400), with a column of 25.434 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Extra iterations
     - M3 / M5 / total usage
     - Wirelength (um)
     - WNS (ps)
   * - 3_place, 0c49e00
     - 15
     - 57.2% / 32.1% / 36.4%
     - 276,076
     - -93.6
   * - 3_place, read-back chain
     - 10
     - 52.6% / 28.5% / 32.4%
     - 249,229
     - -31.1 (one endpoint)

Placed, no net of the new database uses the die margin on M3 (no guide in the bin at x = 0). The stages then ran
unchanged through global routing (``make build/phys/dacl_slice/5_grt.odb``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - 4_cts
     - setup WNS -19.8 ps at SS on one path from ``rst_core_n`` through a hold delay cell, hold WNS +5.97 ps at FF
   * - 5_grt
     - 11 extra iterations, no overflow (M3 54.3%, M5 29.8%, total 34.0%); the repairs legalized every buffer;
       setup WNS +0.63 ps, TNS 0; hold WNS +6.05 ps; design area 10,897 um2 in 154 s

Detailed routing
----------------

The first detailed route of this slice (``make route-slice``, 8 threads) came down from 12,014 violations after the
first pass to 3 by its 33rd iteration, and was still at 3 at the 45th, when it was stopped. The list after the 20th
iteration held three kinds: M4 spacing between the first read pin of a bank and the bank abutted below it, at each
of the three seams of the stacks (for example ``g_lane[1].u_lane.read_data[0]`` against the lane 0 bank at x = 35.37
um, y = 48.96 um); M3 spacing and shorts against the supply vias between M2 rails and M5 straps in the lane 1 band
(x = 45.7 and 51.1 um, y = 64 to 74 um); and one M4 spacing at the east stack's seam. A bank's read pins start 0.048
um above its foot, inside the M4 spacing of an abutted bank's obstruction, so no route could clear the seams.

Banks of a stack now stand one row (0.27 um) apart, and the floorplan counts the gaps in the stack's height. The
slice was rebuilt from the floorplan in ``build/phys/slice_gap`` with the same netlist:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - 2_floorplan
     - core 91.854 x 141.210 um, column 25.326 um, north strip 0.270 um, utilization 48.08%
   * - 4_cts
     - setup WNS +2.46 ps at SS, hold WNS +6.03 ps at FF
   * - 5_grt
     - 11 extra iterations, no overflow (M3 56.4%, M5 29.7%, total 34.2%), setup +2.73 ps, hold +5.86 ps, design
       area 10,880 um2

Its detailed route (``make route-slice`` in that folder, 8 threads) went from 11,337 violations after the first pass to
50 at the 13th iteration, 12 at the 16th and 7 at the 21st, and was at 7 after 24 iterations when these figures were
taken; the run had not finished. The list after the 20th iteration had 8, of which 6 lie at the north-west corner of the
east stack's upper bank (lane 4, x = 60.7 to 61.0 um, y = 95.9 to 96.9 um), where that bank's read pins run to its top
edge: shorts of ``read_data[180]`` against the bank's obstruction on M2 and M3, M4 spacing of one net against the bank
and against VSS, a cut spacing on V4 between two read-data nets, and M3 spacing between ``clk_core`` and
``read_data[2]``. The other two are M3 spacing against the supply vias at x = 56.7 um.

What follows: cap the router's iterations so that it always writes its database, and clear the last few violations
with a scripted ECO round on the routed database (rip up the nets in the router's list and route them again).

The route then finished clean: the router's final pass, the 36th, left no violation (2 hours 4 minutes of wall time
on 8 threads; 8 hours 17 minutes of CPU). The stage still stopped, on "Router violations: 175", because its check
added up every marker category in the database, and the router keeps one for each report written during its
iterations ("DRC - iter 10" held 175, "DRC - iter 20" 8, "DRC - iter 30" 2, "DRC" 0). The check is now
``flow/scripts/phys/route_check.tcl``, which counts only the final category and the final report. It was run on the
database that the router had left (``PHYS_ROUTE_CHECK_DB=5_route_failed.odb``) and passed: 0 router violations,
0 antenna violations, design area 10,880 um2. ``make check-route-bad`` shows it failing (FLW-0042) on a copy of the
routed slice with one violation added to the final category.

The finishing stage then stopped at the fill (``DPL-0050 No fillers found for RVTN``): it offered only the LVT
fillers. It now offers both flavours, and placed 63,607 fillers. Final timing on the extracted parasitics, one
corner a session (``make route-slice`` in ``build/phys/slice_gap``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
   * - SS
     - setup WNS -33.85 ps, TNS -415.96 ps; max slew up to 382 ps against the 320 ps limit on 22 pins
   * - FF
     - hold WNS +0.42 ps, setup WNS +184.60 ps
   * - Clock at SS
     - registers 251.4 / 282.9 / 312.6 ps (min / mean / max), banks 17.3 to 51.8 ps ahead of the mean

The worst setup path runs from ``key_rule[76]`` through the lane 1 compare to its match register, whose D input
carries an HB4xp67 of 105 ps that hold repair put there, after the key's fan-out (output slews of 110 to 163 ps). The
routed picture (``runs/dacl_slice_routed.png``, cells, fill and straps from ``6_final.def`` by
``flow/scripts/phys/image.py``; the wires are not drawn) shows the column and the corner above the east stack filled.
What follows: a scripted ECO round on the routed database (setup repair that may swap that delay cell, slew repair,
incremental routing), then the whole signoff run.

First whole sign-off run
------------------------

``signoff run signoff/dacl_slice.toml -D build=build/phys/slice_gap --out build/signoff/dacl_slice -j 8`` on the
routed slice (the stage scripts of commit 3004b9c), about 12 minutes:

::

    SIGNOFF FAIL dacl_slice (not signed off): 7 passed; failed: gatesim, equiv, structure, crossings, placement,
      macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions;
      open: rtl, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals
    fail setup/func/SS: -0.033846 ns (at least 0), key_rule[76]$_DFF_P_/QN to g_lane[1].u_lane.match$_DFF_P_/D;
      38 of 8466 endpoints miss, by 0.416 ns in all
    fail slew/func/SS: 22 pins over; worst place3507/A 0.3823 ns (at most 0.32)
    fail slew/func/TT: 86.532 ps (at most 60), g_lane[1].u_lane.match$_DFF_P_/CLK; 1 of 3562 pins over
    fail registers: 5 of 3558 registers' next states differ from the RTL: rsp_lane[2], seen_lane[1], seen_lane[2],
      rsp_lane[0], rsp_lane[1]
    error macros: 85 of 1325 macro inputs are undecided, with differences elsewhere

Each of the 18 failed checks failed only on its pending row ("nothing fails under the pending row ...: remove the
row"), since the rows were written before the slice was routed; those rows are now taken out of signoff/pending. The
run's figures include 15,492 synthesized cells, 3,064.2 um2 of cell area, 227,290 um of wire and 30.1 mW. The slack,
slew, clock-slew, RTL-check and record items stay open, with their figures, in signoff/pending.
