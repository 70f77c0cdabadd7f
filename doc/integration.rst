Pewsey-DACL integration notes
=============================

Pewsey-DACL is delivered as one hardened top level, ``pewsey_dacl``, with its four rule slices (``dacl_slice``)
already placed inside it. This note is for the chip integrator. It covers the views, the pins, the clocks and the
memory release. Behaviour at the ports is specified in the interface document (Pewsey-DACL interface).

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/pewsey_dacl/`` and
``build/handoff/dacl_slice/``; ``make handoff-slice`` and ``make handoff-top`` build one level. None of these files
is committed. Each file is a copy of the stage output named in the last column, under ``build/phys/<level>/``, and
the stage's recipe in ``flow/route.mk`` makes it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File (``<level>`` is ``pewsey_dacl`` or ``dacl_slice``)
     - Corner or mode
     - Made by
   * - ``<level>.gds``
     - all
     - ``6_final.gds``: KLayout streams the final DEF with the cells' layouts; the top's stream merges the routed
       slice's, so it holds the four slices' layout
   * - ``<level>.lef``
     - all
     - ``6_final.lef``: ``write_abstract_lef`` in ``views.tcl`` on the final database; the slice's is the abstract
       that the top is placed and routed with
   * - ``<level>_slow.lib``
     - SS, 0.63 V, 100 C
     - ``6_final_slow.lib``: ``write_timing_model`` in ``views.tcl`` with the SS SPEF, a session of its own
   * - ``<level>_typ.lib``
     - TT, 0.70 V, 25 C
     - ``6_final_typ.lib``: the same with the TT SPEF
   * - ``<level>_fast.lib``
     - FF, 0.77 V, 0 C
     - ``6_final_fast.lib``: the same with the FF SPEF
   * - ``<level>.v``
     - all
     - ``6_final.v``: ``write_final.tcl``, without fill, taps and other cells that have no timing view
   * - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - SS, TT, FF
     - ``6_final_<corner>.spef``: OpenRCX in ``write_final.tcl``. The kit has one set of extraction rules, so the
       three files hold the same parasitics under the corner's name
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``func``, ``shift``
     - copies of ``constraints/<level>.<mode>.sdc``
   * - ``pewsey_dacl_north_pins.txt``
     - all
     - copy of ``flow/pins/north.txt``, the north edge's pin order from west to east (below)

Release 1.3 changes the register port by an ECO on the routed top, in a level folder of its own
(``build/phys/pewsey_dacl_eco/``). ``make handoff-eco`` builds the same files under the same names into
``build/handoff/pewsey_dacl_eco/``. Only three gates of the port and their nets differ from the release 1.2 top, and
``make route-eco`` also writes the layer-by-layer difference of the two streams
(``reports/6_final_xor.rpt``).

For software, the pins and the register map do not change. The handshake across a ``rst_core_n`` reset does, and
``cfg_rdata`` no longer loads at an edge where a ``rst_cfg_n`` reset holds ``cfg_ack`` low.
``cfg_ack`` rises once for each rising ``cfg_req`` and falls only after ``cfg_req`` has fallen, also when
``rst_core_n`` falls during the access, and no access is carried out twice. Whether an access made around such a
reset took effect follows from when its ``cfg_ack`` rose, before or after the clear sweep ended (interface
document, Resets and the handshake). A ``rst_cfg_n`` reset forgets the
handshake, and a request still held when it ends is taken as a new one.

In the layout, the ECO replaces the next-state gates of ``u_cfg_port.request_level`` and ``u_cfg_port.cfg_ack`` and
the gate that forms the enable of ``cfg_rdata``, at the west edge of the top, on the sites of fillers, and routes
their nets again. No other cell is moved or resized, no other wire changes, and the pins, the outline, the clock tree
and the scan chains stay as they are (runs/release_1.3.rst).

The timing views are written in one OpenROAD session per corner, from an SDC without a driving cell on any input,
because a session with several corners loaded gives the fast view the slow clock-to-output and hides hold misses
one level up. The top's session reads the slice's view of the same corner, and stops if any block instance has no
Liberty cell there, since the written model would leave out every arc through it. Each level's three views must
have the same pins and arc types (``reports/6_final_views.rpt``). The corners' voltages and temperatures are those of the kit's Liberty files.

The fakeram macros (the slice's rule banks and the top's session tables) have a single typical view, which the flow
and sign-off read at every corner with a 10% derate on its delays. Every timing figure on a path that starts or ends
at a macro pin, the macros' share of power, and the views' arcs to and from such paths rest on that view and are
estimates: the slice's bank read and write paths, and the top's session address window and way select.

Pins
----

