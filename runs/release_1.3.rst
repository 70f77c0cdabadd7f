Release 1.3: register port ECO
==============================

Release 1.3 fixes two register port faults as an ECO on the routed release 1.2 top: the fault of review row 26,
and ``cfg_rdata`` loading at the first edge of a ``rst_cfg_n`` reset that held ``cfg_ack`` low. This record covers
the change and its tests on the RTL, the rebuilds of the release 1.2 top that the ECO starts from, the ECO stage on
the first patch (two gates), and the ECO of the current patch (three gates) with the top's typical view mended.
Release 1.3 has not had its own ``make signoff`` from a clean checkout yet.

The change
----------

Only ``dacl_cfg_port``, the ``clk_cfg`` side of the register port, changes. The request level now falls when the
core's acknowledge is answered, and ``cfg_ack`` holds until ``cfg_req`` falls, so a reset of ``rst_core_n`` alone
can no longer drop ``cfg_ack`` under a held request or show the core the same request twice. No register is added
or removed. In the next-state logic, with R the port's synchronous reset:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``request_level``
     - R and ``request_pin`` and (``request_level`` or not (``cfg_ack`` or acknowledge or busy))
     - R and (``forward`` or (``request_level`` and (``cfg_ack`` or not acknowledge)))
   * - ``cfg_ack``
     - R and acknowledge and (``request_level`` or ``cfg_ack``)
     - R and (``answer`` or (``cfg_ack`` and ``request_pin``))
   * - ``cfg_rdata`` enable
     - ``answer``
     - R and ``answer``

The read data's enable was added to the patch after the first ECO runs (below). Before it, the enable had no term
of R: at the first edge with the synchronized reset low, ``request_level`` and the synchronized acknowledge still
held, so ``answer`` was true, ``cfg_ack`` was held at 0 by the reset, and ``cfg_rdata`` loaded the core's data
anyway. The release 1.2 RTL has the same line.

