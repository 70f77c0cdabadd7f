# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed top of release 1.0: the four slices along the south edge, the four session macros west in the north band, and the top's own cells in blue; fill is drawn faintly and the supply mesh is left out](runs/pewsey_dacl_routed.png)

**Status: release 1.0 is out, and the top is not signed off.** Release 1.0 was made from commit 2bf328e (tag `v1.0`) by one
`make signoff` from a clean checkout with an empty build folder, in 17,434 s (4 h 51 min, runs/release_1.0.rst). The slice gives **SIGNOFF PASS** (29
items passed: DRC, LVS, IR drop, clocks, routing, slack at +10.18 ps of setup and +5.48 ps of hold, electrical and
record among them). The top gives **SIGNOFF FAIL** with 28 items passed and only slack failed: hold misses by 8.10 ps
at SS, 1.70 ps at TT and 2.24 ps at FF on scan links (3 of 8,548 endpoints at FF, the worst
`u_merge.line_default[4][6]` to `u_descriptors.g_descriptor[20].row_length[4]/SI`); setup is met at every corner
(+14.41 ps at SS). Its macros item now passes over the finished slice, its check of the slice's level passes, and
DRC, LVS, IR drop (1.57%), electrical, clocks and record pass. Every own check passes on the release databases: flat timing at SS and FF in both modes (every slice boundary
and each slice's inside met; worst +11.0 ps of setup into slice 3 at SS), scan shift through every chain of both
levels, the SLVT share (1.50% over all levels), the floorplan figures and the withdrawn-shape check. The summary
nevertheless listed the four flat timing reports as failed, because `summary.py` read each report's last line, a
path, for its verdict; a commit after the release fixes that. The summary ends "sign-off summary: failed", and `make signoff` exits non-zero, as it must while a level is not signed off. The
lock item reads "not applicable" in the release checkout, which has no lock folder beside it; in the working checkout
the slice's run of the same flow passed it.

The scan-link misses come from the repair rounds' own timing, which takes nets around the cells it tries on placement
estimates; both rounds reported them met. Commit aad5a18, after the release, pads such links outright, and as a third
round on a copy of the release top it reached +0.07 ps of hold at SS and +0.06 ps at FF on its extracted wires, with
+14.26 ps of setup (runs/repair_rounds.rst). That is not a sign-off figure: the next `make signoff` decides it, and
signoff/pending holds the top's slack row until then.

## Targets and results

The picture is drawn from the release top's DEF with the supply straps left out (`make build/phys/pewsey_dacl/6_final.png PHYS_IMAGE_STRAPS=`). Figures come from the release run of commit 2bf328e (runs/release_1.0.rst) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice +10.18 ps; top +14.41 ps (signoff) | release 1.0 |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better at every corner | slice +5.48 ps; top -8.10 ps at SS, -1.70 ps at TT, -2.24 ps at FF on 3 scan links (signoff) | release 1.0; runs/repair_rounds.rst |
| Session macros' address window | 30 ps of setup at SS after hold repair | +27.9 to +30.8 ps of setup, hold -1.5 to +3.7 ps, at global route (estimate, typical macro view) | runs/pewsey_dacl_macro_clock.rst (25257a5) |
| Slew at slice data pins | at most 100 ps at SS (specification, Slice boundary) | 81.9 ps worst, at `u_slice0/reg_wdata[15]` | release 1.0, final flow report |
| Slew and capacitance limits | 320 ps at SS | met at both levels (signoff electrical) | release 1.0 |
| Clock slew at TT | at most 60 ps | slice 43.6 ps, top 54.9 ps (signoff) | release 1.0 |
| Flat timing, func and shift | 0 ps or better across and inside the slices | met at SS and FF in both modes; worst +11.0 ps into slice 3, +10.2 ps inside a slice | release 1.0, `make checks CHECK_STAGE=signoff` |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs (3ccb607) |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs (3ccb607) |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload`, release 1.0 |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64`, release 1.0 |
| SLVT share | at most 25% at each level | all levels 1.50% | release 1.0 |
| Channels between slices | at most 12 um | 8.370 um | top floorplan, unchanged since 310fe2b |
| Top outline | 2:1 | 507.06 x 253.53 um (128,555 um2) | release 1.0 |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,548, top 17,522 logic cells; 75,714 cells over all levels | release 1.0; specification, Planned size |
| Withdrawn 256x256 macro | none | none in either final netlist | release 1.0 |
| Static IR drop | slice 1%, top 2% | slice 0.55%, top 1.57% (signoff) | release 1.0 |
| Power (estimate, typical macro views) | none set | top 146.3 mW, each slice 30.17 mW of it | release 1.0 |
| `signoff` at both levels | SIGNOFF PASS | slice SIGNOFF PASS (29 passed); top SIGNOFF FAIL (28 passed; slack failed on the scan-link hold) | release 1.0 |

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
(`make handoff`), the slice's sign-off (SIGNOFF PASS in release 1.0), every item of the top's sign-off but slack,
flat timing across and inside the slices, scan shift through every chain of both final netlists, the floorplan
figures, the SLVT share, and release 1.0 itself.

Open, in signoff/pending: the top's hold on 3 scan links (-8.10 ps at SS, -2.24 ps at FF). The fix (aad5a18) closed
them on a copy of the release top but has not had a `make signoff` run; `signoff run --release` waits for both levels
to pass. The session macros' address window (27.9 ps against 30 ps at global route) is below.

Known weaknesses:

- The session macros' address window had 27.9 ps of setup at the worst macro at global route on the top of 25257a5,
  2.1 ps short of the 30 ps that the closure plan asks for; it was not measured separately in the release run, whose
  setup at SS is +14.41 ps over all paths.
- A `clk_core` reset alone while `cfg_ack` is high lets `cfg_ack` fall while `cfg_req` is still high and repeats
  the access (doc/design_review.rst, row 26). The top's unit testbench shows the documented outcome and passes
  whole on seeds 1 to 16 since its block-replacement case was reworked (same row); CI runs seed 1.
- The slice's repair round with 10 ps and 10% margins did not settle in its detailed route, so the slice repairs to
  the limits and the top to the margins (runs/dacl_slice_keepout.rst).
- The repair rounds time the nets around the cells they try on placement estimates, which replace the extracted
  parasitics there, so each round's own figures can be a few ps off the extracted ones (runs/repair_rounds.rst). The
  release top's scan-link misses come from this.
- `make signoff`'s summary in release 1.0 listed the four flat timing reports as failed although each report passed
  (runs/release_1.0.rst); `summary.py` is fixed after the release.
- Most of the slice's hold buffers after the tree sit on scan links between registers of different gated trees.

## Using it

The test command is `make ci`. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the four-state reset check in Icarus, the unit testbenches of the slice and the top, the release set-up
and the withdrawn-shape check, synthesis of both levels, the slice's stages through detailed placement with the
floorplan and scan check, and `signoff run --early` on the placed slice and on the top's netlist. The two function runs
and the flow run go side by side. It ends with a line of passed and failed checks. `.ci/run` on a clean clone with an empty HOME took 546 s on 5bda5b4 with the machine otherwise idle,
and 658 s on 2bf328e and 744 s on 00f279d beside the release run.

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