The north edge faces the parser and the policer. Its 219 pins run from west to east in the order of
``flow/pins/north.txt``: ``req_valid``, ``req_data`` bit 0 to 183, ``req_ready``, then ``res_valid`` and ``res_data``
bit 0 to 31. We wrote that order from the two links as the interface document defines them (Lookup request, Result).
Each link starts with its valid pin and runs through its data from bit 0, so the request's fields lie from west to east
in the order of the request format (source MAC, VLAN, ingress port, source and destination address, protocol, source and
destination port, DSCP, tag), and ``req_ready`` closes the parser's group. The policer's group follows with
``res_valid`` and the result from the request tag up to the error flags. A parser or policer with its pins in the same
bit order meets these pins without crossings.

``flow/scripts/phys/top_pins.tcl`` reads the file and fails on any name that is neither a request nor a result pin.
It spreads the request pins over the west half at one pitch and starts the result pins at the center, beside the
result merge, at the same pitch, each on the nearest M5 track. The register port, clocks, resets and test pins go on
the west edge on M4, from north to south: clocks and resets, the register port, then the test pins. The stage fails
if the two orders together do not name every port of the top. In the first top placement at five lanes the north
pins came to a pitch of 1.344 um and the 131 west pins to 1.872 um (runs/pewsey_dacl_place.rst). To follow a
different neighbour, the file is edited and the flow rerun from its pin stage. Signals route up to M7, and M8 and M9
carry only power, with the supply pins on M9.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - As integration sees them
   * - ``clk_core``
     - 909 ps (1.1 GHz), on the west edge. Inside, a trunk runs along the north band to a root at its center and an
       H-tree reaches the slices. On the last routed top (commit 3a90c3a, runs/pewsey_dacl_reflow.rst) the insertion
       delay to the top's registers was 519.6 to 631.0 ps at SS, with a mean of 598.4 ps.
   * - ``clk_cfg``
     - 5 ns, asynchronous to ``clk_core``, with a small tree of its own near the west edge.
   * - ``rst_core_n``, ``rst_cfg_n``
     - Active low, one per domain. Each is asserted asynchronously and released through two flops of its own clock,
       so either may be asserted at any time and either may be used alone. Both must be asserted after power-up.
       ``req_ready`` falls with ``rst_core_n``, and after its release a clear sweep of the session tables holds
       ``req_ready`` low, for 259 cycles from the pin's rise in every bench run.
   * - ``scan_en``, ``test_mode``
     - Both 0 in functional use. In scan shift both are 1, both clocks run at 10 ns, and ``test_mode`` takes each
       reset pin past its synchronizer.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - Chains 0 to 3 are on ``clk_core`` in the top, chain 4 on ``clk_cfg``, and chains 5 + 4s to 8 + 4s in slice s.
       The slice chains are gated by ``scan_en`` at both ends, so ``scan_out`` bits 5 to 20 are 0 in functional use.

What the ports do in each reset, and when they meet, is in the interface document (Reset, Requests that meet). The
register port crosses into ``clk_core`` through two-flop synchronizers, with address, data and read data held in
registers. Each crossing is bounded by a maximum delay of one ``clk_core`` period and has no hold check, so the chip
can treat the two clocks as asynchronous.

Port budgets are those of the specification: request inputs 360 ps and ``req_ready`` 360 ps, result outputs
450 ps, the register port 2.0 ns in and out on ``clk_cfg``, the other ports 40% of their clock. The constraints
count them from the mean clock arrival at the port registers.

Supplies and IR drop
--------------------

The supplies come in through bump pads on M9, 16 um pads at a 50 um pitch for each rail. VDD pads sit over every
fourth VDD strap, from x = 10.36 um, and VSS pads 21.8 um east of them, in five rows from y = 25 um, which gives 50
pads a rail. The IR analysis feeds each pad at three points on its strap (``signoff/pewsey_dacl.toml``). Below the
pads, the top has an M8 and M9 mesh at a 12.5 um pitch and M7 straps at 5.4 um, which also cross the slices, and each
slice takes its supply from those straps onto its own M6 pins.

The static drop limit of 3% a rail is split between the levels, because a cell inside a slice sees the top's drop at the
slice's pins plus the slice's own. A slice may drop 1.0% from its pins, and the top 2.0% from the bumps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 36 42

   * - Level
     - Limit
     - Measured
     - Run
   * - Slice
     - 1.0%
     - 0.39%
     - slice sign-off run on commit 310fe2b (runs/dacl_slice_reflow.rst, figure in runs/dacl_slice_boundary.rst)
   * - Top
     - 2.0%
     - VDD 1.58%, VSS 1.53%, worst at ``u_slice1``, 146.35 mW in all
     - ``signoff run signoff/pewsey_dacl.toml --only power,ir,levels`` on the top of commit 3a90c3a over the slice of
       310fe2b (runs/pewsey_dacl_reflow.rst)
   * - Top, first grid
     - 2.0%
     - VDD 3.16%, VSS 2.74%, worst inside ``u_slice0`` and ``u_slice3``
     - top of commit 310fe2b, with M7 straps and the M8 and M9 mesh at twice today's pitches
       (runs/pewsey_dacl_route.rst)

