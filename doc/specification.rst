Pewsey-DACL specification
=========================

Pewsey-DACL is the per-user downloadable ACL engine of the campus access switch, shared by both ingress pipes. For
every packet the parser sends a 184-bit lookup request. The engine finds the sending host in a session table, reads
that host's rule-block descriptor, compares the packet against the block's rules in four rule slices and returns the
first match to the policer as a 32-bit result. It runs at 1.1 GHz in ASAP7 and is built from SystemVerilog with
ORFS synthesis and our own OpenROAD stages from the floorplan on.

What the engine shows at its ports and registers is specified in the interface document (Pewsey-DACL interface).
This document covers how it is built: levels, clocks, pipeline, memories, floorplan, power and test.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``pewsey_dacl``
   * - Rule slice, hardened and placed four times
     - ``dacl_slice``, instances ``u_slice0`` to ``u_slice3``
   * - Lookup clock, 909 ps
     - ``clk_core``, at both levels
   * - Register-port clock, 5 ns, asynchronous to ``clk_core``
     - ``clk_cfg``, top only
   * - Resets, active low, one per domain
     - ``rst_core_n``, ``rst_cfg_n``
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 10 ns)

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain
(``dacl_reset_sync``). Behind it every register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``test_mode`` bypasses the synchronizer so that scan can drive the reset. The slices get the
synchronized ``rst_core_n``, retimed by a flop beside each slice. Only control state is reset.

The slice has the parameter ``LANES``. A lane is one rule bank and one comparator, a row is ``4 x LANES`` rules, and
a slice holds ``64 x LANES`` rules. The RTL works for 3, 4 and 5 lanes. The value is set from the first synthesis,
as the one whose slice cell count comes nearest the estimate of 23,000 cells. The slice came to 9,439, 12,100 and
13,751 cells at 3, 4 and 5 lanes, so this build has 5 lanes (runs/, first synthesis). A row is then 20 rules, a
block of up to 20 rules takes one row and a block of 64 rules four. Admission counts each lookup whose block is not
yet known at ``ceil(64 / (4 x LANES))`` rows. That is four rows at 4 and 5 lanes, where the rates and latency bounds
that the interface document gives for one-row and 64-rule lookups hold. At 3 lanes it is six, so one-row lookups are
taken two cycles in three (667 in 1,000 cycles), 64-rule lookups 167 in 1,000 cycles, and a 64-rule lookup is
answered within 21 cycles.

Planned size
------------

The plan estimated about 23,000 cells for a slice and 15,000 for the top's own logic, about 107,000 in all with four
slices. The design comes to about 71% of that. The figures below are logic cells as the size check counts them
(macros, buffers and tie cells aside), from ``flow/scripts/synth.sh`` on the RTL as it stands, which is the slice of
commit 0064571 and the top of 3ccb607. The script prints 15,457 cells in all for the slice and 19,011 for the top,
totals that also hold the macros, buffers and ties, and at the top the four slice instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Share of the estimate
   * - Slice, 5 lanes
     - 23,000
     - 14,548
     - 63%
   * - Top, own logic
     - 15,000
     - 17,522
     - 117%
   * - Four slices and the top
     - about 107,000
     - 75,714
     - 71%

The estimate was high because of the slice. Its cells sit mostly in the lanes, and a lane is mainly wide registers
(1,280 raw and 1,140 corrected bits a slice at 5 lanes) feeding four SEC-DED decoders and a rule compare. ASAP7 builds
the decoders and compares from XOR2, AOI and OAI cells, each of which does the work of several simple gates, so a
lane needs far fewer cells than the estimate allowed (runs/first_synthesis.rst). Five lanes is the largest slice that
the plan allows, and the nearest-size rule picked it, yet it is 8,452 cells short of the estimate. The top came out
above its own estimate. Of its 17,522 logic cells, 3,640 are flops, mostly the 64 descriptors with their counts, the
64 default actions and the issue queue. Nothing was padded to approach the estimates and nothing was cut to stay
under them. Every function of the interface document is in the RTL at full size.

