# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed top of release 1.1 (drawn the same, byte for byte, from release 1.0): the four slices along the south edge, the four session macros west in the north band, and the top's own cells in blue; fill is drawn faintly and the supply mesh is left out](runs/pewsey_dacl_routed.png)

**Status: release 1.2 is signed off at both levels.** Release 1.2 (tag `v1.2`) was made from commit 348fb89 by one
`make signoff` from a clean checkout with an empty build folder, and the top's sign-off run was repeated once in the
same clone (runs/release_1.2.rst). The slice gives **SIGNOFF PASS** (30 items passed, the lock among them; setup
+10.18 ps, hold +5.48 ps, as in releases 1.0 and 1.1), and `signoff run --release` on it passed too. The top gives
**SIGNOFF PASS** under `signoff run --release` (setup +18.46 ps at SS, hold +2.08 ps), and every own check passes:
flat timing at SS and FF in both modes, scan shift through every chain of both levels, the SLVT share, the
floorplan figures and the withdrawn-shape check; the summary ends "sign-off summary: signed off". In the run's first
pass the top's coverage bench build was stopped by signal 9 while a CI run, started by hand beside it, took the
machine's memory; the repeat, on the same databases with nothing beside it, passed every item.

The hold margin of 348fb89 for register data inputs and scan links took the top's hold from -0.49 ps in release 1.1
to +2.08 ps: its three repair rounds padded 77 and then 21 register inputs, and the third found nothing under 2 ps
(runs/release_1.2.rst, runs/repair_rounds.rst). Release 1.1 (tag `v1.1`, commit 897043e, runs/release_1.1.rst) and
release 1.0 (tag `v1.0`, commit 2bf328e, runs/release_1.0.rst) failed the top's slack on scan-link hold.

## Targets and results

