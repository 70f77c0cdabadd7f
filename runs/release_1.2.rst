Release 1.2
===========

Release 1.2 is made from commit 348fb89, whose changes after release 1.1 are the repair rounds' hold margin for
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

The top's sign-off run is repeated in the same clone, on the same databases, with nothing beside it; this record
gets its verdict, the own checks' results and the summary when it ends.
