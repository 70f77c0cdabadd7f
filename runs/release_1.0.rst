Release 1.0
===========

Release 1.0 was made from commit 2bf328e: a clean clone with an empty build folder, ``make signoff`` with an empty
HOME, started at 05:45:42 UTC and ended after 17,433.66 s (4 h 50 min) with exit status 2. Detailed routing and the
repair rounds ran on 12 threads, every other stage on 4, and the slice's sign-off run beside the top's layout.

Its summary (``build/signoff/summary.txt``), as written:

::

    Sign-off summary

    Levels
    dacl_slice: SIGNOFF PASS
      setup_slack_ns 0.01018, hold_slack_ns 0.005477, clock_latency_ns 0.2898, clock_skew_ns 0.05703, clock_slew_ps 43.56, power_mw 30.17, die_area_um2 1.402e+04, logic_cells 1.455e+04
    pewsey_dacl: SIGNOFF FAIL
      setup_slack_ns 0.01441, hold_slack_ns -0.008099, clock_latency_ns 0.5845, clock_skew_ns 0.1178, clock_slew_ps 54.91, power_mw 146.3, die_area_um2 1.286e+05, logic_cells 1.752e+04
      fail     slack
               hold/func/SS: -0.008099 ns (at least 0), u_merge.line_default[4][6]$_DFF_P_/QN to u_descriptors.g_descriptor[20].row_length[4]$_DFF_P_/SI; 1 of 8548 endpoints miss, by 0.008099 ns in all
               hold/func/TT: -0.001696 ns (at least 0), u_merge.line_default[4][6]$_DFF_P_/QN to u_descriptors.g_descriptor[20].row_length[4]$_DFF_P_/SI; 1 of 8548 endpoints miss, by 0.001696 ns in all
               hold/func/FF: -0.002244 ns (at least 0), u_merge.line_default[4][6]$_DFF_P_/QN to u_descriptors.g_descriptor[20].row_length[4]$_DFF_P_/SI; 3 of 8548 endpoints miss, by 0.003016 ns in all
               hold/shift/SS: -0.008099 ns (at least 0), u_merge.line_default[4][6]$_DFF_P_/QN to u_descriptors.g_descriptor[20].row_length[4]$_DFF_P_/SI; 1 of 8560 endpoints miss, by 0.008099 ns in all
               hold/shift/TT: -0.001696 ns (at least 0), u_merge.line_default[4][6]$_DFF_P_/QN to u_descriptors.g_descriptor[20].row_length[4]$_DFF_P_/SI; 1 of 8560 endpoints miss, by 0.001696 ns in all
               hold/shift/FF: -0.002244 ns (at least 0), u_merge.line_default[4][6]$_DFF_P_/QN to u_descriptors.g_descriptor[20].row_length[4]$_DFF_P_/SI; 3 of 8560 endpoints miss, by 0.003016 ns in all

    Own checks
    PASS withdrawn.rpt: withdrawn-shape check passed
    PASS slvt_share.rpt: SLVT share check passed
    PASS floorplan_figures.rpt: floorplan figures passed
    PASS scan_shift_dacl_slice.rpt: scan shift of dacl_slice passed
    PASS scan_shift_pewsey_dacl.rpt: scan shift of pewsey_dacl passed
    FAIL flat_timing_func-SS.rpt: 10.2   slack (MET)
    FAIL flat_timing_func-FF.rpt: 237.9   slack (MET)
    FAIL flat_timing_shift-SS.rpt: 5134.1   slack (MET)
    FAIL flat_timing_shift-FF.rpt: 5465.3   slack (MET)

    sign-off summary: failed

The four flat timing lines are wrong in that summary. ``summary.py`` took the last line of each report as its
verdict, and the flat timing reports end with their worst paths; each report's verdict line reads "flat timing at SS
passed" or "flat timing at FF passed". A commit after the release makes ``summary.py`` take the last line that ends in
"passed" or "failed", and run on the release's reports it gives PASS for all nine own checks; a report changed to say
"failed" and one with no verdict line both give FAIL.

Flat timing on the release's sign-off netlists and SPEF, in ps (``make checks CHECK_STAGE=signoff`` in the run):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst across a slice boundary (setup / hold)
     - Inside a slice (setup / hold)
     - Whole design, not judged (setup / hold)
   * - func, SS
     - +11.0 (into slice 3) / +69.5
     - +10.2 / +17.3
     - +10.2 / -8.1
   * - func, FF
     - +366.6 (into slice 3) / +17.0 (out of slice 1)
     - +345.5 / +5.5
     - +237.9 / -10.3
   * - shift, SS
     - +9,174.0 / +69.5, slice ports +5,134.1 / +255.6
     - +9,108.8 / +29.1
     - +611.3 / +15.1
   * - shift, FF
     - passed (report's verdict line)
     - passed
     - +743.5 / +0.2

The whole-design hold figures at func include the top's own scan links, the sign-off slack failure above.

Other figures of the two sign-off runs: the slice at 30.17 mW, 0.55% static IR drop, clock skew 57.0 ps and clock slew
43.6 ps; the top at 146.3 mW with each slice counted at its own run's 30.17 mW, 1.57% IR drop, clock skew 117.8 ps,
clock slew 54.9 ps at TT, insertion delay 584.5 ps, and 75,714 cells over all levels. Power and the paths through the
fakeram macros rest on their typical-only views and are estimates. The lock item reads "not applicable" in this
clone, which has no lock folder beside it. ``signoff run --release`` was not run, since the top is not signed off.

The top's repair rounds are in repair_rounds.rst ("Release run").
