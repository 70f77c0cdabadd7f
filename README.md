# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed top of this stop: the four slices along the south edge, the four session macros west in the north band, and the top's own cells in blue; fill is drawn faintly and the supply mesh is left out](runs/pewsey_dacl_routed.png)

**Status: not signed off.** Both levels were routed with the flow of this stop: the slice of commits 7709e77 and
51eb2c0, and the top of 25257a5 over that slice. The slice's sign-off run is SIGNOFF OPEN on two small misses,
setup -0.29 ps on one endpoint and two pins 2.8 and 3.8 ps over the 320 ps slew limit, with every other item passing,
DRC, LVS, IR drop, clocks and routing among them (runs/dacl_slice_keepout.rst). The top's final flow report reads
+21.52 ps of setup at SS and -5.53 ps of hold at FF, on scan links only, with one pin 0.18 ps over the slew limit
(runs/pewsey_dacl_macro_clock.rst). The top's sign-off run on that database, over the finished slice, meets setup
at every corner and misses hold by at most 5.5 ps at FF on 8 scan links (``SI`` pins) and slew by 0.2 ps on one pin;
its clock items, with the clock slew at TT, now pass. The macros item fails because the top was built over an
abstract of the slice written before the slice's repair round and fill, which differs from the finished slice's
abstract in 12 obstructions; `make` builds the top over the finished slice. DRC, LVS, IR drop and routing pass, and
the run ends SIGNOFF FAIL with 24 items passed (failed: macros, record, and clocks only for its pending row, removed
since; open: slack, electrical, levels). Flat timing at SS on both final netlists
and SPEF now passes across every slice boundary (worst +16.0 ps into slice 3, where it was -176.4 ps) and fails
only inside the slices, on the slice's own -0.3 ps. The via stacks that stopped the slice's detailed route are
closed by keep-outs over the M5 straps, and the session macros' address window by the macros' clock.

## Targets and results

Figures of this stop come from the slice of 51eb2c0's flow and the top of 25257a5, run in this order. Those of
310fe2b and 3a90c3a are of the CRC design and the earlier flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice -0.29 ps (signoff, 1 of 8,460 endpoints); top met (signoff), +21.52 ps in the flow report | runs/dacl_slice_keepout.rst; runs/pewsey_dacl_macro_clock.rst |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better | slice +6.44 ps (signoff); top -5.53 ps (signoff, 8 of 8,548 endpoints, scan links) | same |
| Session macros' address window | 30 ps of setup at SS after hold repair | +27.9 to +30.8 ps of setup, hold -1.5 to +3.7 ps, at global route | runs/pewsey_dacl_macro_clock.rst (25257a5) |
| Slew at slice data pins | at most 100 ps at SS (specification, Slice boundary) | 89.6 ps worst of 668 on the routed top | runs/pewsey_dacl_macro_clock.rst |
| Slew limit | 320 ps at SS | slice 2 pins at 323.8 and 322.8 ps; top 1 pin at 320.2 ps (signoff) | same as setup |
| Flat timing, func and shift | 0 ps or better across and inside the slices | func SS: across every boundary met (worst +16.0 ps), inside each slice -0.3 ps; func FF, shift SS and FF: pass | `make checks CHECK_STAGE=final` on this stop's databases |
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
| `signoff` at both levels | SIGNOFF PASS | slice SIGNOFF OPEN (slack, electrical, 27 passed); top SIGNOFF FAIL (24 passed; macros and record failed; slack, electrical and levels open) | runs/dacl_slice_keepout.rst; runs/pewsey_dacl_macro_clock.rst |

With 5 lanes (set by the nearest-size rule, runs/first_synthesis.rst) each session table sits on two `fakeram_256x128`
macros. The rebank keeps the session stage at one cycle, and the bench measured the latency bounds above on the rebanked
design. doc/integration.rst has the note on the rebank. Figures that rest on the fakeram macros' single typical view
are estimates.

## What is closed and what is open

Closed, from the runs above: the specification and interface document, the reference model and its cases, the RTL at
both levels (frozen at ffbfe79, with one change after it, the top's session hash in 3ccb607), the testbench with its
twelve runs, mutants and coverage in the function checks of `make ci`, the release set-up and the withdrawn-shape
check, constraints for both modes at both levels, synthesis, placement, clock trees, routing to 0 violations at both
levels, GDS and hand-off views (`make handoff`), the slice's DRC, LVS, IR drop and clocks in sign-off, the slice
boundary in flat timing, scan shift through every chain of both final netlists, the floorplan figures, the top's
clock items (clock slew at TT among them), and the SLVT share.

Open, each with a row in signoff/pending: the slice's setup (-0.29 ps) and 2 slew pins; the top's hold on scan links
at FF, one slew pin and its macros item (the slice abstract it was built over); flat timing inside the slices (the
slice's own -0.3 ps); the top's check of the slice's level, which follows the slice's SIGNOFF PASS; and release
1.0. The next step is a threshold-voltage swap on each routed database for the last few picoseconds and slew pins,
which needs no new wires.

Known weaknesses:

- The top was placed and routed over views of the slice written from the slice's detailed route, before its repair
  round had finished; the top's sign-off run read the finished slice. `make` builds the top over the finished slice,
  so a release run can differ from these figures by the repair round's effect on the slice's boundary timing.
- The session macros' address window has 27.9 ps of setup at the worst macro at global route, 2.1 ps short of the
  30 ps that the closure plan asks for.
- A `clk_core` reset alone while `cfg_ack` is high lets `cfg_ack` fall while `cfg_req` is still high and can repeat
  the access (doc/design_review.rst, row 26). No bench run covers it.
- The slice's repair round with 10 ps and 10% margins did not settle in its detailed route, so the slice repairs to
  the limits and the top to the margins (runs/dacl_slice_keepout.rst).
- Most of the slice's hold buffers after the tree sit on scan links between registers of different gated trees.

## Using it

The test command is `make ci`. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the four-state reset check in Icarus, the release set-up and the withdrawn-shape check, synthesis of both
levels, the slice's stages through detailed placement with the floorplan and scan check, and `signoff run --early` on
the placed slice and on the top's netlist. It ends with a line of passed and failed checks.

Other targets: `make bench` (all bench runs in Verilator), `make synth-slice synth-top`, `make phys-slice phys-slice-
views phys-top` (floorplan to detailed placement), `make route-slice route-top` (clock tree to GDS), `make checks` (SLVT
share, flat timing, scan shift, floorplan figures), `make handoff` (build/handoff/) and `make signoff`, which runs
outside CI and writes build/signoff/summary.txt.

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