Data path
---------

A request is taken into the request register beside the north pins. The session key is {VLAN, MAC}. Its two
bucket hashes are formed straight from the pins, so the four session macros sample their address at the same edge
as the request register. In the next cycle the eight ways are checked (valid, parity, tag) and the first hit is
selected. The cycle after that reads the block descriptor and the port's default action, counts the lookup against
its block and enters the issue stage.

The issue stage sends one row command a cycle to all four slices. A row command carries the packet key (110 bits:
addresses, protocol, ports, DSCP), the bank row, the number of lanes enabled in each slice, and first and last
flags. Each slice reads one word from each of its banks, corrects it, compares the packet with each lane's rule and
keeps the first event (a match or an uncorrectable rule) over the lookup's rows. At the last row it answers with the
first event's row offset, lane and action. The top merges the four answers, lowest row first, then slice, then lane,
and writes the result register beside the north pins.

Session hash
~~~~~~~~~~~~

The bucket of table t is key[7:0] XOR h_t, and h_t is a sparse linear hash of the tag key[59:8]. Tag bit b (0 to 51)
goes into bit b mod 8 of h_0 and into bit (b mod 8 + b div 8 + 1) mod 8 of h_1. In other words, h_0 is the XOR of
the tag's bytes and h_1 the XOR of tag byte q rotated left by q + 1. The interface document (Session lookup) gives
the byte form and a worked example.

Key[7:0] enters both tables unrotated and tag byte q is rotated by q + 1 in table 1 only, so every key bit has its
own pair of bucket bits and no two of the 60 key bits meet in both tables. Each key bit lands in exactly one bit of
each bucket, so the two buckets of a key always have the key's parity. The tag is still key[59:8], so bucket and tag
give back the whole key, and the install rule, latency and throughput are unchanged.

The tables were first hashed with two CRC-8s (polynomials 0x07 and 0x2F, MSB first over the tag). We changed the
hash because of the address window at the session macros. Those paths start at the request pins and reach the
macros' addresses through the hash within edge 0. The 909 ps cycle less the 360 ps input budget, 27 ps of setup
uncertainty, the macros' 50 ps of setup and about 30 ps of derate on some 600 ps of clock insertion leaves the
longest path about 440 ps. The shortest must take about 90 ps, for the macros' 50 ps of hold, 8 ps of uncertainty
and the same derate. The CRC put 24 to 33 key bits into each bucket bit, six levels of XOR2, and the top missed setup
by 29.8 ps and hold by 11.1 ps there (runs/pewsey_dacl_reflow.rst). The sparse hash puts 7 or 8 key bits into each
bucket bit, three levels (``python3 model/hash_study.py``).

The study measures how full the tables get before the first install that the install rule refuses, for both hashes
on six host populations. Each trial draws 2,049 distinct hosts and installs them in order until one is refused. The
figures are means over 50 trials with fixed seeds, from ``python3 model/hash_study.py``.

.. list-table::
   :header-rows: 1

   * - Hosts
     - CRC-8
     - Sparse hash
   * - Random keys
     - 1,359.9
     - 1,348.6
   * - Three vendors with sequential serial numbers, over four VLANs
     - 1,413.9
     - 1,391.0
   * - One VLAN and one four-octet prefix, random last two octets
     - 1,367.6
     - 1,362.1
   * - One MAC on many VLANs
     - 1,383.3
     - 1,400.7
   * - Random locally administered addresses, one VLAN
     - 1,365.4
     - 1,368.3
   * - Locally administered addresses on one VLAN and prefix, building 1 to 64 and port 1 to 48 in the last two
       octets
     - 1,400.0
     - 526.5

On the first five populations the sparse hash is within 23 hosts of the CRC, well inside the 2% of the 2,048 ways
(41 hosts) that we set as the bar. The model's self-test checks that bar on every run. The same check fails, as it
should, on the hash as first drawn (byte q rotated by q, so that key[7:0] and key[15:8] met in both tables), which
reaches 708.6 hosts on one VLAN and prefix against 1,367.6 (``python3 model/hash_study.py --first-drawn``).