The top's analysis counts each slice at the 30.18 mW of the slice's own run (workload activity at TT, with each rule
bank at 2.5 mW) and each session macro at 2.2 mW. These figures rest on the fakeram macros' typical views and the given
macro powers, so they are estimates. The top's worse rail and the slice's drop add to 1.97%, inside the 3%. Neither
level has been analysed at the current commit. The slice's straps moved onto M3 tracks after 310fe2b (commit 4d56368),
and the top has not been routed since 3a90c3a.

The new memory release
----------------------

The release withdraws ``fakeram7_256x256``, the shape that the first plan used for each session table. The installed
kit still holds its LEF, Liberty and two Verilog models. ``flow/scripts/setup_release.sh``, run by ``make platform``,
builds a copy of the ASAP7 platform in ``build/platform/asap7`` in which every file and folder is a link into the kit,
except that a folder holding one of the withdrawn views becomes a folder of links that leaves those views out. The
script then checks that no withdrawn view can be reached through any link. It builds the copy beside the old one and
swaps it in only when complete, and rebuilds it only when the kit's contents or the script change. Synthesis stops
without the copy, and every layout stage and both sign-off configurations read it, so nothing else in the release
changes for this design.

``flow/scripts/check_withdrawn.py`` fails when a netlist instantiates ``fakeram7_256x256`` or when the platform copy
still holds one of its views. Synthesis runs it on each netlist it writes, ``make check-withdrawn`` on both
synthesized netlists, and ``make signoff`` on both final netlists. CI also runs it on
``tests/cases/withdrawn_netlist.v``, where it must fail. On the synthesized netlists of commit 7709e77 it reports::

    pass build/synth/results/asap7/dacl_slice/base/1_2_yosys.v: no fakeram7_256x256
    pass build/synth/results/asap7/pewsey_dacl/base/1_2_yosys.v: no fakeram7_256x256

and on the bad case ``FAIL tests/cases/withdrawn_netlist.v: instance u_table of fakeram7_256x256``.

Rebanked session tables
-----------------------

With ``LANES`` at 5 each session table sits on two ``fakeram_256x128`` macros, two ways to a macro. Macro 0 of a table
holds ways 0 and 1 and macro 1 ways 2 and 3, with the lower way in bits 63:0. The top has four such macros and the
slices 20 rule banks, 24 macros as placed. Eight ``fakeram_256x64``, one way each, would have made 28, over the limit of
24 (Design review, row 3). At 3 or 4 lanes the RTL builds the eight-macro tables instead.

All four macros sample the bucket, hashed straight from the request pins, at the edge that takes the request, and
each returns two ways. The eight ways therefore arrive together, as they did from the single 256x256, and the tag
compare and way select run in the next cycle from the macro outputs. A session install is the only thing that
changes. Its macro holds two ways, so a write of half 1 reads the pair in one slot and writes it back with the new
way in a second. Each slot costs the lookups one acceptance edge, and a lookup taken between the two slots reads the
old pair.

The session stage stays one cycle because the policer's pipeline fixes the bounds of 16 and 19 cycles, and the one spare
cycle of those bounds has gone to the response stage in front of the merge (Pewsey-DACL specification, Pipeline). A
second session cycle would add a cycle to every latency and read the descriptor one edge later, so three lookups instead
of two would still be blind to admission. Counted at four rows each, three blind lookups put 9 cycles of wait ahead of a
one-row request, over the 6 that the bounds leave, and ``req_ready`` would drop under steady one-row traffic.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Latency
     - Bound
     - Measured
     - Run
   * - Blocks of up to 16 rules, worst
     - 16
     - 16
     - bench ``bursts`` and ``replace`` (``random`` 15, ``workload`` and the rest 10)
   * - 64-rule blocks, worst
     - 19
     - 19
     - bench ``sustain64``, ``bursts``, ``replace`` and ``cfg_reset``
   * - Blocks of up to 16 rules, idle
     - 16
     - 10
     - unit testbench of the top, "Idle latency: 9 + rows"
   * - 64-rule blocks, idle
     - 19
     - 13
     - the same

The worst figures are the bench's ``latency_16`` and ``latency_64``, the worst over each run, from ``tb/run_bench.sh``
on commit 7709e77 (12 of 12 runs pass). ``latency_16`` covers blocks of up to 16 rules, empty blocks and session
misses, and ``latency_64`` the 64-rule blocks. Every other lookup is held to its own bound but counts in neither. The
same runs sustained 1,000 one-row and 250 four-row lookups per 1,000 cycles (``workload``, ``sustain64``).

Neither bench prints the idle latency. The top-level bench fails any lookup that is answered sooner than an idle
engine would answer it (10 cycles for one row, 13 for four), and in ``workload``, with a one-row lookup taken every
cycle, no lookup took more than 10, so every one took exactly 10. The unit testbench of the top sends 24 lookups to
an idle engine, to blocks of 16, 10, 33 and 64 rules, empty blocks and misses, and fails unless each takes exactly
9 cycles plus its rows. It passed on the same commit. It also measured 997 one-row lookups in 1,000 cycles beside one
rule write and one session install, which is the three slots that they take.
