# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed slice: three rule banks on the west edge, two on the east, the lanes in the column between them and the command logic above the east stack; cells, fill and straps are drawn, wires are not](runs/dacl_slice_routed.png)

**Status: not signed off.** Both levels now synthesize with the RTL's state encoding (0064571), which closed the slice's
RTL check, and the slice was placed, routed and signed off again on commit 310fe2b (runs/dacl_slice_reflow.rst): 24
checks pass, among them the RTL check, clocks, DRC, LVS, IR drop, equivalence and gate-level simulation; it misses setup
by 26.5 ps at SS (21 endpoints), 2 pins exceed the slew limit at SS, and its 4 scan outputs leave the chains' flops with
no buffer. A repair stage on the routed wires exists but is left out, since its detailed route stood at one violation.
The top was routed to GDS for the first time on the same commit (runs/pewsey_dacl_route.rst), with a clock tree rebuilt
to 593 ps of insertion (runs/pewsey_dacl_clock_htree.rst). Its first whole `signoff run` passes DRC, LVS, equivalence,
the RTL check, gate-level simulation, crossings, placement and routing among others, and power passes in a run of its
own once the settings name no bank power at the top; it misses hold by 67.3 ps at FF where the request pins reach the
session macros' addresses through the hash, setup by 8.5 ps on one path, slew on 9 pins, clock slew on the `clk_cfg`
tree, and 138 ports have no buffer; its static IR drop at the plan's bumps is 3.16% against 2%. The RTL last changed in
ffbfe79 (the read-back chain, same function). The figures below come from runs of commits ffbfe79 to 310fe2b, as the Run
column says.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice -26.5 ps routed (signoff, extracted); top -8.5 ps routed (signoff) | runs/dacl_slice_reflow.rst (310fe2b); runs/pewsey_dacl_route.rst (310fe2b) |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better | slice +3.0 ps routed (signoff, extracted); top -67.3 ps routed (signoff, at the session macros' addresses) | same |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64` |
| SLVT share | at most 25% at each level | slice 0%, top 2.58%, all 0.61% | `make checks CHECK_STAGE=final` on 310fe2b |
| Slice starting utilization | 48% | 48.08% | runs/dacl_slice_reflow.rst (310fe2b) |
| Channels between slices | at most 12 um | 8.370 um | top floorplan on 310fe2b |
| Top outline | 2:1 | 507.06 x 253.53 um | same |
| Macros as placed | 20 to 24 | 24 (20 rule banks, 4 session) | `make check-floorplan` |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,548, top 17,671 (logic cells, ORFS) | synthesis on 0064571; runs/first_synthesis.rst for the choice of `LANES` |
| Withdrawn 256x256 macro | none | none in either synthesized netlist | `make check-withdrawn` |
| Static IR drop | 3% a rail (slice 1%, top 2%) | slice 0.39%; top 3.16% (VDD) and 2.74% (VSS) at the plan's bumps, worst inside the slices | signoff on 310fe2b; top in a run of power and IR drop alone |
| `signoff` at both levels | SIGNOFF PASS | slice SIGNOFF FAIL (setup, slew, scan output buffers open); top SIGNOFF FAIL (hold, setup, slew, port buffers, clock slew open) | signoff on 310fe2b |

With 5 lanes (set by the nearest-size rule, runs/first_synthesis.rst) each session table sits on two `fakeram_256x128`
macros. The rebank keeps the session stage at one cycle, and the bench measured the latency bounds above on the rebanked
design. doc/integration.rst has the note on the rebank.

## What is closed and what is open

Closed, from the runs above: the specification and interface document, the reference model and its cases, the RTL at
both levels, the testbench with its twelve runs, mutants and coverage in the function checks of `make ci`, the release
set-up and the withdrawn-shape check, constraints for both modes at both levels, synthesis, placement, clock trees,
routing and GDS of both levels, the slice's RTL check and clock slew, and the checks that the whole signoff runs pass
(runs/dacl_slice_reflow.rst, runs/pewsey_dacl_route.rst). The scan shift simulation passes on the slice's final netlist
(4 chains, 3,559 flops) and the SLVT share is 0% in the slice, 2.58% at the top and 0.61% in all (`make checks
CHECK_STAGE=final` on 310fe2b).

Open, each with a row in signoff/pending: the top's hold at the session macros' addresses (-67.3 ps at FF), its one
setup path (-8.5 ps), 9 pins over the slew limit, 138 ports without a buffer, the `clk_cfg` tree's clock slew and the
static IR drop (3.16% against 2%); the slice's setup (-26.5 ps), 2 pins over the slew limit and its unbuffered scan
outputs; the repair stage on the routed wires (left out at both levels); flat timing on routed data (below); hand-off
views from the make file for the top; RTL freeze. Known weaknesses:

- Flat timing on the final netlists and SPEF (`make checks CHECK_STAGE=final`, 310fe2b) fails at SS: the slices' inner
  paths at -26.5 ps as alone, and paths from the top into slices 2 and 3 at -86.5 and -137.7 ps, where the register
  port's write data reaches slice 3 through a 59.5 fF net into a hold cell inside the slice (604 ps with the slew it
  gets). The top's own timing through the slices' Liberty views shows none of this, as with the slice-to-merge path
  before (runs/flat_timing_response_stage.rst), so the view-based slack is not trusted yet.
- The request pins reach the session macros' addresses through the hash in the same cycle, inside a window of about 200
  to 409 ps at SS that the derates on the top's 593 to 632 ps of clock insertion narrow; hold repair cannot pad the
  short paths without breaking the long ones (runs/pewsey_dacl_clock_htree.rst).
- The repair stage on the routed wires mended the slice's setup and slew on its own estimate, but its detailed route
  stood at one spacing violation on a net it had not touched (runs/dacl_slice_reflow.rst).
- Four mutants survive, within the bars: an ECC_INJECT enable inverted at one bit position (slice), the slice's response
  fields loading while `rsp_valid` is low, which the top never reads (slice and top), and a one-cycle change in the
  spacing of the two slots of a session write, which the interface leaves free (top).
- Most of the slice's hold buffers after the tree sit on scan links between registers of different gated trees.

## Using it

The test command is `make ci`. It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the four-state reset check in Icarus, the release set-up and the withdrawn-shape check, synthesis of both
levels, the slice's stages through detailed placement with the floorplan and scan check, and `signoff run --early` on
the placed slice and on the top's netlist. It ends with a line of passed and failed checks.

Other targets: `make bench` (all bench runs in Verilator), `make synth-slice synth-top`, `make phys-slice phys-slice-
views phys-top` (floorplan to detailed placement), `make route-slice route-top` (clock tree to GDS), `make checks` (SLVT
share, flat timing, scan shift, floorplan figures), `make handoff` and `make signoff`.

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