The release 1.2 RTL and benches stay in ``rtl/`` and ``tb/``, so that ``make`` rebuilds the frozen top. The change,
with the bench and unit testbench changes that go with it, is ``eco/register_port.patch``; ``make eco-source``
applies it to a copy in ``build/eco/``, ``make synth-eco`` synthesizes that copy with the release 1.2 settings
(the reference of the ECO's equivalence check), and ``signoff/pewsey_dacl_eco.toml`` signs the ECO'd top off, with
the top's shared settings, the locked limits and a ``[frozen]`` table on the release 1.2 top. The bench of the ECO
runs ``core_reset_sweep`` in place of ``core_reset``: the same kind of case, ending with a sweep of core resets
across register accesses. In the same way it runs ``cfg_reset_answer`` in place of ``cfg_reset``: the cfg_reset case
with its own seed and records, followed by the read data's trials below. Sign-off's design check allows 12 bench
runs, and a listing with ``cfg_reset_answer`` as a thirteenth run failed it ("13 runs (at most 12)").

Tests on the RTL
----------------

``signoff run signoff/pewsey_dacl_eco.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 9115180
passed every check it ran: 12 bench runs, coverage 3 of 3, and mutants 30 of 30 with 18 of 20 control mutants (the
survivors are ``rtl/dacl_slice.sv:424`` in ``u_slice0.rsp_error`` and ``rtl/dacl_regs.sv:226``, review row 31). The
top unit testbench of the copy passes seeds 1 to 16. The release 1.2 bench on the release 1.2 RTL
(``tb/run_bench.sh``) still passes all 12 runs.

With the release 1.2 ``dacl_cfg_port.sv`` in a scratch copy, the new tests fail:

::

    unit testbench, seed 1: UNIT FAIL: 510 errors
      cfg_ack fell while cfg_req was high
      request held across a core reset: cfg_ack rose 2 times, expected 1
    bench core_reset_sweep: BENCH FAIL 40 errors
      reset sweep trial 48, session write acknowledged before the clear sweep ended: read 1784 gave 5a003001,
      expected 00000000 under mask ffffffff
      reset sweep trial 49: cfg_ack rose 2 times for one request

The read data's case, ``cfg_reset_answer``, makes 40 trials under lookup traffic. In each, a read of ``ID`` or of the
other trial register is acknowledged, then a write of ``DESCRIPTOR[1]`` or ``DEFAULT_ACTION[48]`` is raised and
``rst_cfg_n`` pulses in the ``clk_cfg`` cycle before the edge at which its ``cfg_ack`` would rise (measured on the
same write without a reset, before and after the trial), from five start points 4.5 to 1.3 ns ahead of that edge,
for 0.6 to 2.7 ns (ending before the edge) or 7.6 to 10.8 ns (spanning it), with ``cfg_req`` held or released.
``cfg_rdata`` must keep the last acknowledged value at every edge until ``cfg_ack`` next rises. On the port before
the change it fails at the edge in every trial, and passes with it (1.2 s of wall time):

::

    bench cfg_reset_answer: BENCH FAIL 40 errors
      clk_cfg reset answer trial 0 (descriptor write, 2.73 ns pulse from 4.50 ns before the edge, cfg_req held):
      cfg_rdata 00030108 from the clk_cfg edge at which cfg_ack would have risen, expected 00000000 from the last
      acknowledge

``tests/eco/cfg_port_mutants.py`` builds the port with each of its 325 mutants (each register bit, handshake term,
condition, operator and constant inverted or stuck, and each lost reset) and runs the 12 bench runs and the unit
testbench on seed 1 against each. Its first run left 6 real survivors, each of which got a test (review row 30); the
last run of the first patch read ``325 mutants, 322 killed, 3 equivalent, 0 survived``, and with the read data's
reset term (commit 4308b74, ``cfg_reset_answer`` in place of ``cfg_reset``) it reads ``328 mutants, 325 killed, 3
equivalent, 0 survived``; the term stuck at 1, which is the old fault, is killed by ``cfg_reset_answer`` alone. The three that change no output are
terms of ``forward`` and ``answer`` that other terms imply, with the proof in the script. One survivor, ``forward``
without ``!busy_sync``, is killed only with ``clk_core`` at a third of its rate: at 909 ps the drain always ends
before the ``clk_cfg`` side can forward again.

Rebuilding the release 1.2 top
------------------------------

A clean ``make signoff`` of 9e12ef1 on a second machine of this kind repeated the slice to the digit but not the
top. We rebuilt the release 1.2 layout from a clean clone of 9e12ef1 here (``make platform synth-slice synth-top
route-slice handoff-slice route-top``, build folder empty, HOME empty), to find where the top leaves release 1.2.

The flow's own logs give these stage figures. The second machine's are those reported with its run, and release
1.2's and 1.1's come from their records (runs/release_1.2.rst, runs/repair_rounds.rst); neither record kept the
figures before the repair rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - This machine, 9e12ef1
     - Second machine, 9e12ef1
     - Release 1.2, 348fb89
     - Release 1.1, 897043e
   * - Global placement (``3_gpl.log``)
     - finished at iteration 2444
     - 2444
     - -
     - -
   * - Legalized HPWL (``3_dpl.log``), after the scan stages (``3_place.log``)
     - 215,899.0 um, 215,995.5 um
     - 215,899.0 um, 215,995.5 um
     - -
     - -
   * - Registers' mean clock latency after the tree (``4_1_cts.log``)
     - 360.8 ps
     - 360.8 ps
     - -
     - -
   * - Global route (``5_grt.log``, before its repairs)
     - 297,715 um
     - 297,715 um
     - -
     - -
   * - First repair round's input, the routed wires extracted (``5_eco.log``)
     - setup -10.20 ps, hold -13.08 ps, 113 register inputs under 2 ps
     - setup -17.09 ps, hold -13.88 ps
     - setup -11.48 ps, hold -13.88 ps, 103 inputs under 2 ps
     - setup -16.88 ps, hold -14.01 ps
   * - Second round's input (``5_eco2.log``)
     - setup +14.62 ps, hold +1.29 ps, 17 inputs under 2 ps
     - -
     - setup +18.60 ps, hold +1.13 ps, 21 inputs
     - setup +3.64 ps, hold -0.85 ps
   * - Final flow report (``6_final_ss.rpt``, ``6_final_ff.rpt``, ``clock_6_final_ss.rpt``)
     - setup +14.60 ps, hold +3.41 ps at SS and +2.14 ps at FF; address window +28.20 ps setup, +5.67 ps hold;
       mean register latency 584.6 ps, spread 119.6 ps
     - sign-off: setup +11.83 ps, hold +2.02 ps at FF, clock slew 55.41 ps, insertion 584.7 ps, skew 117.8 ps
     - setup +18.46 ps, hold +2.08 ps at SS and +2.09 ps at FF; address window +28.43 ps, +6.18 ps
     - setup +14.67 ps, hold -0.49 ps at FF

The rebuild here took 14,111 s from an empty build folder to the top's views, with simulations, a synthesis and a
repeat of the global route stage beside it.

A third machine of this kind (an AMD EPYC of family 25, model 1, without AVX-512) rebuilt the top once more for the
ECO's second run, from an empty build folder with the flow of commit 0db7195, whose stages up to the top's final
database are release 1.2's (``make platform synth-slice synth-top synth-eco``, then ``route-slice handoff-slice``
and ``route-top``: 190 s, 6,818 s and 10,973 s). Again placement, the tree and the first global route agree to the
digit, and the first repair round's input does not:

.. list-table::
   :header-rows: 1

   * - Stage
     - Third machine, 0db7195
   * - Global placement; legalized HPWL, after the scan stages; mean clock latency after the tree; global route
     - iteration 2444; 215,899.0 um, 215,995.5 um; 360.8 ps; 297,715 um
   * - First repair round's input (``5_eco.log``)
     - setup -17.00 ps, hold -14.53 ps, 115 register inputs under 2 ps
   * - Second round's input (``5_eco2.log``)
     - setup +9.74 ps, hold +1.30 ps, 15 inputs under 2 ps
   * - Third round's input (``5_eco3.log``)
     - setup +14.69 ps, hold +1.85 ps, 1 input under 2 ps
   * - Final flow report
     - setup +14.66 ps, hold +3.20 ps at SS and +1.99 ps at FF; address window +28.20 ps setup, +6.17 ps hold;
       mean register latency 583.7 ps, spread 119.0 ps

So four runs of the release 1.2 flow on four machines gave four routed tops, each of which met the flow's own
timing. The third round's log was partly overwritten by a second ``make`` started by mistake while the round ran;
that make was stopped within seconds and wrote no database, and the figures above were read before it started.

Up to global routing the two machines agree to the digit, so placement, the clock tree and global routing repeat
across machines. On this machine a second run of the global route stage, from the same ``4_cts.odb``, wrote a
``5_grt.odb`` equal byte for byte to the first, and a second extraction of ``5_route.odb`` wrote the same SPEF (its
date line aside). The first figure that differs is the first repair round's input, the routed wires extracted, and
every run there is different: four runs of the same flow gave four routed tops. Between the first global route and
that figure lie the global route stage's repairs and the detailed route (``detail_route.tcl``, 12 threads). A
second detailed route from the same ``5_grt.odb`` on this machine, 12 threads, with nothing else running, wrote a
``5_route.odb`` equal byte for byte to the first (1,965 s; every line of the router's progress report equal too).
So on one machine the whole top repeats exactly through the detailed route, and extraction repeats too; between
machines it does not. Placement, the tree and the first global route agree across the two machines, and the
routed wires do not, so something between the global route's repairs and the end of the detailed route gives
different results on different machines. This machine is an AMD family 25, model 17 with AVX-512; the second
machine's model is not known, nor release 1.2's. A machine-dependent arithmetic path in the tools would explain it,
but that is not shown, and nothing in the project's scripts depends on the machine. The cause is in the tools, so
the project cannot remove it.

What follows for the ECO: release 1.2's routed top cannot be rebuilt from the tree. The slice repeats, and so does
the top up to global routing, but the top's detailed route does not, and the repair rounds then follow different
paths. The signed-off release 1.2 database itself is gone with the build folder that made it, and routed databases
are not committed. The ECO therefore starts from the top that the same ``make`` run builds with the release 1.2
flow, and its record gives that base's own figures next to release 1.2's. The issue's bar that the base gives
release 1.2's figures to the digit is not met, and stays open.

The ECO stage
-------------

``flow/scripts/phys/port_eco.tcl`` makes the change on the routed top (runs/pewsey_dacl_port_eco.rst). On the
rebuilt base it found both next-state gates unchanged by the repairs (the OA211 gates of synthesis), checked each
against release 1.2's next state over every state of its eight leaves, and replaced each by one gate on the same
net, checked against release 1.3's: an AO333x2 for ``request_level`` and an AO32x2 for ``cfg_ack``, both RVT like
the cone, each 0.027 um from the gate it replaced, on the sites of 4 fillers. No other cell was resized or moved,
every register kept its clock, scan and output nets, and 10 nets were to be routed again.

The first run's detailed route read the filled final database whole and ran over the whole die in every pass (24
minutes a pass, 211 violations after the first), and was stopped. Since commit 791faee the changed nets are routed
alone, in a scratch session where every other net is held as special wiring of its own shapes, and their wires are
then copied into the patched database (``port_eco_route.tcl``); ``port_eco_finish.tcl`` fails if any other net's
wire changed. On the third machine's rebuild (above) the three sessions took 246 s, 114 s and 555 s: the 10 nets
routed with 103 um of wire and no violation left after the router's second pass, the 23,510 other signal nets kept
the wires of the start entry for entry, and 2 fillers closed the rows.

