Release 1.2
===========

Release 1.2 (tag ``v1.2``) was made from commit 348fb89, whose changes after release 1.1 are the repair rounds' hold margin for
register data inputs as well as scan links (``PHYS_ECO_LINK_HOLD_MARGIN``, 2 ps at the top) and an empty
signoff/pending: a clean clone beside the lock folder, with ``build`` a link to an empty folder, and ``make signoff``
with an empty HOME. Detailed routing and the repair rounds ran on 12 threads, every other stage on 4.

The run
-------

``make signoff`` started at 16:44:51 UTC and ran to its end without a stop. The slice's layout repeats release 1.1:
its sign-off figures are the same to the last digit.

The top's three repair rounds, on 12 threads each, from the flow's logs (``5_eco.log``, ``5_eco2.log``,
``5_eco3.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - Input (extracted wires)
     - Repair
   * - First
     - setup -11.48 ps, hold -13.88 ps, 103 register inputs under 2 ps of hold
     - 3 hold buffers, 77 inputs padded, 106 cells changed; routed, 0 violations
   * - Second
     - setup +18.60 ps, hold +1.13 ps, 21 inputs under 2 ps
     - 21 inputs padded; routed, 0 violations
   * - Third
     - setup +18.46 ps, hold +2.08 ps, no input under 2 ps
     - none: the database goes on unchanged

The final flow report (``6_final_ss.rpt``, ``6_final_ff.rpt``): setup +18.46 ps at SS, hold +2.08 ps at SS and
+2.09 ps at FF. The session macros' address window (``6_final_ss_macro_address.rpt``,
``6_final_ff_macro_address.rpt``): setup +28.43 ps at SS from ``req_data[5]``, hold +6.18 ps at FF.

Sign-off
--------

The slice's run gave SIGNOFF PASS with 30 items passed (lock included): setup +10.18 ps, hold +5.48 ps, clock
slew, skew and power as in release 1.1.

The top's run, in the same ``make signoff``, passed every item but one, slack included (setup +18.46 ps, hold
+2.08 ps), and gave SIGNOFF FAIL on coverage: the coverage bench's Verilator build was stopped by signal 9
(``the bench does not build: %Error: Verilator threw signal 9``) 277 s into the run. A CI run of commit 6b4fd58,
started by hand at 21:02 UTC beside the release run, was building and simulating at that time; the top's sign-off
run with its parallel simulator builds and CI together left too little memory, the same cause as the stop of
release 1.1. Its other figures: power 146.32 mW (typical-only macro views, an estimate), clock skew and insertion
delay within the limits (clocks item), IR drop within 2% (ir item), 19,003 synthesised cells, 256,610 um of wire.

``signoff run signoff/dacl_slice.toml --release`` on the slice, in the release clone with its own ``--out`` while the
top's layout ran: SIGNOFF PASS, 30 items passed, the same figures.

The first pass of ``make signoff`` ended after 20,543.81 s with exit status 2 and "sign-off summary: failed", on
the top's coverage alone; every own check passed. The top's sign-off run was then repeated in the same clone, on
the same databases, with nothing beside it, as ``signoff run signoff/pewsey_dacl.toml --release --out
build/signoff/pewsey_dacl`` (the release bars as well as the recipe's checks), followed by the recipe's own summary
command over the first pass's own-check reports. That took 3,176.11 s; the machine's memory in use, sampled every 15 s over
the run's first 25 minutes, peaked at 28.4 GB of 47 GB. The top gave SIGNOFF PASS with 30 items passed (coverage 3 of 3, slack 42 of 42, lock,
levels and record among them), and the summary (``build/signoff/summary.txt``), as written:

::

    Sign-off summary

    Levels
    dacl_slice: SIGNOFF PASS
      setup_slack_ns 0.01018, hold_slack_ns 0.005477, clock_latency_ns 0.2898, clock_skew_ns 0.05703, clock_slew_ps 43.56, power_mw 30.17, die_area_um2 1.402e+04, logic_cells 1.455e+04
    pewsey_dacl: SIGNOFF PASS
      setup_slack_ns 0.01846, hold_slack_ns 0.002079, clock_latency_ns 0.5835, clock_skew_ns 0.1188, clock_slew_ps 50.96, power_mw 146.3, die_area_um2 1.286e+05, logic_cells 1.752e+04

    Own checks
    PASS withdrawn.rpt: withdrawn-shape check passed
    PASS slvt_share.rpt: SLVT share check passed
    PASS floorplan_figures.rpt: floorplan figures passed
    PASS scan_shift_dacl_slice.rpt: scan shift of dacl_slice passed
    PASS scan_shift_pewsey_dacl.rpt: scan shift of pewsey_dacl passed
    PASS flat_timing_func-SS.rpt: flat timing at SS passed
    PASS flat_timing_func-FF.rpt: flat timing at FF passed
    PASS flat_timing_shift-SS.rpt: flat timing at SS passed
    PASS flat_timing_shift-FF.rpt: flat timing at FF passed

    sign-off summary: signed off

Flat timing on the release's sign-off netlists and SPEF passed at SS and FF in both modes: at SS in func the worst
figures are +13.5 ps of setup into slice 3 and +10.2 ps of setup and +17.3 ps of hold inside each slice copy; the
whole design, not judged, has +2.1 ps of hold at SS. The SLVT share is 1.57% in the slice, 1.24% in the top and
1.49% over all levels.
