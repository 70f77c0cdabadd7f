Top: clock tree rebuilt, and the request pins' hold at the session macros
==========================================================================

The first trial of the top's clock tree (pewsey_dacl_clock_trial.rst) left 868 ps of insertion at SS, 23 delay
buffers at the register tap and 1,308 hold buffers. These trials rebuilt the tree on the top placed again with the
synthesis of this record's commit (``-nofsm``, 19,173 cells) and the routed abstract and views of the slice of commit
3004b9c. Trials 1 and 2 ran on a placement made before SLVT was offered to the top, the others on the placement made after;
all ran in scratch folders, with the stage scripts as committed here
except where a row names a setting that was tried and left. Latencies are each register's clock arrival midway
between early and late, on placement parasitics with the clock wires on M5 as the flow models them, in one session a
corner.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Registers at SS (p5, mean, p95)
     - Session macros against the mean
     - Delay buffers at the tap
   * - 1
     - branches to the slices from an H-tree (a stem, two limbs and four twigs of equal length) instead of one
       L-shaped path each; clock buffers every 60 um; macros as before (a buffer at the leaf's place, tapped up to
       four nets up the tree)
     - not read on the flow's wire model
     - not read on the flow's wire model
     - 13
   * - 2
     - as 1, clock buffers every 100 um
     - not read on the flow's wire model
     - after the tree's repairs (LVT and RVT): setup -207.6 ps, hold -15.7 ps, both at the macros' addresses
     - 13
   * - 3
     - as 2, SLVT offered to the repairs; each macro's buffer beside its pin, tapped from its stand-in's leaf's
       input net
     - not read on the flow's wire model
     - after the repairs: setup -312.0 ps, hold -82.3 ps at a macro's address
     - 13
   * - 4
     - as 2, SLVT offered; each session macro joined to its stand-in's leaf net (``PHYS_MACRO_CLOCK_AT = leaf``);
       the builder given only the tap's and the clock gates' output nets (``-clk_nets``)
     - not read on the flow's wire model
     - after the repairs: setup -299.0 ps, hold -63.1 ps at a macro's address
     - 13
   * - 5
     - as 4, buffers in the register tree at most 50 um apart
     - 630, 644, 704 ps
     - +29 to +43 ps at SS, +15 to +29 ps at FF
     - 14
   * - 6
     - as 5, but the builder's own run on the whole clock while the pin drives it, and the trunk spliced in front
       of the builder's root afterwards (its wire buffers from the pin to the root removed)
     - 618, 632, 660 ps
     - +38 to +52 ps at SS, +22 to +37 ps at FF
     - 10 (and 20 of the builder's own)

Trial 6 is the stage as committed (``flow/scripts/phys/top_cts.tcl``). Its four slices' registers stand within 2.6 ps
of the top registers' mean, and the registers' mean fell from 868 ps to 632 ps at SS. With ``-clk_nets`` the builder
balanced no gated tree against the ungated one (trial 5's p95 is 60 ps over its mean); its own run on the whole clock
did. Before buffers were spaced, a leaf-level net ran 110 um with 15 loads, and its wire delay, the same at every
corner, left the macros on it far later than the reference register at FF than at SS. With trial 2's tree the
reference register that ``at_mean_arrival`` picks in a 2-corner session stood within 5 ps of each corner's mean
(the first trial's was 100 ps off at FF), so the repairs keep both corners in one session.

The latencies of trials 1 to 4 were first read by a script that left the platform's clock wire model (51 ohm/um)
in place of the flow's M5 model (19 ohm/um); those readings are not kept. The columns above come from one session a
corner with the flow's model.

Hold at the session macros' addresses
-------------------------------------

After the tree, setup repair meets every path (+0.02 ps), and hold repair then ruins it. The request pins reach the
four session macros' address pins through the hash in the same cycle, inside a window of about 200 ps to 409 ps at
SS: 909 ps less the request budget (360 ps), the macros' setup (50 ps), the setup uncertainty (27 ps) and the
derates on 632 ps of latency at the top, against the macros' hold (50 ps), the hold uncertainty (8 ps) and the
derates at FF (about 40 ps), which a short path must reach. The hash's long paths take about 330 ps at SS. Each
request pin feeds short and long paths at once.

.. list-table::
   :header-rows: 1

   * - Run on trial 6
     - Hold repair
     - Setup WNS
     - Hold WNS
   * - E1
     - one round, as before
     - -174.1 ps (an HB4xp67 of 174 ps on ``req_data[9]``'s own net, in front of a long path)
     - -36.4 ps
   * - E2
     - one round with the request pins' nets held (``set_dont_touch``)
     - -0.26 ps
     - -94.3 ps, at registers that take a request pin straight in; all 32 address pins -21 to -60 ps
   * - E3
     - E2, then a second round with every net free
     - -174.1 ps
     - -60.1 ps
   * - E4
     - E2, with each register that takes a held net first given a buffer of its own
     - -0.44 ps
     - -60.0 ps, all at the address pins

E4 is what the flow now does (``flow/scripts/phys/hold_repair.tcl``, nets named by ``PHYS_HOLD_HELD_NETS``). It
leaves hold at the address pins open: padding there any further breaks the long paths' setup, which the repair
refuses once the pins' own nets are held. The session macros stand 22 to 37 ps after the registers' mean at FF, which
the hold window pays; clocking them earlier would cost the long paths the same at SS. What could widen the window is
less insertion at the top (the derates cost about a tenth of it on each side) or a register between the request pins
and the hash, which the latency bound leaves no cycle for. The item stays open, with its figure, in signoff/pending.