The last population is a known limit. Such hosts differ only in the low bits of key[7:0] and key[15:8], and a sparse
hash sends each of those bits to a single bucket bit, so the hosts reach only a small part of each table. The tables
refuse the first of them at 526.5 hosts on average, against 1,400.0 with the CRC. A site that numbers its locally
administered addresses this way should vary the upper octets as well.

The bench run ``sessions`` installs 24 hosts of VLAN 100 with MAC 00:50:56:8a:NN:NN and looks them up. They share
one bucket of table 0 for every NN, so all but the first go to table 1. The same run also looks up the worked
example's host in each table in turn.

Pipeline
--------

Edges are rising edges of ``clk_core`` after the edge that takes the request, for a block of one row.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register loaded
   * - 0
     - top
     - Request register; session macros sample the bucket
   * - 1
     - top
     - Session result (hit, block pointer, parity error) after tag compare and way select
   * - 2
     - top
     - Issue register with the first row command; descriptor and default action captured for the packet
   * - 3
     - slice
     - Command register at the slice pins
   * - 4
     - slice
     - Bank samples the row address
   * - 5
     - slice
     - Raw bank word (256 bits a lane)
   * - 6
     - slice
     - Corrected rule (228 bits a lane) after SEC-DED decode
   * - 7
     - slice
     - Lane match after the rule compare
   * - 8
     - slice
     - Response register at the slice pins, after the first event over lanes and rows
   * - 9
     - top
     - Response stage, the four slice responses registered in front of the merge
   * - 10
     - top
     - Result register, after the merge over slices and the action select

An idle engine therefore answers in ``9 + r`` cycles for a block of r rows: 10 cycles for one row and 13 for four.
The latency bounds of 16 and 19 cycles leave each lookup a wait of up to 6 cycles in the issue stage, and admission
keeps the wait within that. The plan had one cycle of the bounds spare for a stage that layout might need, and the
response stage took it. Flat timing of the first placement showed why: from a slice's response register across the
spine and through the merge into the result register took about 990 ps against 833 ps available at the slow corner
(-162 ps from slice 0).

Nothing in the slice stalls, and the session stages can't stall because the macros can't hold a read. Every lookup
issues at least one row, and a session miss or an empty block issues a null row with no lanes enabled, so results
always leave in request order.

Admission
~~~~~~~~~

A lookup's row count is known only when its descriptor is read at edge 2, two edges after it was taken. When
``req_ready`` is computed for the next edge, the two lookups taken just before are still blind and are counted at
the longest block's rows (four with 5 lanes). With ``pend`` the rows waiting in the issue queue, ``a0`` the rows of
the lookup at the descriptor read, and ``a1`` and ``a2`` the blind counts, the wait of a lookup taken at the next
edge is at most::

    w = max(0, max(0, max(0, pend + a0 - 1) + a1 - 1) + a2 - 1)

and ``req_ready`` is loaded with ``w <= 6``. Two blind lookups behind an empty queue give ``w = 6``, so one-row
lookups are taken every cycle. Four-row lookups are taken every fourth cycle, and since ``w`` stays at least 0 the
issue stage never runs dry. A register access to the session tables or the rule banks takes one acceptance edge of
its own, and a rule access is counted as a one-row item. An exhaustive search of admission and issue
(``tb/unit/admission_search.py``) finds at most 6 rows ahead of any arriving lookup, at most 4 items queued and at most
9 lookups in flight, which size the queue and the per-block counts.

Block replacement
~~~~~~~~~~~~~~~~~

Every lookup carries its block pointer and generation from edge 2 to edge 10. A count of lookups in flight per block
goes up at edge 2 and down when the result leaves. A descriptor write moves the block's count into a drain counter
tagged with the block and its old generation, and is acknowledged when that counter reaches zero. Only one register
access runs at a time, so one drain counter is enough.

