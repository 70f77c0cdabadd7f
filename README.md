# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns
the action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session
lookup, descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Placed top level: four slices along the south edge, session macros and logic in the north band](runs/pewsey_dacl_placed.png)

**Status: not signed off.** Both levels are placed at full size and meet the placed-timing target. Clock tree,
routing, GDS and the whole sign-off run are in progress and are listed below as open. The RTL has not changed since
commit dad7e5c, and every figure below comes from runs of that RTL on commits dad7e5c to c4e359b, as the Run column
says. Commit 24d5367 then spread the slice's placement (density 0.55) and tried a 30 ps minimum input delay on the
command inputs, which signoff's sdc check refuses, so it is back at 0 ps. The slice with 30 ps was rebuilt
through the clock tree (setup +3.05 ps, hold +6.01 ps, 803 hold buffers) and global routing (no overflow), and
stopped in the repair after global routing (runs/dacl_slice_route.rst). The placed figures below are from the earlier runs. signoff/pending lists every item
that the whole sign-off run fails today, with its cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice +25.3 ps, top -6.4 ps, placed with ideal clocks | runs/dacl_slice_five_lanes.rst, runs/pewsey_dacl_place.rst |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better | slice +6.2 ps, top -0.4 ps, placed with ideal clocks | same |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64` |
| SLVT share | at most 25% at each level | 0% (LVT and RVT only) | `make checks`, placed |
| Slice starting utilization | 48% | 48.03% | runs/dacl_slice_five_lanes.rst |
| Channels between slices | at most 12 um | 8.154 um | runs/pewsey_dacl_place.rst |
| Top outline | 2:1 | 504.36 x 252.18 um | same |
| Macros as placed | 20 to 24 | 24 (20 rule banks, 4 session) | `make check-floorplan` |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,108, top 17,719 (logic cells, ORFS) | runs/first_synthesis.rst |
| Withdrawn 256x256 macro | none | none in either synthesized netlist | `make check-withdrawn` |
| Static IR drop | 3% a rail (slice 1%, top 2%) | not run yet | open |
| `signoff` at both levels | SIGNOFF PASS | not run whole yet | open |

With 5 lanes (set by the nearest-size rule, runs/first_synthesis.rst) each session table sits on two
`fakeram_256x128` macros. The rebank keeps the session stage at one cycle, and the bench measured the latency bounds
above on the rebanked design. doc/integration.rst has the note on the rebank.

## What is closed and what is open

Closed, from the runs above: the specification and interface document, the reference model and its cases, the RTL at
both levels, the testbench with its twelve runs, mutants (slice 29 of 30, top 30 of 30) and coverage (99.6% of lines, 99.0% of branches) on the RTL, the release
set-up and the withdrawn-shape check, constraints for both modes at both levels, synthesis, and placement of both
levels within the placed-timing target.

Open: clock tree, routing, GDS and hand-off views from a routed database, the whole `signoff` run at both levels
(timing with extracted parasitics, power, IR drop, DRC and LVS), flat timing on routed data, the scan shift
simulation on final netlists, and RTL freeze. signoff/pending lists what fails today. Known weaknesses:

- The top's own placed timing, which reads each slice through its placed Liberty view, did not show the
  slice-to-merge path that flat timing found at -162 ps (runs/flat_timing_response_stage.rst). The cause is not
  found yet, so the top's view-based slack is not trusted until flat timing on routed data agrees with it.
- Four mutants survive, within the bars: an ECC_INJECT enable inverted at one bit position (slice), the slice's
  response fields loading while `rsp_valid` is low, which the top never reads (slice and top), and a one-cycle
  change in the spacing of the two slots of a session write, which the interface leaves free (top).
- The slice's global router sends nets of its full lane column round over the banks on M5 and M6 (one 55 um net
  took about 250 um), and the repair after it puts five wire buffers on such a route over a bank, where the placer
  cannot legalize them (DPL-0036). Most of the slice's 803 hold buffers after the tree
  sit on scan links between registers of different gated trees.
- The five-lane slice is congested in its lane column (global placement congestion 1.33), and its first detailed
  route needed many passes.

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
