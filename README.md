# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed top: the four slices along the south edge, the session macros west of center in the north band, and the M8 and M9 mesh over everything; cells, fill and straps are drawn, wires are not](runs/pewsey_dacl_routed.png)

**Status: not signed off.** The last routed and signed-off databases are the slice of commit 310fe2b and the top of
commit 3a90c3a, both SIGNOFF OPEN (runs/dacl_slice_reflow.rst, runs/pewsey_dacl_reflow.rst). Since then the top's
session hash has changed from a CRC-8 to a sparse linear hash (commit 3ccb607, a change after RTL freeze for the
top's address window), and the flow has a boundary budget between the levels, port buffers at placement, spine
repeaters and a slice grid with its M5 straps on M3 tracks (9c50cb4, 4d56368). These have been run to global route
only. The slice with the flow of 9c50cb4 reached +40.25 ps of setup and +6.04 ps of hold there and then stood at one
M3 violation beside a VDD via stack in detailed routing (runs/dacl_slice_boundary.rst). With the grid of 4d56368,
whose stack pads sit on the M3 tracks, setup at global route was -17.8 ps and the route stood at 3 violations beside
a VSS stack, so the via stacks in the slice's column are still open. The top with the sparse hash, over the slice of
310fe2b, reached +21.6 ps of setup at global route, with the worst slice-pin slew at 79.9 ps, but hold at the session
macros' addresses is -49.4 ps (runs/pewsey_dacl_hash.rst). The figures below name their runs and commits; those of
310fe2b and 3a90c3a are of the CRC design and the earlier flow.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 0 ps or better | slice -26.5 ps (signoff, extracted); top -29.8 ps (signoff, at the session macros' addresses) | runs/dacl_slice_reflow.rst (310fe2b); runs/pewsey_dacl_reflow.rst (3a90c3a) |
| Hold, FF, 8 ps (slice 6 ps more) | 0 ps or better | slice +3.0 ps; top -11.1 ps (signoff, at the session macros' addresses) | same |
| Setup and hold at global route, current design | not a target; the routed figures are | slice +40.25 and +6.04 ps; top +21.6 and -49.4 ps (over the slice of 310fe2b) | runs/dacl_slice_boundary.rst (9c50cb4); runs/pewsey_dacl_hash.rst (3ccb607 with the flow of 9c50cb4) |
| Slew at slice data pins | at most 100 ps at SS (specification, Slice boundary) | 79.9 ps worst of 668 at global route | runs/pewsey_dacl_hash.rst |
| Latency, blocks of up to 16 rules | at most 16 cycles | 16 (idle 10) | bench, all runs (3ccb607) |
| Latency, 64-rule blocks | at most 19 cycles | 19 (idle 13) | bench, all runs (3ccb607) |
| Rate, 16-rule blocks | 1000 per 1000 cycles | 1000 | bench `+test=workload` |
| Rate, 64-rule blocks | 250 per 1000 cycles | 250 | bench `+test=sustain64` |
| SLVT share | at most 25% at each level | slice 0%, top 3.14%, all 0.75% | `make checks CHECK_STAGE=final` on 3a90c3a (slice of 310fe2b) |
| Slice starting utilization | 48% | 48.08% | runs/dacl_slice_reflow.rst (310fe2b) |
| Channels between slices | at most 12 um | 8.370 um | top floorplan, unchanged since 310fe2b |
| Top outline | 2:1 | 507.06 x 253.53 um (128,555 um2) | same |
| Macros as placed | 20 to 24 | 24 (20 rule banks, 4 session) | `make checks CHECK_STAGE=final` on 3a90c3a |
| Cells (estimate) | slice 23,000, top 15,000 | slice 14,548, top 17,522 (logic cells, ORFS) | synthesis of the slice on 0064571 and of the top on 3ccb607; runs/first_synthesis.rst for the choice of `LANES` |
| Withdrawn 256x256 macro | none | none in either synthesized netlist | `make check-withdrawn` |
| Static IR drop | 3% a rail (slice 1%, top 2%) | slice 0.39%; top 1.58% (VDD) and 1.53% (VSS) at the plan's bumps, 146.35 mW | slice signoff on 310fe2b; top runs/pewsey_dacl_reflow.rst (3a90c3a) |
| `signoff` at both levels | SIGNOFF PASS | slice SIGNOFF OPEN (setup, electrical); top SIGNOFF OPEN (25 checks pass; setup, hold, slew, clock slew and levels open) | same |

With 5 lanes (set by the nearest-size rule, runs/first_synthesis.rst) each session table sits on two `fakeram_256x128`
macros. The rebank keeps the session stage at one cycle, and the bench measured the latency bounds above on the rebanked
design. doc/integration.rst has the note on the rebank.

## What is closed and what is open

Closed, from the runs above: the specification and interface document, the reference model and its cases, the RTL at
both levels (frozen at ffbfe79, with one change after it, the top's session hash in 3ccb607, doc/specification.rst),
the testbench with its twelve runs, mutants and coverage (99.6% of lines and 99.0% of branches at the top) in the
function checks of `make ci`, the release set-up and the withdrawn-shape check, constraints for both modes at both
levels, synthesis, placement, clock trees, routing, GDS and hand-off views of both levels (`make handoff`), the top's
power grid (static drop within 2%), its port buffers and its `clk_cfg` tree. The scan shift simulation passes through
every chain of both final netlists (4 slice chains, 3,559 flops; 21 top chains, 17,866 flops), and the SLVT share and
floorplan figures pass. `make signoff` rebuilds both levels, runs `signoff` and our checks, and writes
build/signoff/summary.txt.

Open, each with a row in signoff/pending: every layout figure of the current commit past global route, since
neither level has been routed with it. On the routed databases of 310fe2b and 3a90c3a the slice's setup (-26.5 ps),
2 slew pins and its unbuffered scan outputs, and the top's setup (-29.8 ps) and hold (-11.1 ps) at the session
macros' addresses, 6 slew pins on the command bus, clock slew of 62.1 ps on 4 pins, its check of the slice's level
and flat timing at SS are open. At global route the current top's hold at the session macros is -49.4 ps.

Known weaknesses:

- Flat timing on the final netlists and SPEF of 3a90c3a over the slice of 310fe2b fails at SS: the slices' inner
  paths at -26.5 ps as alone, and paths from the top into slices 2 and 3 at -122.3 and -176.4 ps, where the write
  data reached a hold cell at a slice pin with 271 ps of slew. The boundary budget of the specification (section
  Slice boundary) is meant to close this, and has not been measured by flat timing yet.
- At the session macros' addresses the window is set by the clock, not by the hash. At global route the sparse hash
  has 21.6 ps of setup, while hold needs about 50 ps more at FF, and the macros are clocked 114.6 ps after the
  launching reference register there. Our stages pick that reference before any parasitic estimate, where sign-off
  reads the parasitics first, so the repairs do not see the input budgets as sign-off does
  (runs/pewsey_dacl_hash.rst).
- The slice's detailed route and its repair round stood at one M3 violation beside the VDD via stacks, whose pads lay
  15 nm off the M3 tracks. With the grid of 4d56368, which centres them on tracks, the route stood at 3 violations
  beside a VSS stack (runs/dacl_slice_boundary.rst). Fewer stacks or a keep-out for cells under the straps are next.
- In CI on 9c50cb4 the bench killed 100% of the top's mutants and 96.7% of the slice's, within the bars.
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
