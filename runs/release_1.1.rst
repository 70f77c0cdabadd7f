Release 1.1
===========

Release 1.1 was made from commit 897043e, whose only change after the pad for scan links (aad5a18) is an empty
signoff/pending: a clean clone beside the lock folder, with ``build`` a link to an empty folder, and ``make signoff``
with an empty HOME. Detailed routing and the repair rounds ran on 12 threads, every other stage on 4.

The run went in two parts. The first started at 11:02:27 UTC and was stopped after 10,941 s by the kernel's
out-of-memory killer, which took the top's second repair round (``openroad``, 19.2 GB resident) while the slice's
sign-off run and a CI run of a later commit ran beside it; CI was the third job, and it was started by hand. The same
``make signoff`` then went on in the same clone at 14:10:21 UTC: platform, syntheses and the slice's layout were up to
date and were not run again, the slice's sign-off ran again from the start and the top went on from its second
repair round. The slice's final DEF is byte for byte that of release 1.0.

The second part ended after 7,130.89 s with exit status 2, 18,072 s of the two parts together. Its summary
(``build/signoff/summary.txt``), as written:

::

    Sign-off summary

    Levels
    dacl_slice: SIGNOFF PASS
      setup_slack_ns 0.01018, hold_slack_ns 0.005477, clock_latency_ns 0.2898, clock_skew_ns 0.05703, clock_slew_ps 43.56, power_mw 30.17, die_area_um2 1.402e+04, logic_cells 1.455e+04
    pewsey_dacl: SIGNOFF FAIL
      setup_slack_ns 0.01467, hold_slack_ns -0.000491, clock_latency_ns 0.5845, clock_skew_ns 0.1178, clock_slew_ps 54.98, power_mw 146.3, die_area_um2 1.286e+05, logic_cells 1.752e+04
      fail     slack
               hold/func/FF: -0.000491 ns (at least 0), u_issue.g_queue[2].entry_item[31]$_DFF_P_/QN to u_issue.g_queue[1].entry_item[31]$_DFF_P_/SI; 2 of 8548 endpoints miss, by 0.000765 ns in all
               hold/shift/FF: -0.000491 ns (at least 0), u_issue.g_queue[2].entry_item[31]$_DFF_P_/QN to u_issue.g_queue[1].entry_item[31]$_DFF_P_/SI; 2 of 8560 endpoints miss, by 0.000765 ns in all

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

    sign-off summary: failed

Both levels' sign-off runs read the lock beside the clone, and both passed it. The slice's run gave SIGNOFF PASS
with 30 items passed; its figures equal release 1.0's. The top's run failed only slack (29 items passed): hold at FF
in func and shift, -0.491 ps on ``u_issue.g_queue[1].entry_item[31]/SI`` and -0.274 ps on ``[35]``; setup +14.67 ps
at SS, power 146.3 mW with each slice at its run's 30.17 mW (typical-only macro views, an estimate), IR drop 1.575%
on VDD and 1.526% on VSS, clock slew 54.98 ps at TT, clock skew 117.8 ps and insertion delay 584.5 ps.

Flat timing on the release's sign-off netlists and SPEF passed at SS and FF in both modes. At SS in func the worst
figures are +12.3 ps of setup into slice 3 and +10.2 ps of setup and +17.3 ps of hold inside each slice copy; the
whole design, not judged, has +0.1 ps of hold at SS. ``signoff run --release`` was not run, since the top is not
signed off.

The top's second repair round found 9 scan links under 0 ps of hold on the first round's extracted wires and gave
each a hold buffer, and its detailed route ended with 0 violations. Its new routes then moved two links that it had
not touched, ``u_issue.g_queue[2].entry_item[31]`` and ``[35]`` to ``u_issue.g_queue[1]``, from +0.07 and +0.29 ps
at FF to -0.49 and -0.27 ps (one STA session on each database with its extracted SPEF). Sign-off found the same two
misses, to the hundredth of a ps, and passed every other item of the top.

The session macros' address window on this top, from the final report of a8cdf0c run on the release's
``6_final.odb`` with its extracted SPEF, one session a corner (``6_final_ss_macro_address.rpt``,
``6_final_ff_macro_address.rpt``): setup +28.00 ps at SS, hold +5.75 ps at FF. On release 1.0 the same report gave
+28.14 ps and +5.83 ps. The worst path runs from ``req_data[5]`` through three XNOR2 levels of the hash and the
macro's address buffer (192 ps in the XNORs); the macro's clock arrives 118.7 ps before the registers' mean arrival
that the port budget counts from, and the hold side of the same pins keeps under 6 ps, so the window has about 34 ps
in all.
