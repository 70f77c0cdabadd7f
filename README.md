# Pewsey-DACL

Pewsey-DACL is the per-user downloadable ACL engine of a campus access switch, shared by both ingress pipes. For each
packet it takes a 184-bit lookup request from the parser, finds the host ({VLAN, MAC}) in two d-left session tables,
reads the host's rule-block descriptor, compares the packet against up to 64 rules in four rule slices and returns the
action of the first match to the policer as a 32-bit result. The top level `pewsey_dacl` holds the session lookup,
descriptors, admission and merge, over four copies of the hardened rule slice `dacl_slice`. It is written in
SystemVerilog and built for ASAP7 at 1.1 GHz with ORFS synthesis and our own OpenROAD stages from the floorplan on.

![Routed top after the release 1.3 register port ECO (commit 4c561cd's make signoff, on a fourth machine's rebuild of release 1.2; runs/release_1.3.rst): the four slices along the south edge, the four session macros west in the north band, and the top's own cells in blue; fill is drawn faintly and the supply mesh is left out. The ECO's three gates lie at the west edge, about 193 um up](runs/pewsey_dacl_eco_routed.png)

**Status: release 1.2 is signed off at both levels; release 1.3, the register port ECO, is under way and not
signed off.** Release 1.2 (tag `v1.2`) was made from commit 348fb89 by one `make signoff` from a clean checkout with
an empty build folder, and the top's sign-off run was repeated once in the same clone (runs/release_1.2.rst). The
slice gives **SIGNOFF PASS** (30 items passed; setup +10.18 ps, hold +5.48 ps), and `signoff run --release` on it
passed too. The top gives **SIGNOFF PASS** under `signoff run --release` (setup +18.46 ps at SS, hold +2.08 ps), and
every own check passes: flat timing at SS and FF in both modes, scan shift through every chain of both levels, the
SLVT share, the floorplan figures and the withdrawn-shape check; the summary ends "sign-off summary: signed off".

Release 1.3 fixes two register port faults as an ECO on the routed release 1.2 top (`eco/register_port.patch`,
`make route-eco`): a `rst_core_n` reset alone while `cfg_ack` is high repeated the access, and `cfg_rdata` loaded at
the first edge of a `rst_cfg_n` reset that held `cfg_ack` low. The top's typical view now carries the slices' arcs.
On a fourth machine the base was rebuilt from an empty build folder (flow of commit 07b0493) and `make signoff` ran
in that build at commit 4c561cd (runs/release_1.3.rst, The current patch on a fourth machine). The ECO replaced
three gates, moved no cell, routed its 12 nets alone with no violation and left every other wire as it was; the GDS
differs from the base only inside the change's box. The slice gave **SIGNOFF PASS** under `--release` (30 items,
release 1.2's figures to the digit). The ECO'd top passed 30 items under `--release`, among them equivalence against
the patched RTL, `[frozen]` (three gates excepted), the gate-level bench with `core_reset_sweep` and
`cfg_reset_answer`, drc, lvs and slack (setup +17.01 ps, hold +2.03 ps at FF), and failed one, `record`: the
excepted endpoints rose from 4,590 to 4,654, since the read data's new reset term brings the 32 `cfg_rdata` D pins
under the `rst_cfg_n` exceptions in both modes. The figure was renewed with `signoff run --only exceptions
--record` (runs/signoff.csv), and the top's whole `--release` run, repeated on the same build at commit 2264b4d,
gave **SIGNOFF PASS** (31 items, 09:55 to 10:43 UTC); the project's summary over both levels and the own checks then reads
"signed off". This build was not made by one `make signoff` from a clean checkout, so release 1.3 is not released:
its own run and the tag are open.

## Targets and results