The picture is drawn from the release 1.1 top's DEF, as from release 1.0's, with the supply straps left out (`make build/phys/pewsey_dacl/6_final.png PHYS_IMAGE_STRAPS=`). Figures come from release 1.2 (commit 348fb89, runs/release_1.2.rst) where the row names it, from release 1.1 (commit 897043e, runs/release_1.1.rst) or release 1.0 (commit 2bf328e, runs/release_1.0.rst), or the run named otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice +10.18 ps; top +18.46 ps (signoff) | release 1.2 |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better at every corner | slice +5.48 ps; top +2.08 ps at SS, +2.09 ps at FF (signoff) | release 1.2 |
| Session macros' address window | 30 ps of setup at SS after hold repair | +28.43 ps of setup at SS, +6.18 ps of hold at FF (final report on the routed top, typical macro view) | release 1.2, final flow report |
| Slew at slice data pins | at most 100 ps at SS (specification, Slice boundary) | 81.9 ps worst, at `u_slice0/reg_wdata[15]` | release 1.0, final flow report |
| Slew and capacitance limits | 320 ps at SS | met at both levels (signoff electrical) | release 1.0 |
| Clock slew at TT | at most 60 ps | slice 43.6 ps, top 51.0 ps (signoff) | release 1.2 |
| Flat timing, func and shift | 0 ps or better across and inside the slices | met at SS and FF in both modes; worst +13.5 ps into slice 3, +10.2 ps inside a slice | release 1.2, `make checks CHECK_STAGE=signoff` |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs (3ccb607) |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs (3ccb607) |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload`, release 1.0 |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64`, release 1.0 |
| SLVT share | at most 25% at each level | slice 1.57%, top 1.24%, all levels 1.49% | release 1.2 |
| Channels between slices | at most 12 um | 8.370 um | top floorplan, unchanged since 310fe2b |
| Top outline | 2:1 | 507.06 x 253.53 um (128,555 um2) | release 1.0 |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,548, top 17,522 logic cells; 75,714 cells over all levels | release 1.0; specification, Planned size |
| Withdrawn 256x256 macro | none | none in either final netlist | release 1.0 |
| Static IR drop | slice 1%, top 2% | slice 0.55%, top 1.58% (signoff) | release 1.0 (slice), release 1.2 (top) |
| Power (estimate, typical macro views) | none set | top 146.3 mW, each slice 30.17 mW of it | release 1.2 |
| `signoff` at both levels | SIGNOFF PASS | slice SIGNOFF PASS (30 passed; `--release` passed too); top SIGNOFF PASS under `--release` (repeat of the top's run; the first lost its coverage bench build to a CI run beside it) | release 1.2 |

With 5 lanes (set by the nearest-size rule, runs/first_synthesis.rst) each session table sits on two `fakeram_256x128`
macros. The rebank keeps the session stage at one cycle, and the bench measured the latency bounds above on the rebanked
design. doc/integration.rst has the note on the rebank. Figures that rest on the fakeram macros' single typical view
are estimates.

## What is closed and what is open

Closed, from the runs above: the specification and interface document, the reference model and its cases, the RTL at
both levels (frozen at ffbfe79, with one change after it, the top's session hash in 3ccb607), the testbench with its
twelve runs, mutants and coverage in the function checks of `make ci`, the unit testbenches of the slice and the top
(`tb/unit/run_unit.sh`, in `make ci`), the release set-up and the withdrawn-shape check, constraints for both modes
at both levels, synthesis, placement, clock trees, routing to 0 violations at both levels, GDS and hand-off views
(`make handoff`), the slice's sign-off (SIGNOFF PASS in releases 1.0, 1.1 and 1.2), the top's sign-off (SIGNOFF PASS in release 1.2, under `--release`),
flat timing across and inside the slices, scan shift through every chain of both final netlists, the floorplan
figures, the SLVT share, and releases 1.0, 1.1 and 1.2 themselves.

Open: nothing in signoff/pending. The session macros' address window (28.43 ps against the closure plan's 30 ps) is
below, with what limits it.

Known weaknesses:

- The session macros' address window has 28.43 ps of setup at SS on the release 1.2 top, 1.6 ps short of the 30 ps
  that the closure plan asks for, with 6.18 ps of hold at FF on the same pins (runs/release_1.2.rst; 28.00 and
  5.75 ps in release 1.1). Three changes
  went at it (the sparse hash, the held cones, the macros' own clock driver; runs/pewsey_dacl_hash.rst,
  runs/pewsey_dacl_macro_clock.rst); what limits it is the macros' clock, 118.7 ps ahead of the registers' mean
  arrival that the port budget counts from, against three XNOR2 levels of the hash.
- A `clk_core` reset alone while `cfg_ack` is high lets `cfg_ack` fall while `cfg_req` is still high and repeats
  the access (doc/design_review.rst, row 26). The top's unit testbench shows the documented outcome and passes
  whole on seeds 1 to 16 since its block-replacement case was reworked (same row); CI runs seed 1.
- The slice's repair round with 10 ps and 10% margins did not settle in its detailed route, so the slice repairs to
  the limits and the top to the margins (runs/dacl_slice_keepout.rst).
- The repair rounds time the nets around the cells they try on placement estimates, which replace the extracted
  parasitics there, so each round's own figures can be a few ps off the extracted ones (runs/repair_rounds.rst). The
  release 1.0 top's scan-link misses come from this. In release 1.1 a round's new routes moved links that it had not
  touched by up to 0.56 ps; the 2 ps margin is set from that, and since 348fb89 it covers register data inputs with
  40 ps of setup to spare as well as scan links. Paths into macro pins have no such margin: the hold repair and its
  held cones look after them.
- `make signoff`'s summary in release 1.0 listed the four flat timing reports as failed although each report passed
  (runs/release_1.0.rst); `summary.py` is fixed after the release.
- Most of the slice's hold buffers after the tree sit on scan links between registers of different gated trees.

## Using it

The test command is `make ci`. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the four-state reset check in Icarus, the unit testbenches of the slice and the top, the release set-up
and the withdrawn-shape check, synthesis of both levels, the slice's stages through detailed placement with the
floorplan and scan check, and `signoff run --early` on the placed slice and on the top's netlist. The two function runs
and the flow run go side by side. It ends with a line of passed and failed checks. `.ci/run` on a clean clone with an empty HOME took 546 s on 5bda5b4 with the machine otherwise idle,
658 s on 2bf328e and 744 s on 00f279d beside the release 1.0 run, 624 s on a8cdf0c beside the release 1.1 run (whose top repair round it pushed out of memory: run CI and `make
signoff` one at a time on a 47 GB machine), 542 s on a0e11a7 (10 of 10) with the machine otherwise idle, 820 s on 6b4fd58 (10 of 10) beside the release 1.2 run, whose top sign-off run lost its coverage bench build to it (signal 9), and 488 s on 18a2cd0 (10 of 10) with the machine otherwise idle.

Other targets: `make bench` (all bench runs in Verilator), `make synth-slice synth-top`, `make phys-slice phys-slice-
views phys-top` (floorplan to detailed placement), `make route-slice route-top` (clock tree to GDS), `make checks` (SLVT
share, flat timing, scan shift, floorplan figures), `make handoff` (build/handoff/) and `make signoff`, which runs
outside CI from an empty build folder: both syntheses, both layouts, the slice's sign-off run beside the top's layout,
the top's sign-off run and the own checks. It writes build/signoff/summary.txt and exits non-zero unless both levels
give SIGNOFF PASS and every own check passes.

Tools: the `signoff` command, which is this project's sign-off and must be installed; OpenROAD and OpenSTA, Yosys with
`read_slang`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), GNU make and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; rtl/macros/ holds our model of `fakeram7_64x256` |
| tb/ | Top-level testbench, four-state check, unit benches, cell and macro models for simulation |
| model/ | Python reference model and the case generator |
| tests/ | Generated cases and deliberate bad inputs (tests/cases), the floorplan check, the CI script |
| constraints/ | SDC by level and mode |
| flow/ | Release set-up, ORFS synthesis configurations, our layout stages and their make files |
| signoff/ | Sign-off configurations, locked limits, our own check scripts |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and records, pictures |