Records of that run (commit 6b05b85, ``build/phys/pewsey_dacl_eco/``), from the stage's reports and from
``signoff run signoff/pewsey_dacl_eco.toml --only equiv,frozen``:

.. list-table::
   :header-rows: 1

   * - Record
     - Result
   * - Cells (``reports/port_eco_changes.rpt``)
     - removed ``_31861_`` and ``_31863_`` (OA211x2, RVT) and fillers ``FILLER_706_45``, ``FILLER_706_55``,
       ``FILLER_706_57``, ``FILLER_705_45``; added ``port_eco_request_level`` (AO333x2) and ``port_eco_cfg_ack``
       (AO32x2), 0.027 um from the old gates' centres, and 2 fillers; 0 resized, 0 moved
   * - Nets routed again
     - ``_03055_``, ``_08661_``, ``_08662_``, ``_13613_``, ``_13615_``, ``_13616_``, ``_13617_``, ``_13618_``,
       ``net3531``, ``net6315``; no other net's wire changed
   * - GDS difference by layer against the base (``reports/6_final_xor.rpt``, KLayout XOR)
     - 13 of 45 layers differ (GCut, Active, LIG, LISD, V0, M1, M2, V1, V2, M3, V3, M4 and SDT), every difference
       inside the box (-2.516, 145.390) to (12.236, 200.210) um, the change's outline with 5 um on every side; 0
       outside. ``make check-eco-xor-bad`` fails the check on a copy with one M4 shape added at (502.060, 5.000) um
   * - Equivalence, functional mode (``scan_en`` and ``test_mode`` at 0), slices and macros as black boxes
     - ECO'd top against the synthesis of the patched RTL: PASS, 6 of 6 items. The base's final netlist against the
       same synthesis: FAIL, "2 of 3640 registers' next states differ from the synthesised netlist:
       u_cfg_port.cfg_ack, u_cfg_port.request_level"
   * - ``[frozen]`` (ports, clock tree, placement, pins, pin order, outline against the base)
     - PASS, 7 of 7 items, "placement: frozen.except allows 2 changes" (the two replaced gates)

The first frozen run, with the four fillers listed as exceptions too, failed: "4 frozen.except names that match no
change: FILLER_706_45, FILLER_706_55, FILLER_706_57, FILLER_705_45" (the check does not count fill), so the list now
names the two replaced gates alone.

Timing, from the flow's final reports on the extracted wires (the base's and the ECO's are the same to the
hundredth of a ps, since the worst paths lie elsewhere): setup +14.66 ps at SS, hold +3.20 ps at SS and +1.99 ps at
FF, address window +28.20 ps of setup and +6.17 ps of hold, registers' mean clock latency 583.7 ps with a spread of
119.0 ps. The register port's crossings at SS (``reports/6_final_crossing_ss.rpt``, ``crossing_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Base
     - ECO
   * - ``request_level`` to its ``clk_core`` synchronizer (max delay one ``clk_core`` period)
     - +766.19 ps
     - +766.17 ps
   * - ``acknowledge_level`` and ``busy_level`` to their ``clk_cfg`` synchronizers
     - +736.11 ps, +807.53 ps
     - +736.11 ps, +807.55 ps
   * - Into the D pins of ``request_level`` and ``cfg_ack``, launched by ``clk_cfg``
     - +4,611.55 ps, +4,611.82 ps
     - +4,593.00 ps, +4,650.46 ps
   * - Into the same pins, launched by ``clk_core``
     - none
     - none

