Slice: keep-outs over the M5 straps, and a finished route
=========================================================

Two detailed routes of the slice stood at one to three M3 violations beside a supply via stack in the lane column for
dozens of passes, once with the strap centres off the M3 tracks and once with them on the tracks
(dacl_slice_boundary.rst). Each M5 strap takes a stack from every M2 rail of its net, every 1.08 um along the
strap, and cells under a strap pair have their pins among the stacks' M3 and M4 pads. The third attempt keeps cells
out of that column instead of moving the stacks.

Fix
---

``keepouts.tcl`` puts a hard placement blockage over each M5 strap, 0.108 um (two sites) clear on each side, over the
rows only, when the grid is made (``PHYS_STRAP_KEEPOUT = M5 0.108``). The 34 straps give 20 blockages after merging
over abutting rows, 570 um2 in all with overlaps counted twice. They stay through every placement and the repair
round, and ``finish.tcl`` removes them before the fill, so the fill closes the rows under the straps. The placer's
uniform density rose from 0.64 to 0.72, since it raises any target below what the cells need of the free area
(``GPL-0302``).

The same commit (7709e77) reads the SDC after the parasitic estimate in the stages after the tree, and the views'
SDC has no driving cell. The run's global route also
reads the SDC before routing, as in 25257a5; the rest of that commit is the top's.

Figures
-------

Slice of commit 7709e77, from synthesis to the routed database, run as ``make build/phys/dacl_slice/5_route.odb``
and then ``make route-slice handoff-slice``. Setup at SS and hold at FF, slice hold margin 6 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Note
   * - Tree (4_cts, placement estimate)
     - -21.64 ps
     - +5.87 ps
     - ``rst_core_n`` to the lanes' ``fetched`` registers, clocked 56 ps before the reference
   * - Global route
     - +37.45 ps
     - +6.02 ps
     - no overflow, 40 ps setup margin
   * - Detailed route, extracted
     - -20.37 ps (1 endpoint, TNS -23.3 ps)
     - +1.76 ps
     - 0 violations after 17 passes (11,998 after the first)
   * - Repair round on the routed wires
     - +9.47 ps on its estimate
     - +6.08 ps
     - 2 setup, 10 slew and 38 hold buffers, 99 nets routed again
   * - Final, extracted (6_final)
     - -0.29 ps (1 endpoint)
     - +6.44 ps
     - 2 pins over the 320 ps slew limit (323.8 and 322.8 ps)

The detailed route, with 8 threads beside a CI run, took 66 minutes. Its violations fell from 11,998 to 43 by the 11th
pass and reached 0 at the 16th. None of the passes stood still beside a via stack, where the two routes before had
stood for 26 passes or more.

The repair round's detailed route stopped at once with ``DRT-1231`` (no access point on
``g_lane[0].u_lane.rule[105]$_DFF_P_/D``, a register that the repair had not touched). A second route in the same
session then stood at 774 violations for 20 passes. From commit 51eb2c0 the round writes its database with that
cell's wires removed and resumes in a new session, which routed to 0 violations in 20 passes.

Sign-off
--------

``signoff run signoff/dacl_slice.toml`` on this database (flow of 7709e77 and 25257a5 with the resume of 51eb2c0),
which ends ``SIGNOFF OPEN dacl_slice (not signed off): 27 passed; open: slack, electrical`` with the shift SDC of
51eb2c0 and its figures recorded in runs/signoff.csv:

::

    OPEN  slack        fail setup/func/SS: -0.00029 ns, inject_position_b[1]$_DFFE_PP_/QN to
                       g_lane[4].u_lane.u_bank.u_ram/wd_in[61]; 1 of 8460 endpoints miss
    OPEN  electrical   fail slew/func/SS: 2 pins over; worst _15078_/A 0.3238 ns (at most 0.32)
    PASS  routing      5 of 5 items passed
    PASS  ir, lvs, drc, equiv, bench, coverage, crossings, macros

Hold in shift also missed by 1.87 ps at FF on ``reg_wdata[30]``, since the shift SDC gave the command inputs 0 ps of
minimum input delay where the function SDC gives 20 ps. The top drives them from the same registers in both modes,
so 51eb2c0 gives them 20 ps in shift too, and the slice's worst hold then read +6.44 ps (``signoff run --only
slack``).

Not done
--------

We ran the repair round again with a 10 ps setup margin and 10% slew and capacitance margins, to clear the last
0.29 ps and the two slew pins. It changed more cells, and its detailed route stood at 1 violation from the 14th pass
to the 20th and at 10 in its second round, so it was stopped and its change is not in the flow. The misses left
(0.29 ps of setup, two pins 2.8 and 3.8 ps over the slew limit) are small enough for a threshold-voltage swap on
the routed database, which needs no new wires. That stage has not been written yet.