Memories and the new release
----------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Rule bank, one per lane
     - ``fakeram7_64x256``
     - 5 per slice
     - 33.25 x 46.8
   * - Two session ways, two tables of four ways
     - ``fakeram_256x128``
     - 4 at the top
     - see its LEF
   * - Withdrawn
     - ``fakeram7_256x256``
     - 0
     -

The new memory release withdraws the 256x256 shape that each session table was first drawn on. We rebanked each
table onto two ``fakeram_256x128`` macros, two ways a macro. All four macros are read at the same edge, so the read
latency and the lookup rate are those of the old shape. A session install is a read-modify-write of its macro in two
register-port slots, and a lookup between the two slots reads the old pair. With 5 lanes the design has 20 rule banks
and 4 session macros, 24 macros as placed. With 3 or 4 lanes the RTL puts one way in each of eight
``fakeram_256x64`` macros instead, which needs no read-modify-write.

The release set-up script builds a run-time copy of the ASAP7 platform under ``build/`` without the withdrawn
macro's views, and every flow step and the sign-off configuration use that copy. A netlist check finds no
``fakeram7_256x256`` in the synthesized and final netlists.

Each macro sits behind a wrapper (``dacl_rule_bank``, ``dacl_session_way``). The kit ships only an empty model of
``fakeram7_64x256``, so we wrote our own. The fakeram macros have one typical Liberty view, so every figure that rests
on them is an estimate, and their delays carry a 10% derate.

Error protection
~~~~~~~~~~~~~~~~

A rule word holds four (64,57) SEC-DED codewords, which correct one error and detect two in each codeword. A session
way carries even parity over its valid bit, tag and block pointer. A way with bad parity never hits, so a corrupted
way at worst turns a lookup into a miss, which takes the port's default action.

Port budgets
------------

The top's budgets are the specification's (interface document and the locked limits). The slice's are our own.
The top's issue register drives the slice pins, and the slice's response register drives the top's response stage,
so every slice port path is one register-to-register path split between the two levels. The slice registers each
input at its pins and drives each output from a register, so its share needs only a short wire, an output buffer and
hold buffers. The top's share holds the spine wire, up to about 300 um from the center of the north band to slice 0
or 3. We give the top 550 ps of the 909 ps cycle on every slice port, and the slice the rest (909 - 550 - 27 ps of
uncertainty = 332 ps). Flat timing of the first placement measured about 330 ps from a slice's response register to
its pin, inside that share.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Budget
   * - ``cmd_*``, ``reg_valid``, ``reg_word``, ``reg_wdata``, ``rst_core_n``
     - input delay 550 ps max, 20 ps min
   * - ``rsp_*``, ``reg_rdata``
     - output delay 550 ps max, 0 ps min
   * - scan ports in ``func``
     - 40% of the period

Because the register port is registered at the pins too, a rule word on ``reg_wdata`` reaches the slice's staging
register at the second edge after the top presents it. A write command presented in the same cycle writes its bank
at that same edge, from the staging register's old contents. The top must therefore present word 7 of a rule at
least one cycle before the write command, which its register block does. For the same reason ``reg_rdata`` shows a
read word two edges after ``reg_word`` selects it (the pin register, then the output register). The slice's unit
testbench checks both.

Slice boundary
~~~~~~~~~~~~~~

The slice's views are closed against a budget that the top must keep, in both directions, so that neither level pads
the same hold and no slew reaches a slice pin that the views do not show. Flat timing of the first full pass found
both faults (runs/pewsey_dacl_reflow.rst). The write data into slices 2 and 3 reached a hold cell placed right at the
slice's pin with 271 ps of slew, and took 494 ps through it, which the slice's views, timed with a BUFx2 at the pin,
did not show.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Where it is held
   * - Slew at every slice data input, SS
     - at most 100 ps
     - slice constraints (a BUFx2 into 12 fF beside the pin, 93 to 101 ps), and ``max_transition`` on every data
       input of the slice's timing views, which the top's repairs and sign-off hold the nets into a slice pin to
   * - Slew at every slice data input, FF, for hold
     - the least the top delivers
     - slice constraints (the BUFx2 alone, 5 to 9 ps at FF, below the least measured at the top, 11.7 ps)
   * - Minimum input delay of the command and register inputs
     - 20 ps after the slice registers' mean clock arrival
     - slice constraints
   * - First cell behind a slice input pin
     - a plain buffer, never a hold cell
     - port buffers at placement, and hold repair leaves every input port's net alone

