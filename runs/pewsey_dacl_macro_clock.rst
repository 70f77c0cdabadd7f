Top: the session macros' clock and the request paths' hold, judged at global route
==================================================================================

With the sparse hash the top reached +21.6 ps of setup at global route, but hold at the session macros' addresses
missed by 49.4 ps at FF, with the macros clocked 114.6 ps after the launching reference register
(pewsey_dacl_hash.rst). We judged the fixes below at global route on a slice placed and globally routed with the flow
of commit 7709e77, whose views we wrote by hand in one session a corner from its ``5_grt.odb`` with global-route
parasitics and the propagated tree, and gave the 100 ps ``max_transition`` of the routed views. That slice's views
are scratch and not committed. The command was ``make build/phys/pewsey_dacl/5_grt.odb SLICE_ROUTED=<those views>``.

Cause
-----

Three faults stacked up on the macros' clock.

- The stages after the tree read the SDC before any parasitic estimate, so the SDC's mean-arrival reference
  register was chosen on delays without wires, while sign-off chooses it on extracted wires. From commit 7709e77 the
  tree stages read it on estimated wires.
- One register (``u_merge.res_data[19]``) hung straight on the level-2 net that also fed the four macro buffers and
  14 leaves over 127 x 56 um. The global router and the parasitic estimate take any clock net with a register pin on
  it for a leaf, so that net went on M2 and M3 (guides of 172 um on M2 and 104 um on M3) with the signal wire model.
- Even on M4 and M5 the macros' buffers sat at that net's far end. Its wire delay is the same at every corner,
  while the registers' latency scales with their cells, so the macros stood 45 ps before the reference register at
  SS and 94 ps after it at FF. The request path of each key bit is padded on its own branch, and padding of 33 ps at
  FF costs about 59 ps at SS, against 58 ps of setup on that branch.

The hold repair also padded the hash's shared XOR nets, which lengthened the long paths through them: the longest
request path to a macro address carried three hold buffers inside the hash.

Fix
---

- ``top_cts.tcl``: a register on a branch net of the tree joins the nearest leaf of that branch (two registers, 9.1
  and 37.2 um away). The four macro buffers get a driver of their own, ``clkbuf_macro_branch``, placed among them on
  the net one level up.
- ``hold_repair.tcl``: with ``PHYS_HOLD_CONE_PINS`` set to the macros' address pins, every net in their
  combinational fan-in is held (206 to 242 nets), back to the registers, the input ports and the single-load
  buffers in front of the hash, whose nets stay free for the padding.

Figures
-------

At the top's global route, on global-route parasitics, SS for setup and FF for hold. The window columns are the
worst slack at the address pins of the four session macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold (TNS)
     - Address setup
     - Address hold
   * - SDC after the estimate, level-2 net on M2 and M3
     - +1.28 ps
     - -69.42 ps (-1,506 ps)
     - +29.8 ps (one macro read)
     - -69.4 ps
   * - The register off the branch net (net on M4 and M5)
     - +25.07 ps
     - -31.51 ps (-592 ps)
     - +26.9 to +32.7 ps
     - -16.1 to -32.8 ps
   * - Held cones added
     - +25.07 ps
     - -31.48 ps (-592 ps)
     - +26.9 to +32.7 ps
     - -16.1 to -32.8 ps
   * - Macro buffers on a driver of their own (commit 25257a5)
     - +25.48 ps
     - -2.34 ps (-2.34 ps)
     - +27.9 to +30.8 ps
     - -1.5 to +3.7 ps

The held cones alone changed nothing, because the padding that each branch needed did not fit under its setup. With
the macros' own driver the macro at FF moved from 94 ps after the reference register to within the window, and the
repair padded the branches. The one hold miss left at global route is a register-to-register path inside the merge
stage (``u_issue.row_default[7]`` to ``u_merge.line_default[1][7]``, -2.3 ps), which the repair round after routing
takes up. The worst slice-pin slew is 83.6 ps against the 100 ps budget.

The address setup of 27.9 ps at the worst macro is 2.1 ps short of the 30 ps that the closure plan asks for at SS
after hold repair. The routed top over the routed slice is the run that decides it.

Routed top
----------

We then routed the top of 25257a5 over views of the slice written the same way from the slice's detailed route
(``5_route.odb`` with its extracted SPEF), since the slice's own repair round was still running. That slice's
layout is the one that its repair round later finished, with the same outline and pins, and the top's sign-off run
read the final slice's views and GDS (``-D slice=... -D slice_views=...`` on that slice's files). The top's repair
round after routing repaired to 10 ps of setup and 10% of slew (``PHYS_ECO_SETUP_MARGIN``,
``PHYS_ECO_SLEW_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Note
   * - Global route
     - +25.02 ps
     - +0.04 ps
     - worst slice-pin slew 83.2 ps
   * - Detailed route, extracted
     - -6.26 ps
     - -16.87 ps
     - 0 violations after 7 passes, 48 minutes on 8 threads; 1 slew pin
   * - Repair round
     - on its estimate
     - on its estimate
     - 236 cells changed, 477 nets routed again, 0 violations in its first round
   * - Final (flow report)
     - +21.52 ps
     - -5.53 ps (TNS -9.53 ps)
     - hold misses on scan links (``SI``) only; ``port_buffer7149/A`` at 320.18 ps against 320; worst slice-pin
       slew 89.6 ps

Sign-off of the routed top (``signoff run signoff/pewsey_dacl.toml`` with the finished slice's files), as far as it
had run at landing:

::

    OPEN  slack        36 of 42 items passed
        fail hold/func/FF: -0.005531 ns, u_issue.cmd_key[51]$_DFF_P_/QN to
             u_descriptors.g_descriptor[20].row_base[5]$_DFF_P_/SI; 8 of 8548 endpoints miss
        fail hold/func/SS: -0.00045 ns, u_merge.line_default[1][4]$_DFF_P_/QN to u_issue.row_default[7]$_DFF_P_/SI
    OPEN  electrical   fail slew/func/SS: 1 pins over; worst port_buffer7149/A 0.3202 ns (at most 0.32)
    PASS  lock, size, design, structure, equiv, placement, rtl, bench, crossings, gatesim, coverage, grid, mutants,
          lvs, power, parasitics, corners

Setup passes at every corner. The hold misses are all scan links between registers of different gated trees, which
the repair round's hold repair did not see on its estimate. Flat timing (``make checks CHECK_STAGE=final``) passes
every slice boundary at SS and FF; at SS it fails only inside each slice copy, on the slice's own -0.3 ps.

Later in the same run the clock items passed, the clock slew at TT among them (16 of 17, the 17th only asking that
the pending row for clocks be removed), and the macros item failed on the slice's abstract:

::

    FAIL  macros       fail lef/dacl_slice: 12 differences from the LEF that the layout was made with: the
                       obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, ... and 7 more

The abstract that we wrote from the slice's detailed route, before its repair round and fill, differs from the
finished slice's. ``make`` builds the top over the finished slice's own abstract, so a rebuild removes the cause.

The run ended ``SIGNOFF FAIL pewsey_dacl (not signed off): 24 passed; failed: macros, clocks, record; open: slack,
electrical, levels``. DRC, IR drop and routing passed. The clocks item failed only on its pending row, which commit
0a4c901 removed. The record item failed on setup (+21.5 ps against -29.8 ps recorded) and on power (25.6 mW against
146.35 mW recorded, a figure that we have not yet traced to how the slices' power is counted when the slice's files
are named on the command line). The figures were not recorded, since the top's abstract is not the finished slice's.