Sign-off of the ECO'd top in this build (first patch)
-----------------------------------------------------

In the same build folder, once the ECO level and its hand-off were made (``make -j3 route-eco handoff-eco``), the
slice's and the top's sign-off runs were made as ``make signoff`` makes them, with the release bars, followed by
the recipe's own checks. This is not release 1.3's run: the build was laid stage by stage over several commits
(0db7195 to 6b05b85, with the top's stages unchanged) and not by one ``make signoff`` from a clean checkout.

- ``signoff run signoff/dacl_slice.toml --release -j 3``: SIGNOFF PASS, 30 items passed, 1,856 s; setup +10.18
  ps, hold +5.48 ps, the figures of release 1.2.
- ``signoff run signoff/pewsey_dacl_eco.toml --release``: SIGNOFF PASS, 31 items passed (antenna, rebuilt and
  faults not applicable), 2,937 s. Among them equiv 6 of 6, frozen 7 of 7 (``cells_added`` 2,
  ``cells_removed`` 2, resized and moved 0), gatesim 24 of 24 (the bench on the final netlist, ``core_reset_sweep``
  included), bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (all mutants caught, 18 of 20 control mutants; the
  survivors are ``rtl/dacl_slice.sv:424`` in ``u_slice0.rsp_error`` and ``rtl/dacl_regs.sv:226`` in
  ``u_regs.slot_request``, review row 31), drc, lvs, routing, slack 42 of 42.

- ``make -k checks CHECK_STAGE=signoff``, the withdrawn-shape check and the recipe's summary: every own check
  passed (flat timing SS and FF in both modes, scan shift at both levels, SLVT share, floorplan figures,
  withdrawn shape), and the summary ends "sign-off summary: signed off":

::

    dacl_slice: SIGNOFF PASS
      setup_slack_ns 0.01018, hold_slack_ns 0.005477, clock_latency_ns 0.2898, clock_skew_ns 0.05703, clock_slew_ps 43.56, power_mw 30.17, die_area_um2 1.402e+04, logic_cells 1.455e+04
    pewsey_dacl: SIGNOFF PASS
      setup_slack_ns 0.01465, hold_slack_ns 0.001992, clock_latency_ns 0.5837, clock_skew_ns 0.119, clock_slew_ps 54.93, power_mw 146.4, die_area_um2 1.286e+05, logic_cells 1.742e+04

Before and after, release 1.2's figures from its record (runs/release_1.2.rst) and the ECO'd top's from the runs
above (``build/signoff/*/report.json``, the flow's final reports of the ECO level, ``make checks
CHECK_STAGE=signoff``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (348fb89)
     - ECO'd top (this build)
   * - Slice setup, hold (signoff)
     - +10.18 ps, +5.48 ps
     - +10.18 ps, +5.48 ps
   * - Top setup at SS (signoff)
     - +18.46 ps
     - +14.66 ps (``u_regs.address[1]`` to ``u_regs.read_data[2]``)
   * - Top hold at SS, FF (signoff)
     - +2.08 ps, +2.09 ps
     - +3.20 ps, +1.99 ps
   * - Session macros' address window (final flow report)
     - +28.43 ps setup at SS, +6.18 ps hold at FF
     - +28.20 ps, +6.17 ps
   * - Clock slew at TT, mean latency at SS, skew (signoff)
     - 50.96 ps, 583.5 ps, 118.8 ps
     - 54.93 ps, 583.7 ps, 119.0 ps; port skew 42.4 ps of 45.5 ps allowed
   * - Static IR drop, VDD and VSS (signoff)
     - 1.58%
     - 1.58%, 1.53%
   * - Power at TT on the workload (signoff, typical macro views)
     - 146.3 mW
     - 146.4 mW
   * - Cells: synthesis, logic cells of the final top (signoff)
     - 19,003, 17,522
     - 18,904 (the patched RTL's synthesis), 17,418
   * - SLVT share, top and all levels (own check)
     - 1.24%, 1.49%
     - 1.24%, 1.49%
   * - Flat timing, func at SS: worst across a slice boundary, inside a slice (own check)
     - +13.5 ps into slice 3, +10.2 ps
     - +13.2 ps into slice 3, +10.2 ps
   * - Register port crossings through the changed cone
     - -
     - the table above (base against ECO); release 1.2's database is gone

The ECO'd top's setup, hold and clock slew differ from release 1.2's because its base is another routed top
(Rebuilding the release 1.2 top), not because of the change: the flow's reports of the base and of the ECO level
agree to the hundredth of a ps.

The current patch on a fourth machine
-------------------------------------

The current patch adds the read data's reset term, and the top's typical view now reads the slice's typical view
(below). Both go into one round of layout: this machine, another AMD EPYC of family 25, model 1, without AVX-512,
rebuilt the base from an empty build folder with the flow of commit 07b0493, whose stages up to the top's final
database are release 1.2's (``make platform synth-slice synth-top``, ``route-slice handoff-slice``, then the top's
``6_final.odb``: 169 s, 7,496 s and 11,027 s, with CI and simulations beside the slice). ``make signoff`` then ran
in the same build folder at commit 4c561cd, which made the ECO level, both hand-offs and both sign-off runs.

The slice repeated release 1.2 to the digit once more (setup +10.18 ps, hold +5.48 ps). The top again agrees with
the other machines up to the first global route (iteration 2444; 215,899.0 and 215,995.5 um; 360.8 ps; 297,715 um)
and not after the detailed route, although its processor is the third machine's model:

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth machine, 07b0493
   * - First repair round's input (``5_eco.log``)
     - setup -10.11 ps, hold -14.86 ps, 104 register inputs under 2 ps
   * - Second round's input (``5_eco2.log``)
     - setup +17.02 ps, hold +1.25 ps, 21 inputs under 2 ps
   * - Third round's input (``5_eco3.log``)
     - setup +16.95 ps, hold +2.00 ps, 1 input under 2 ps
   * - Final flow report
     - setup +17.03 ps, hold +3.26 ps at SS and +2.03 ps at FF; address window +28.14 ps setup, +5.95 ps hold;
       mean register latency 584.3 ps, spread 119.2 ps

The ECO stage (``reports/port_eco_changes.rpt``) found the three gates as synthesis left them and replaced each on
its own net: ``_31861_`` and ``_31863_`` (OA211x2) by ``port_eco_request_level`` (AO333x2) and ``port_eco_cfg_ack``
(AO32x2), and the enable's ``_26317_`` (AND3x1, whose tree feeds the 32 ``cfg_rdata`` selects and nothing else) by
``port_eco_read_enable`` (AND4x1 of level, acknowledge, not ``cfg_ack`` and R), all RVT, each within 0.027 um of the
old centre, on the sites of five fillers. No other cell was resized or moved, and every register kept its clock,
scan and output nets. On placement estimates the paths through the new gates had 4,386 ps or more of setup at SS and
35.6 ps or more of hold at FF. The 12 changed nets (the enable's gate adds ``_00086_``, the QN of ``cfg_ack``, and
``net6316``) routed alone with no violation (133 s), the 23,502 other signal nets kept their wires, and 2 fillers
closed the rows. The stage took 275 s, 133 s and 500 s.

.. list-table::
   :header-rows: 1

   * - Record
     - Result
   * - GDS difference by layer (``reports/6_final_xor.rpt``)
     - 17 of 45 layers differ (GCut, Active, LIG, LISD, V0, M1 to M6, V1 to V5 and SDT), every difference inside
       (-2.516, 145.390) to (59.054, 216.410) um, the change's outline with 5 um on every side; 0 outside. The box
       is larger than the first patch's because ``_00086_`` runs to the ``cfg_ack`` pin.
   * - Flow reports, base and ECO
     - setup +17.03 and +17.01 ps at SS; hold +3.26 ps at SS and +2.03 ps at FF on both; address window +28.14 and
       +5.95 ps on both
   * - Typical views (``reports/6_final_views.rpt``)
     - slice: 236 pins and buses, 390 arcs; top and ECO: 359 pins and buses, 625 arcs; each the same pins and arc
       types as the slow and fast views
   * - Crossings at SS (``reports/6_final_crossing_ss.rpt``), base and ECO
     - request level +766.20 and +766.16 ps; acknowledge and busy +736.00 and +807.52, +807.54 ps; into the 34
       changed D pins launched by ``clk_cfg`` +4,432.07 and +4,413.87 ps, launched by ``clk_core`` (the read data
       from ``u_regs.read_data``) +616.50 ps on both

Sign-off, as ``make signoff`` runs it (commit 4c561cd, 08:12 to 09:27 UTC for both runs and the ECO level):

- ``signoff run signoff/dacl_slice.toml --release``: SIGNOFF PASS, 30 items, setup +10.18 ps, hold +5.48 ps.
- ``signoff run signoff/pewsey_dacl_eco.toml --release``: 30 items passed and one failed, SIGNOFF FAIL. Passed among
  them: equiv (3,640 of 3,640 registers' next states against the patched RTL's synthesis), frozen 7 of 7 ("placement:
  frozen.except allows 3 changes"), gatesim 24 of 24 (``core_reset_sweep`` and ``cfg_reset_answer`` on the final
  netlist), bench 16 of 16, mutants 30 of 30 and 18 of 20 control mutants (survivors ``rtl/dacl_slice.sv:424`` in
  ``u_slice0.rsp_error`` and ``rtl/dacl_regs.sv:226`` in ``u_regs.slot_request``), drc, lvs, slack 42 of 42 (setup
  +17.01 ps, hold +2.03 ps at FF), clock slew 50.16 ps, IR 1.58% and 1.53%, power 146.4 mW. Failed: ``record``,
  "excepted_endpoints: 4654, recorded as 4590". The change gives the 32 ``cfg_rdata`` D pins a path from
  ``rst_cfg_n``, whose ``set_max_delay`` and hold false path then cover them in both modes (2 x 32 = 64 more).
- ``make check-eco-xor-bad`` and ``make check-eco-wires-bad`` on this ECO level failed their bad inputs as they
  should (one M4 shape added far from the change, one other wire moved before the finish).
- ``signoff run signoff/pewsey_dacl_eco.toml --only exceptions --record`` renewed the figure in
  ``runs/signoff.csv`` (4,654).
- ``signoff run signoff/pewsey_dacl_eco.toml --release`` repeated on the same build at commit 2264b4d: SIGNOFF
  PASS, 31 items passed (antenna, rebuilt and faults not applicable), 09:55 to 10:43 UTC, the same figures. The recipe's
  summary over this report, the slice's and the own checks reads "sign-off summary: signed off".

The top's typical view
----------------------

The top's sessions read a block's Liberty view only at the corner named in ``PHYS_MACRO_LIBS``, and the slice had
only ``ss=`` and ``ff=`` entries. The TT views session therefore linked the four slices with no Liberty cell (a
warning, ORD-2011), and ``write_timing_model`` left out every arc through them: the typical view of the release 1.2
top had no setup or hold arc on ``scan_in[20:5]``, which the slow and fast views have. The slice's typical view is
now the ``tt=`` entry, ``views.tcl`` stops (FLW-0100) when a block instance has no Liberty cell, and
``view_arcs.py`` compares each level's three views (part of each hand-off). ``make check-views-bad`` (a session
macro linked without its Liberty) and ``make check-view-arcs-bad`` (a typical view without an input's setup and
hold arcs) fail as they should, in CI.

What is open
------------

- Release 1.3's own ``make signoff`` from a clean checkout
  with its summary, the before-and-after table from that run, and tag ``v1.3``. A full run takes about 5.5 hours.
- The base cannot give release 1.2's figures to the digit (Rebuilding the release 1.2 top): runs repeat on one
  machine but not across machines, and five rebuilds gave five routed tops.
- The route's copy check (FLW-0097, a copied wire that differs from the route) has not been seen to fail on a bad
  input.