The minimum input delay is the least arrival that the top's launching registers and spine give at any pin of any
of the four copies, counted from the copy's clock pin through its own insertion delay to its registers' mean
arrival. On the top of the first full pass (commit 3a90c3a over the slice of 310fe2b, flat timing with both
netlists and SPEF at FF) the least was 22.9 ps, at ``cmd_key[82]`` of slice 1. The other copies read 27.5, 46.8 and
63.8 ps, and at SS the least was 35.9 ps. We take 20 ps, so the slice pads hold only beyond what the top
guarantees, and the top's own hold repair at the slice pins keeps that guarantee, since the slice's fast view
carries the rest as its hold constraint.

The spine is the set of nets from the top's issue and register stages to the slice pins, up to about 300 um long. The
router may give any segment of it any signal layer, so its repeaters are placed at placement for the most resistive
one, M2 (0.046 kohm/um in the platform's figures, against 0.032 for the flow's default estimate and 0.019 on M5).
That pass times only the spine's nets, on M2's resistance and capacitance, against the 100 ps limit of the slice
views, and holds every other net. Global routing and the final report then list the slew at every slice data pin
(reports 5_grt_spine_slew.rpt and 6_final_spine_slew.rpt).

Clocking
--------

``clk_core`` enters on the west edge of the top. A trunk runs along the north band to a root at its center. From the
root an H-tree (a stem, two limbs and four twigs of equal length) reaches the slices' clock pins, and a tap feeds the
register tree, which is delayed until each slice's registers, behind the slice's own insertion delay, meet the top
registers' mean latency. The session macros' clock pins are joined to the register tree's leaf nets after the tree is
built, so that they are not put on a separate macro tree. ``clk_cfg`` has its own small tree near the west edge.
Leaf clusters of both trees stay within 25 um, since leaf nets are routed on M2 and M3. Clock gates
(``dacl_clock_gate`` around ``ICGx1_ASAP7_75t_R``, with SE on ``scan_en``) gate the descriptor and default-action
rows, the staging registers and the wide slice stages by stage valid.

