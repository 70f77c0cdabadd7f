Top: first trial of the clock tree and global routing
=====================================================

The top's clock tree stage (``flow/scripts/phys/top_cts.tcl``) had not run before. It was tried in a scratch folder
on the placed top of commit ffbfe79 (slice with the read-back chain, banks still abutted), before the slice was
routed: the slices' inner latency came from the slice's ``4_cts.odb`` (``make clock-report-slice``: registers' mean
287.2 ps at SS) and their timing from the placed slice views. The figures are therefore estimates, and the stages
after the tree (``post_cts.tcl`` and ``global_route.tcl``, unchanged) ran with both corners in one session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - 4_1_cts
     - slices' registers -7.3 to +4.5 ps from the top registers' mean at SS; 23 delay buffers (BUFx12f, about 19 ps
       each) ahead of the register tap
   * - 4_cts
     - 1,308 hold buffers; setup WNS -234.84 ps (TNS -6,668), hold WNS -26.48 ps
   * - 5_grt
     - no overflow; setup WNS -128.84 ps (TNS -3,022), hold WNS -27.29 ps, 677 hold endpoints left (RSZ-0066)

What the paths show
-------------------

Both the setup and the hold misses are on the request inputs into the session macros' address pins. Read in one
session a corner on ``4_cts.odb``:

- The registers' mean clock arrival, midway between early and late by the flow's own measure, is 868 ps at SS and 572 ps
  at FF. The trunk from the west edge to the root takes about 270 ps at SS, the 23 delay buffers at the register tap
  about 480 ps, and the register tree about 130 ps. The delay buffers are there because each slice adds its own 287 ps
  under its clock pin, and its branch from the root already takes about 300 ps.
- Input and output budgets count from a register near the mean (``at_mean_arrival``), and OpenSTA removes no
  reconvergence pessimism between that reference and the capturing register. The 5% early and late derates of the
  specification can then cost up to a tenth of the whole latency on a port path, about 90 ps at SS; the report shows a
  reconvergence pessimism of 0.0 on these paths.
- With both corners in one session, ``at_mean_arrival`` picks the register nearest the mean at both corners at once.
  signoff's ``mean_clock_arrival`` gives the same means as in a single-corner session (886.1 ps at SS, 583.7 ps at FF),
  but the chosen register launched the inputs at 476 ps at FF in the flow's hold report, about 100 ps before the mean.
  Hold repair then delayed the request inputs (one HB4xp67 of 187 ps at SS on ``req_data[9]``), which the setup paths to
  the same macro pins cannot afford.

What follows
------------

The top's clock needs less insertion delay before its port budgets can close: the slices' branches should leave the
trunk early enough that the register tap needs no delay chain, and the repairs should see the reference register
that signoff sees, one corner a session. Neither is done yet; the top's clock tree, routing and GDS stay open.