The ECO'd top of commit 4c561cd's `make signoff` (signoff `--release`, one item failed as above; flow reports of the
ECO level; own checks): setup +17.01 ps at SS, hold +3.26 ps at SS and +2.03 ps at FF, address window +28.14 ps of
setup and +5.95 ps of hold, clock slew 50.16 ps at TT, mean register latency 584.3 ps and skew 119.2 ps, static IR
drop 1.58% (VDD) and 1.53% (VSS), power 146.4 mW, 18,908 cells from synthesis and 17,418 logic cells, SLVT share
passed. The table below is release 1.2's, as signed off.

The picture is drawn from the DEF of the ECO'd top of commit 4c561cd's `make signoff`, with the supply straps left out (`make build/phys/pewsey_dacl_eco/6_final.png PHYS_IMAGE_STRAPS=`). Figures come from release 1.2 (commit 348fb89, runs/release_1.2.rst) where the row names it, from release 1.1 (commit 897043e, runs/release_1.1.rst) or release 1.0 (commit 2bf328e, runs/release_1.0.rst), or the run named otherwise.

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

Open: release 1.3 (runs/release_1.3.rst). Its RTL change and tests have landed and pass on the patched RTL
(commit 4308b74: 328 port mutants, 325 killed, 3 equivalent), and the ECO of the current patch has run with both
levels' sign-off runs as `make signoff` makes them (commit 4c561cd, above). The top's run failed only `record`,
whose figure has been renewed since, and the top's repeated `--release` run gave SIGNOFF PASS. Release 1.3's own
`make signoff` from a clean checkout has not run, and review rows 33 and 34 wait for it. The ECO's base cannot be release 1.2's own
routed top: that database is gone with the build folder that made it, routed databases are not committed, and the
top does not rebuild to release 1.2's figures (below). Nothing is in signoff/pending. The session macros' address
window (28.43 ps against the closure plan's 30 ps) is below, with what limits it.

Known weaknesses:

- The session macros' address window has 28.43 ps of setup at SS on the release 1.2 top, 1.6 ps short of the 30 ps
  that the closure plan asks for, with 6.18 ps of hold at FF on the same pins (runs/release_1.2.rst; 28.00 and
  5.75 ps in release 1.1). Three changes
  went at it (the sparse hash, the held cones, the macros' own clock driver; runs/pewsey_dacl_hash.rst,
  runs/pewsey_dacl_macro_clock.rst); what limits it is the macros' clock, 118.7 ps ahead of the registers' mean
  arrival that the port budget counts from, against three XNOR2 levels of the hash.
- In release 1.2, a `clk_core` reset alone while `cfg_ack` is high lets `cfg_ack` fall while `cfg_req` is still
  high and repeats the access (doc/design_review.rst, row 26). Release 1.3's ECO removes it; until that ECO is
  signed off, the release 1.2 top keeps the fault.
- The top's layout repeats exactly on one machine (a second detailed route of the rebuilt top wrote the same
  database byte for byte), but not across machines. Synthesis, placement, the clock tree and the first global route
  agree to the digit across two machines, and the slice repeats whole, but the top's routed wires differ, so a clean
  build of the top on another machine ends in a routed top of its own (setup +18.46, +11.83, +14.60 and +14.66 ps in four runs of the release 1.2 flow;
  runs/release_1.3.rst, Rebuilding the release 1.2 top). Release 1.3's ECO starts from the top that its own run
  builds, not from release 1.2's database.
- Mutant survivors of the ECO'd top's sign-off run in commit 6b05b85's build, as in the function run on 9115180
  (`signoff run signoff/pewsey_dacl_eco.toml`, control mutants 18 of 20): `rtl/dacl_slice.sv:424` (`lookup_result && last_result` stuck at 1, in `u_slice0.rsp_error`) and
  `rtl/dacl_regs.sv:226` (`state == SLOT` inverted, in `u_regs.slot_request`); at the slice, `rtl/dacl_slice.sv:424`
  in `rsp_row`. The first changes the slice's response fields only between answers, which at the top reach
  `res_data` only while `res_valid` is low, where the interface document (Ports) leaves it undefined; the second
  moves the second slot of a session write by one cycle, where the specification (Latency and throughput) fixes the
  slots' number and rate, not their spacing. The slice's `rtl/dacl_slice.sv:166` survivor is now killed by
  `ecc_sweep` (review row 31). The counter-write meeting is tested only in the top's unit testbench, which
  sign-off does not run.