The two clocks are asynchronous. The register port crosses them with a request level and an acknowledge level
through ``dacl_sync`` synchronizers, with address, data and read data held in registers of the sending domain and
qualified by the synchronized level. Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` of one
``clk_core`` period and has no hold check.

Floorplan
---------

The top is a 2:1 rectangle of 507.06 x 253.53 um. Its long north edge faces the parser and the policer, and carries the
request pins from the west end and the result pins from the center, in the parser's and policer's pin order
(flow/pins/north.txt: ``req_valid``, ``req_data`` bit 0 to 183, ``req_ready``, ``res_valid``, ``res_data`` bit 0 to 31).
The register port, clocks, resets and scan pins are on the west edge. The four slices stand in one row along the south
edge, 0 to 3 from west to east, at a pitch of 104.544 um with plain channels of 8.370 um. The north band above them is
103.41 um high. It holds the request register, the hash and the four session macros west of center, the descriptor
table, issue stage and result merge at the center, and the spine, which runs along the band and drops into each slice's
north pins. The session macros stand in two facing pairs, one pair a table, with their address pins toward the hash and
15.12 um gaps for the tag compare. The band, not the row of slices, sets the die height, since a 2:1 die on the row
alone would be 206 um high and leave 57 um for 84 um macros.

The slice is 96.174 x 145.800 um. Three banks stand on the west edge with their pins facing east, and two on the east
edge facing west, so every bank keeps a mirror image of the one orientation. Banks of a stack stand one row (0.27 um)
apart, since a bank's first read pin lies 0.048 um above its foot. The two bank stacks bound a center column of 25.326
um, in which each lane's decoder and comparator sit level with its bank's read pins, so the 256 read bits go straight
across. The stacking puts the five read-pin bands at different heights, because one bank's read pins fill every M4 track
over 12.3 um. The lanes hold 69% of the slice's cell area (1,713 of 2,495 um2 at the synthesis with the read-back
chain). At 48% starting utilization they need 3,568 um2, which the column gives over the full height (3,576 um2). The
command, key, response and staging registers and the first-match logic need 1,630 um2 and sit in the corner above the
east stack (1,574 um2) and a strip of 0.54 um along the north edge. The slice's pins are all on the north edge, over the
column and that corner. The lanes' corrected words reach the read-back register as a chain of partial ORs taken in the
order of the banks' heights, so one word, not one from every lower lane, climbs the column past each level of banks.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps at a
5.4 um pitch, which also cross the slices, and an M8 and M9 mesh at a 12.5 um pitch, fed from bump pads on M9 (16 um
pads at a 50 um pitch for each rail). Each slice draws about 30 mW through the M7 straps over it. At twice these
pitches the static drop at the slices was 3.2%. The static IR-drop limit of 3% a rail is shared as 1.0% in a slice,
fed at its pins, and 2.0% at the top. For the analysis each ``fakeram7_64x256`` adds 2.5 mW and each
``fakeram_256x64`` 1.4 mW.

The slice's M5 straps come in VSS and VDD pairs every 5.4 um, 0.12 um wide and 0.096 um apart, and each has a via
stack down to its rail every 0.54 um. A stack leaves a 0.090 um pad on M3, whose tracks lie at a 36 nm pitch. Both
straps' centres are placed on M3 tracks, six tracks apart, so that each pad blocks three tracks and three tracks pass
between the pads of a pair. With the centres 15 nm and 3 nm off the tracks, each pad blocked four, and the router
stood at one violation on M3 beside a VDD stack. With them on tracks it stood at three beside a VSS stack, where a
wire ran on the blocked track next to a pad (runs/dacl_slice_boundary.rst).

No cell is placed under a strap pair. A placement blockage covers each M5 strap and 0.108 um (two sites) on each side
over the rows, 570 um2 in all (overlaps counted twice) of the 5,215 um2 of core beside the banks, and it is removed
before the fill. Cell pins
so stay out from among the stack pads, and the slice's detailed route reached no violation at its 16th pass
(runs/dacl_slice_keepout.rst). The placer's density rises from 0.64 to 0.72 of the free area.

Test
----

Scan flops (``SDFHx*``) replace the flops after synthesis, and chains are stitched by location after global
placement by our own odb script. A chain never crosses a clock domain, so no lockup latch is needed. Each slice has
four chains and the top four on ``clk_core`` and one on ``clk_cfg``, each on its own pin. Synchronizer flops stay out
of the chains. In ``func`` both ``scan_en`` and ``test_mode`` are 0 by case analysis. In ``shift`` they are 1 and both
clocks run at 10 ns.

Verification
------------

A Python reference model (model/) implements the interface document and writes the directed cases, with their
expected results, into tests/cases/. The top-level testbench is self-checking, runs in Verilator at 909 ps and was
written from the interface document, not from the RTL. It tests the slices where they stand. Its runs measure the
latency of every lookup against ``15 + r`` cycles and the sustained rates at one and four rows.

RTL freeze
----------

The RTL was frozen at commit ffbfe79. From the freeze on, a change under rtl/ needs a reason from a sign-off report,
a review finding or a failing test, named in its commit and in its run record. The slice's RTL check closed with a
synthesis setting (``-nofsm``) and called for no change. One change has been made since, to the top only: the
session hash (see Session hash above), because the top's sign-off run missed setup by 29.8 ps and hold by 11.1 ps at
the session macros' addresses on the CRC's six XOR2 levels (runs/pewsey_dacl_reflow.rst). The slice's RTL is
unchanged since the freeze.
