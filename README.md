# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed top of this stop: the four slices along the south edge, the four session macros west in the north band, and the top's own cells in blue; fill is drawn faintly and the supply mesh is left out](runs/pewsey_dacl_routed.png)

**Status: not signed off.** The slice is ready for sign-off and the top is not yet rebuilt over it. A second
repair round on the first round's extracted wires (commit 6e0b702, runs/repair_rounds.rst) took the slice routed with
the flow of commits 7709e77 and 51eb2c0 to +9.81 ps of setup at SS and +6.69 ps of hold at FF, with no slew or
capacitance violation. Its sign-off run passed 28 items, DRC, LVS, IR drop, clocks, routing and record among them, and
failed slack and electrical only on their pending rows, which now had nothing under them; commit 2bf328e removed
them. The top's last sign-off run, on the top of 25257a5 built over an interim abstract of the slice, ended SIGNOFF
FAIL (macros failed on that abstract; hold missed by 5.5 ps on 8 scan links at FF and slew by 0.2 ps on one pin),
and the second repair round and a rebuild over the finished slice are meant to remove all three
(runs/pewsey_dacl_macro_clock.rst). Release 1.0, one `make signoff` from a clean checkout of 2bf328e, is running;
its verdicts will replace this paragraph.

## Targets and results

Figures come from the slice of 51eb2c0's flow with the second repair round of 6e0b702, and the top of 25257a5, run in
this order. Those of 310fe2b and 3a90c3a are of the CRC design and the earlier flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice +9.81 ps (signoff); top +21.52 ps (signoff) | runs/repair_rounds.rst; runs/pewsey_dacl_macro_clock.rst |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better | slice +6.69 ps (signoff); top -5.53 ps (signoff, 8 of 8,548 endpoints, scan links) | same |
| Session macros' address window | 30 ps of setup at SS after hold repair | +27.9 to +30.8 ps of setup, hold -1.5 to +3.7 ps, at global route | runs/pewsey_dacl_macro_clock.rst (25257a5) |
| Slew at slice data pins | at most 100 ps at SS (specification, Slice boundary) | 89.6 ps worst of 668 on the routed top | runs/pewsey_dacl_macro_clock.rst |
| Slew limit | 320 ps at SS | slice met (signoff); top 1 pin at 320.2 ps (signoff) | same as setup |
| Flat timing, func and shift | 0 ps or better across and inside the slices | func SS: across every boundary met (worst +16.0 ps), inside each slice -0.3 ps (the slice before its second repair round); func FF, shift SS and FF: pass | `make checks CHECK_STAGE=final` on the databases of 34dc5b5 |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs (3ccb607) |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs (3ccb607) |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64` |
| SLVT share | at most 25% at each level | slice 1.57%, top 1.13%, all 1.47% | `make checks CHECK_STAGE=final` on this stop's databases |
| Channels between slices | at most 12 um | 8.370 um | top floorplan, unchanged since 310fe2b |
| Top outline | 2:1 | 507.06 x 253.53 um (128,555 um2) | same |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,548, top 17,522 (logic cells, ORFS) | synthesis of the slice on 0064571 and of the top on 3ccb607; specification, Planned size |
| Withdrawn 256x256 macro | none | none in either synthesized netlist | `make check-withdrawn` |
| Static IR drop | 3% a rail (slice 1%, top 2%) | slice within its 1% (signoff ir item passes on this stop's slice); top 1.58% (VDD) and 1.53% (VSS) on 3a90c3a | runs/dacl_slice_keepout.rst; runs/pewsey_dacl_reflow.rst |
| `signoff` at both levels | SIGNOFF PASS | slice 28 passed, slack and electrical failed only on their pending rows (removed in 2bf328e); top SIGNOFF FAIL (24 passed; macros and record failed; slack, electrical and levels open) | runs/repair_rounds.rst; runs/pewsey_dacl_macro_clock.rst |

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
(`make handoff`), every sign-off item of the slice on its second-round database, the slice boundary in flat timing,
scan shift through every chain of both final netlists, the floorplan figures, the top's clock items (clock slew at TT
among them), and the SLVT share.

Open: the top's rebuild over the finished slice and its sign-off (hold on 8 scan links, one slew pin, the macros
item, and the check of the slice's level), flat timing on the new databases, and release 1.0, whose run is under
way. signoff/pending is empty at 2bf328e, so any of these that the release run does not close fails there and gets
its row back with the figure.

Known weaknesses:

- The session macros' address window has 27.9 ps of setup at the worst macro at global route, 2.1 ps short of the
  30 ps that the closure plan asks for.
- A `clk_core` reset alone while `cfg_ack` is high lets `cfg_ack` fall while `cfg_req` is still high and repeats
  the access (doc/design_review.rst, row 26). The top's unit testbench shows the documented outcome; the same bench
  fails on seeds 2 and 12 of 16 in its older block-replacement case, and CI runs seed 1.
- The slice's repair round with 10 ps and 10% margins did not settle in its detailed route, so the slice repairs to
  the limits and the top to the margins (runs/dacl_slice_keepout.rst).
- The repair rounds time the nets around the cells they try on placement estimates, which replace the extracted
  parasitics there, so each round's own figures can be a few ps off the extracted ones (runs/repair_rounds.rst).
- Most of the slice's hold buffers after the tree sit on scan links between registers of different gated trees.

## Using it

The test command is `make ci`. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the four-state reset check in Icarus, the unit testbenches of the slice and the top, the release set-up
and the withdrawn-shape check, synthesis of both levels, the slice's stages through detailed placement with the
floorplan and scan check, and `signoff run --early` on the placed slice and on the top's netlist. The two function runs
and the flow run go side by side. It ends with a line of passed and failed checks. `.ci/run` on a clean clone of
2bf328e with an empty HOME took 658 s, beside a layout run and a sign-off run on the same machine.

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
