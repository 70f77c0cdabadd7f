Slice: synthesis without FSM recoding, routed again, and the first ECO round
===========================================================================

The first whole sign-off run on the routed slice (dacl_slice_readback_chain.rst, commit 3004b9c) left four items
open besides the record: setup, data slew, one clock pin's slew and the RTL check. This record follows the slice from
synthesis to sign-off again, with the causes found and the changes of this record's commit. The routed slice of
3004b9c was kept aside, and the top's clock trials of pewsey_dacl_clock_htree.rst read its views.

Causes
------

- RTL check. Yosys's FSM pass took the first-event lane register ``seen_lane`` for a state machine and recoded it:
  the netlist held ``seen_lane[1]`` to ``[4]`` and two unnamed registers where the RTL has ``seen_lane[0]`` to
  ``[2]``, so the check found no partner for them and five registers whose next states read them differently. Both
  levels now synthesize with ``-nofsm`` (flow/dacl_slice/config.mk, flow/pewsey_dacl/config.mk). The slice has
  15,457 cells after synthesis (14,548 logic cells), against 15,497 before.
- Clock slew at TT. The tree builder had clustered ``g_lane[1].u_lane.match`` with the stand-in flop of a bank's
  clock pin 87 um away; once the stand-in left, the leaf stood by the bank and drove the one register over 87 um
  (86.5 ps of slew at TT, limit 60). A leaf that keeps registers after its stand-in goes now moves to their mean
  place (``move_leaf_to_sinks`` in flow/scripts/phys/clock_macros.tcl); in this run four leaves moved 0.7, 5.2, 11.1
  and 23.5 um.
- Setup and slew after routing. Detailed routing lengthened nets beyond their global routes (+2.73 ps at global
  routing, -33.8 ps routed). Global routing now repairs slew and capacitance to 15% inside their limits and setup to
  a margin of 25 ps (flow/scripts/phys/global_route.tcl), and a repair round on the routed wires follows the detailed
  route (flow/scripts/phys/eco.tcl).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 15,457 cells, 14,548 logic cells
   * - clock tree (4_cts)
     - setup -28.70 ps, TNS -130.8 ps, at ``rst_core_n`` through a hold delay cell put there at placement; hold
       +6.02 ps; the gated and ungated registers' means 291.1 and 288.4 ps after two of the builder's six delay
       buffers came off
   * - global route (5_grt)
     - no overflow after 6 extra iterations, usage 33.21%; setup +6.37 ps, hold +6.03 ps; design area 10,886 um2
       (84% with the banks). The 25 ps setup margin was not reached.
   * - detailed route (5_route)
     - no violation; 59 minutes on 8 threads (3642 s for the stage), against 2 hours 4 minutes and 36 passes for the
       slice of 3004b9c; peak memory 11.6 GB
   * - routed wires, extracted (start of 5_eco)
     - setup -26.48 ps at 20 endpoints (TNS -262.1 ps), 19 nets over the slew limit
   * - repair on them (5_eco)
     - 19 slew buffers, 26 cells resized, 71 hold buffers: 115 cells changed and 278 nets routed again
   * - detailed route of the repair (5_eco)
     - 3,013 violations after the first pass, 5 after the 14th, then one metal spacing violation on M3 between VSS
       and the scan-enable leaf net ``net3683`` (driven by ``scan_enable_leaf3683``, in the lane column at x 51.05
       um, y 69.09 um) from about the 20th pass to the 41st, where the run was stopped after 46 minutes

The repair itself did what it was for: on its own estimate it took setup from -26.48 ps to +1.31 ps and hold to
+6.09 ps, with no slew violation left. Its detailed route did not: the router takes the whole slice through its first
passes again, and then could not clear the one marker, which lies on a net that the repair did not touch.

The first try of the stage extracted the routed wires in the same session as the repair. The router's first pass
then counted 442,705 violations at 30% of the slice, against 982 when the parasitics came from a file written by
another session, so the extraction now runs in a stage of its own (flow/scripts/phys/extract.tcl). Both tries ran on
the routed slice of 3004b9c, in scratch folders.

What the slice carries for now
------------------------------

The repair stage stays in the flow, and a level can leave it out (``PHYS_ECO = 0``), which both levels do for now:
the slice's final database is its detailed route, which misses setup and slew as the sign-off run below shows. The
stage needs a way past a marker like this one (destroying the marked nets' wires and routing once more, or holding
new cells away from it) before it is turned on again.

Whole sign-off run
------------------

``signoff run signoff/dacl_slice.toml --out build/signoff/dacl_slice --record`` on the routed slice of commit 310fe2b
(repair stage left out), which wrote runs/signoff.csv::

    SIGNOFF FAIL dacl_slice (not signed off): 24 passed; failed: rtl, clocks, record; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals

rtl, clocks and record failed only on their pending rows, which this commit removes: the RTL check now proves every
register and macro input (the ``-nofsm`` synthesis), the clock slew passes at every corner, and the record is
written. Open, with rows in signoff/pending:

- setup -26.48 ps at SS, 21 of 8,460 endpoints, -0.270 ns in all, worst
  ``g_lane[0].u_lane.raw_word[187]`` to ``readback_rule[145]``; hold +2.96 ps;
- slew over 320 ps at SS on 2 pins (334 ps at ``_22990_/B`` and ``_19234_/C``);
- ``port_buffers``: ``scan_out[0]`` to ``[3]`` are driven straight by the chains' last flops, since the stitch script
  puts no buffer at the port. This item was under the electrical pending row of the first run and was not read
  there.

The figures of the run: 15,452 cells as signoff counts them, die 96.174 x 145.800 um (14,022.2 um2; the core grew by
one row with the new synthesis, utilization 48.08%), cell area 3,069.8 um2, wire 222,169 um, 30.18 mW on the workload
at TT, DRC clean on the 36 windows drawn, LVS, IR drop (within 1%), equivalence, gate-level simulation, coverage,
mutants and faults passing.
