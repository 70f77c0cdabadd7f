# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns
the action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session
lookup, descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed slice: three rule banks on the west edge, two on the east, the lanes in the column between them and the command logic above the east stack; cells, fill and straps are drawn, wires are not](runs/dacl_slice_routed.png)

**Status: not signed off.** The slice is routed to GDS for the first time (commit 3004b9c): after the read-back word
became a chain up the lane column (ffbfe79) and stacked banks stood one row apart (1278003), its detailed route finished
with no violation. In the first whole `signoff run` on it, 25 of the 34 checks pass (18 of them once their pending rows,
written before the slice was routed, are taken out, as signoff's own lines ask), DRC, LVS, IR drop, power, antenna,
equivalence, gate-level simulation, crossings, placement and routing among them; 4 are not applicable. It fails on setup
(-33.8 ps at SS, 38 endpoints), on data slew (22 pins over 320 ps at SS) and on one clock pin's slew at TT, and its RTL
check finds 5 registers whose next states differ from the RTL; each is a row in signoff/pending
(runs/dacl_slice_readback_chain.rst). The top is placed; its clock tree was tried once and needs less insertion delay
before its port budgets can close (runs/pewsey_dacl_clock_trial.rst), so it has no routed database yet. The RTL last
changed in ffbfe79 (the read-back chain, same function). The figures below come from runs of commits ffbfe79 to 3004b9c,
as the Run column says.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice -33.8 ps routed (signoff, extracted); top -3.64 ps placed with ideal clocks | runs/dacl_slice_readback_chain.rst (3004b9c); top placement on 02968d1 |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better | slice +0.4 ps routed (signoff, extracted); top 0.0 ps placed with ideal clocks | same |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64` |
| SLVT share | at most 25% at each level | 0% (LVT and RVT only) | `make checks`, placed |
| Slice starting utilization | 48% | 48.08% | runs/dacl_slice_readback_chain.rst (1278003) |
| Channels between slices | at most 12 um | 8.370 um | top floorplan on 02968d1 |
| Top outline | 2:1 | 506.52 x 253.26 um | same |
| Macros as placed | 20 to 24 | 24 (20 rule banks, 4 session) | `make check-floorplan` |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,786, top 17,719 (logic cells, ORFS) | synthesis on ffbfe79; runs/first_synthesis.rst for the choice of `LANES` |
| Withdrawn 256x256 macro | none | none in either synthesized netlist | `make check-withdrawn` |
| Static IR drop | 3% a rail (slice 1%, top 2%) | slice within its share (signoff `ir` passes); top not run | signoff on 3004b9c |
| `signoff` at both levels | SIGNOFF PASS | slice SIGNOFF FAIL (setup, slew, clock slew, RTL check open); top not run whole | signoff on 3004b9c |

With 5 lanes (set by the nearest-size rule, runs/first_synthesis.rst) each session table sits on two
`fakeram_256x128` macros. The rebank keeps the session stage at one cycle, and the bench measured the latency bounds
above on the rebanked design. doc/integration.rst has the note on the rebank.

## What is closed and what is open

Closed, from the runs above: the specification and interface document, the reference model and its cases, the RTL at
both levels, the testbench with its twelve runs, mutants (slice 29 of 30, top 30 of 30) and coverage (slice 100% of
lines and branches, top 99.6% of lines and 99.0% of branches) on the RTL of ffbfe79, in the function checks of `make
ci`, the release set-up and the withdrawn-shape check, constraints for both modes at both levels, synthesis, placement
of both levels, and the slice's clock tree, routing and GDS, with the checks that its first whole signoff run passes.

Open: the slice's setup, slew and RTL-check items and its hand-off views from the routed database; the top's clock
tree, routing and GDS and its whole `signoff` run; flat timing on routed data, the scan shift simulation on final
netlists, and RTL freeze. signoff/pending lists what fails today. Known weaknesses:

- The top's own placed timing, which reads each slice through its placed Liberty view, did not show the
  slice-to-merge path that flat timing found at -162 ps (runs/flat_timing_response_stage.rst). The cause is not
  found yet, so the top's view-based slack is not trusted until flat timing on routed data agrees with it.
- Four mutants survive, within the bars: an ECC_INJECT enable inverted at one bit position (slice), the slice's
  response fields loading while `rsp_valid` is low, which the top never reads (slice and top), and a one-cycle
  change in the spacing of the two slots of a session write, which the interface leaves free (top).
- The slice's routed setup miss (-33.8 ps) runs through a 105 ps delay cell that hold repair put on a match
  register's D input; the flow has no ECO round on the routed database yet.
- The slice's RTL check finds 5 registers of the first-match logic whose next states differ from the RTL. Its
  equivalence check between netlists passes; the difference is not studied yet.
- The top's clock reaches the slices about 300 ps after the root, so the register tap carries 23 delay buffers, and
  port paths pay the derates on about 870 ps of latency. Its repairs, with both corners in one session, also see a
  reference register about 100 ps off the mean at FF (runs/pewsey_dacl_clock_trial.rst).
- Most of the slice's hold buffers after the tree sit on scan links between registers of different gated trees.

## Using it

The test command is `make ci`. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset check in Icarus, the release set-up and the withdrawn-shape check, synthesis of both
levels, the slice's stages through detailed placement with the floorplan and scan check, and `signoff run --early`
on the placed slice and on the top's netlist. It ends with a line of passed and failed checks.

Other targets: `make bench` (all bench runs in Verilator), `make synth-slice synth-top`, `make phys-slice
phys-slice-views phys-top` (floorplan to detailed placement), `make route-slice route-top` (clock tree to GDS),
`make checks` (SLVT share, flat timing, scan shift, floorplan figures), `make handoff` and `make signoff`.

Tools: the `signoff` command, which is this project's sign-off and must be installed; OpenROAD and OpenSTA, Yosys
with `read_slang`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), GNU make and Python 3.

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