- The bench's latency floor can fail a correct lookup. The model gives each lookup the most rows of its possible
  outcomes, and a lookup in a descriptor write's window whose old and new blocks give the same action has no
  alternative result, so the bench asks it for the new block's rows although the old block is allowed (interface
  document, Requests that meet). The `cfg_reset` case generated with seed 14 in place of its own seed 2 shows it
  on the release 1.2 RTL and on the release 1.3 patch alike: "record 977: latency 12 cycles, less than an idle
  engine's", the second lookup after a write that lengthens block 0 from 40 rules (two rows) to 64 (four), with
  the right result. The committed cases keep their seeds, and `cfg_reset_answer` starts with `cfg_reset`'s records.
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
both levels (the top's on the release 1.3 ECO copy of its RTL and bench, `signoff/pewsey_dacl_eco.toml`), the
four-state reset check in Icarus and the top's unit testbench on that copy, the slice's unit testbench, the release
set-up and the withdrawn-shape check, the bad inputs of the views checks and of the ECO stage's enable check
(`make check-views-bad check-view-arcs-bad check-eco-enable-bad`), synthesis of both levels, the slice's stages through detailed placement with the
floorplan and scan check, and `signoff run --early` on the placed slice and on the top's netlist. The two function runs
and the flow run go side by side. It ends with a line of passed and failed checks. `.ci/run` on a clean clone with an empty HOME took 546 s on 5bda5b4 with the machine otherwise idle,
658 s on 2bf328e and 744 s on 00f279d beside the release 1.0 run, 624 s on a8cdf0c beside the release 1.1 run (whose top repair round it pushed out of memory: run CI and `make
signoff` one at a time on a 47 GB machine), 542 s on a0e11a7 (10 of 10) with the machine otherwise idle, 820 s on 6b4fd58 (10 of 10) beside the release 1.2 run, whose top sign-off run lost its coverage bench build to it (signal 9), 488 s on 18a2cd0 (10 of 10) with the machine otherwise idle, 502 s on ed3e804 (11 of 11, the ECO copy's
step added) with the machine otherwise idle, 910 s on 4308b74 (13 of 13, the views checks added) beside the
slice's layout, 638 s on 4c561cd (14 of 14, the ECO's enable check added) beside the ECO stages, and 703 s on
dd95b8c (14 of 14) beside the ECO's bad-input checks.

Other targets: `make eco-source` (the release 1.3 patch applied to a copy of `rtl/` and `tb/` in `build/eco/`),
`make synth-eco` (that copy synthesized with the top's settings), `make bench` (all release 1.2 bench runs in
Verilator; `build/eco/tb/run_bench.sh` runs the ECO's), `make synth-slice synth-top`, `make phys-slice phys-slice-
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
| rtl/ | SystemVerilog as frozen at release 1.2, one module a file; rtl/macros/ holds our model of `fakeram7_64x256` |
| tb/ | Top-level testbench, four-state check, unit benches, cell and macro models for simulation (release 1.2's) |
| eco/ | The release 1.3 register port ECO as a patch to rtl/ and tb/, applied to a copy by `make eco-source` |
| designs/ | Source listings of the slice and of the ECO'd top (the top's own is design.json) |
| model/ | Python reference model and the case generator |
| tests/ | Generated cases and deliberate bad inputs (tests/cases), the floorplan check, the CI script, the ECO port's mutant script (tests/eco) |
| constraints/ | SDC by level and mode |
| flow/ | Release set-up, ORFS synthesis configurations, our layout stages and their make files |
| signoff/ | Sign-off configurations, locked limits, our own check scripts |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table and records, pictures |
