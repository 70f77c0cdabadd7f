Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each row is a fault they showed with a concrete case. Rows 14 to 17 come from a second reading of the plan,
rows 18 to 21 from the review of the plan's changes after the first full pass, and rows 28 to 30 from the review of
the release 1.3 register port ECO. Rows 31 to 34 are items raised on release 1.2. The bench runs are named by their
``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``req_valid`` held high on 64-rule blocks, a credit queue of eight lets seven lookups wait ahead and
       latency reaches about 40 cycles against 19. Three 64-rule lookups from idle give 22 cycles for the third.
     - high
     - Idle latency cut to 9 and 12 cycles (10 and 13 once the response stage of row 16 was added). Admission by
       issue rows, with ``req_ready`` from a register, high only if the next lookup waits at most 7 cycles (now 6),
       counting the two blind lookups at four rows each.
     - Runs ``sustain64``, ``bursts`` (64, 64, 64 and 64, 64, 16 from idle, random mix at full load). Every latency
       is asserted against its bound.
   * - 2
     - Rule writes taken from the issue stage under full-rate 16-rule traffic build a backlog, and latency settles
       near 18.
     - medium
     - Every register access to sessions or rules takes a slot through admission.
     - Run ``rulewrites``: a 16-rule block installed under sustained 16-rule traffic, latency asserted, and the
       lookups lost in the register window equal to the slots taken.
   * - 3
     - At 5 lanes there would be 28 macros against 20 to 24. At 3 lanes a 16-rule block takes two rows, which halves
       the 16-rule rate.
     - medium
     - The nearest-size rule stands. At 5 lanes the session tables move to ``fakeram_256x128``. At 3 the 16-rule rate
       target is listed as missed. The rule picked 5 lanes, with 24 macros and the slice's fifth bank on the west
       edge.
     - First-synthesis record in runs/ with the counts at 3, 4 and 5 lanes. The floorplan check counts macros.
   * - 4
     - With every row in use, replacing a block has no free rows, and a rewrite in place lets a lookup see a new rule
       0 with an old rule 1.
     - low
     - Software keeps free rows for the largest block (interface document, Replacing a block under traffic).
     - Run ``replace``: table nearly full, a live block replaced under traffic, every result equal to the old or the
       new block.
   * - 5
     - Register-port pins captured by ``clk_core`` registers would carry a 2.0 ns input delay against a 909 ps bound.
     - high
     - Every register-port pin is registered on ``clk_cfg``, and the crossing is register to register.
     - ``signoff run --early`` on the top's synthesized netlist.
   * - 6
     - ``rst_cfg_n`` pulses during a descriptor drain, and a read is raised in the first cycle after. The core sees one
       long request and acknowledges the read with the write's data.
     - high
     - The core finishes every access it starts and exports a busy level. The ``clk_cfg`` side forwards a request
       only out of reset and with busy low. The drain counter is tagged with its block.
     - Run ``cfg_reset``.
   * - 7
     - ``req_valid`` held high while ``rst_core_n`` is low, and a credit count reset to empty, take requests that are
       then dropped.
     - medium
     - ``req_ready`` is the ready register gated by the asynchronously asserted reset-synchronizer output, and stays
       low through the clear sweep.
     - Run ``core_reset``, and the bench's check that nothing is taken while the reset is low.
   * - 8
     - A session miss or an empty block issues no row, so the in-order merge waits forever or answers out of order.
     - medium
     - Every lookup issues at least one row. A miss or an empty block issues a null row with the default action.
     - Run ``bursts``: 64-rule hits, misses and empty blocks back to back, order checked.
   * - 9
     - A descriptor with base 62 and length 64 wraps into another block, lengths 65 to 127 fit the field, and a rewrite
       with the same generation never drains.
     - medium
     - Such writes are refused with a status bit. The generation is the hardware's and advances on every write.
     - Run ``regmap`` (62, 64), (0, 65), (0, 127) refused and (60, 64) accepted. Run ``replace`` rewrites a live
       descriptor unchanged under traffic.
   * - 10
     - At 100 x 130 um the slice's center column would be 78 to 83% full before scan, clock tree and hold buffers.
     - medium
     - Slice outline rederived from the synthesized area and the split between lanes and the rest.
     - Floorplan check in CI and the slice's placement density picture in runs/.
   * - 11
     - The plan read the size ceiling as twice the estimate.
     - low
     - No fault in the limits. The locked cell counts are twice the estimates, and sign-off allows 1.5 times those.
     - ``signoff`` size check at the first synthesis.
   * - 12
     - A slice closed at +2 ps of hold reads -2 to -4 ps in flat timing.
     - low
     - Each slice is closed with 6 ps of extra hold margin at the fast corner.
     - Flat timing of the top with every slice's netlist and parasitics.
   * - 13
     - Session macros power up with random contents, so a lookup can hit a random valid way.
     - medium
     - A clear sweep writes every way invalid after ``rst_core_n`` is released, with ``req_ready`` low until it ends.
     - The bench checks the sweep length and the first lookup after it (runs ``core_reset`` and every run's start).
   * - 14
     - After reset every lookup takes its port's default action, but the plan gave that table no reset value, so
       packets could get random actions until software has written 64 entries.
     - high
     - Every default action resets to 0x00, the policer's deny, also on a reset of ``clk_core`` alone. The table's
       clock gates are open during reset.
     - Runs ``regmap`` (reads after reset) and ``core_reset`` (lookups after the reset get 0x00).
   * - 15
     - A host installed twice with different block pointers makes an AND-OR way select return the OR of the two
       pointers.
     - high
     - Way select is a fixed priority, table 0 ways 0 to 3 and then table 1, and software updates a host in place.
     - Run ``sessions``: duplicates with different pointers.
   * - 16
     - The slice port budgets assumed spine registers that the pipeline does not have. From slice 0 the response
       crosses about 190 um and climbs 150 um into the merge and the result register in one cycle.
     - medium
     - Flat timing of the first placement confirmed it (-162 ps at the slow corner). The spare cycle became a response
       stage in front of the merge, and the allowed wait dropped from 7 to 6, so the bounds of 16 and 19 cycles hold
       and one-row lookups are still taken every cycle. The command side needs no stage.
     - Flat timing across the levels (``make checks``), and every bench run's latency assertions.
   * - 17
     - The nearest-size rule for ``LANES`` can pick 3 lanes, which misses the 16-rule rate and the 64-rule latency.
     - medium
     - None in the design. The rule stands. At the first synthesis it picked 5 lanes (9,439, 12,100 and 13,751 cells
       at 3, 4 and 5), which meets every rate and latency target, so the case does not arise in this build.
     - First-synthesis record in runs/, and the bench's rate and latency figures at 5 lanes.
   * - 18
     - The sparse session hash as first drawn rotated tag byte q by q in table 1, so key[7:0] and key[15:8] entered
       both tables unrotated and key bits r and r + 8 met in bucket bit r of both. Hosts of VLAN 100 with MAC
       00:50:56:8a:NN:NN then share one bucket pair for every NN, and the ninth is refused with the tables nearly
       empty. One VLAN and prefix with random last octets was refused at 708.6 hosts against 1,367.6 for the CRC.
     - high
     - Tag byte q is rotated by q + 1 in table 1, so no two key bits share a bucket bit in both tables. Five of the
       study's six populations are within 2% of the ways of the CRC. Locally administered addresses numbered by
       building and port stay weak (526.5 against 1,400.0) and are stated as a known limit (specification, Session
       hash).
     - ``python3 model/hash_study.py`` (``--first-drawn`` for the old figures). The model's self-test checks all key
       bit pairs, at most 8 key bits a bucket bit, the 2% bar (seen to fail on the hash as first drawn) and the
       interface document's worked example. Run ``sessions`` looks up 24 such hosts and the worked example in each
       table.
   * - 19
     - The slice's hold at FF was to be timed with the same 100 ps input slew as its setup at SS. At FF a top cell
       beside the pin gives 10 to 20 ps, and a BUFx2 into 2.9 fF takes 16.7 ps there against 29.7 ps at 100 ps, so
       the slice would count 10 to 13 ps of delay that flat timing does not find, more than its 6 ps of extra hold
       margin.
     - high
     - The slice times setup with a BUFx2 into 12 fF beside each data pin (93 to 101 ps at SS) and hold with the
       BUFx2 alone (5 to 9 ps at FF, below the least the top delivered, 11.7 ps). Its minimum input delay is 20 ps
       after its registers' mean clock arrival, the least the top gave over four copies at FF (22.9 ps), and no
       hold cell stands on a slice pin (specification, Slice boundary).
     - Flat timing at FF on the final netlists and SPEF (``make checks CHECK_STAGE=final``), with the worst path
       across each slice boundary against the slice's own figure. Not yet run on a top built over a slice of these
       constraints.
   * - 20
     - The address select's own select lines were left out of the hold rule. A select flop at FF has 20 to 25 ps
       of clock-to-output plus one mux against 50 ps of macro hold, so padding for it on the shared address nets
       would add 45 to 65 ps to every hash path at SS.
     - medium
     - Hold repair leaves the session macros' address nets alone (``PHYS_HOLD_HELD_PINS``), so the select lines,
       the sweep counter and the key register are padded on their own nets ahead of the select.
     - Hold and setup reports at the session macros' addresses after each repair (runs/pewsey_dacl_hash.rst: every
       hold miss at global route comes from a request pin through the hash, none from the select's other inputs).
       The cells on each address net are not listed yet.
   * - 21
     - Spine repeater spacing assumed M5 and M6. The router can put a spine segment on M2 (0.046 kohm/um against
       0.019 on M5), and a BUFx4 every 100 um then gives about 120 ps at the far end against the 100 ps budget.
     - medium
     - The spine's nets are buffered at placement on M2's resistance and capacitance against the 100 ps limit of the
       slice views, with every other net held for that pass.
     - Slew report on every net into a slice pin at global route and on the final wires (5_grt_spine_slew.rpt,
       6_final_spine_slew.rpt): at global route the worst of 668 pins read 79.9 ps (runs/pewsey_dacl_hash.rst). The
       final report of such a top has not been run yet.

Closure items
-------------

The first full pass left four classes of miss, each closed or followed here with the run that covers it. Two further
weaknesses were found while the interface document's table of requests that meet was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Miss or weakness
     - Severity
     - Fix
     - Covered by, and state
   * - 22
     - Session macros' address window: setup -29.8 ps at SS and hold -11.1 ps at FF (3a90c3a).
     - high
     - Sparse hash (row 18). The tree stages read the SDC on estimated wires. No register on a branch net of the
       tree, and the session macros' buffers on a driver of their own. The hash and select are held for hold
       repair, so each request path is padded on its own branch.
     - runs/pewsey_dacl_macro_clock.rst: at global route the address window is +27.9 to +30.8 ps of setup and -1.5
       to +3.7 ps of hold, where it was -69.4 ps of hold. Release 1.0 (runs/release_1.0.rst): setup +14.41 ps at SS
       over all paths in sign-off; the window itself was not reported separately. Closed for setup and hold.
   * - 23
     - Slice boundary: flat timing -122.3 and -176.4 ps into slices 2 and 3 at SS (3a90c3a).
     - high
     - Boundary budget in both directions (rows 19 and 21, specification, Slice boundary), and the shift mode's
       minimum input delay on the command inputs as in function.
     - Flat timing on the sign-off netlists and SPEF in release 1.0 (``make checks CHECK_STAGE=signoff``): every
       boundary met at SS and FF in both modes, worst +11.0 ps into slice 3. Closed.
   * - 24
     - Spine slew (6 pins at 351 ps) and clock slew at TT (62.1 ps on 4 pins).
     - medium
     - Spine repeaters at placement on M2 (row 21), clock leaves over 70 ps at SS upsized after global routing.
     - Release 1.0: spine report worst 81.9 ps; clock slew at TT 54.9 ps at the top and 43.6 ps in the slice
       (sign-off clocks item passes). Closed.
   * - 25
     - Slice setup -26.5 ps and 2 slew pins, with the repair round's route standing beside the M5 via stacks.
     - high
     - Keep-outs over the M5 straps, 40 ps of setup margin at global route, port buffers at placement, and a
       repair round that resumes in a new session after ``DRT-1231``.
     - runs/dacl_slice_keepout.rst, runs/repair_rounds.rst: with a second repair round on the first round's
       extracted wires the slice gives SIGNOFF PASS in release 1.0 (setup +10.18 ps, hold +5.48 ps, no slew pin).
       Closed; release 1.1 gives the slice SIGNOFF PASS again with the same figures. The top's scan links that miss
       hold are the open item of this class: 3 links by up to 8.10 ps in release 1.0, 2 links by 0.49 ps at FF in
       release 1.1 (runs/release_1.1.rst), and the slack item passes on a copy of the release 1.1 top after a third
       round with a 2 ps scan-link margin (runs/repair_rounds.rst, not a full sign-off run). In the release 1.2 run of
       348fb89, with the 2 ps margin on register data inputs and scan links in every round, the top's slack item
       passes (hold +2.08 ps, setup +18.46 ps), and the top gives SIGNOFF PASS under ``--release``
       (runs/release_1.2.rst). Closed.
   * - 26
     - A ``clk_core`` reset alone while ``cfg_ack`` is high: ``cfg_ack`` falls while ``cfg_req`` is still high,
       and an access still requested after the clear sweep is carried out and acknowledged a second time.
     - medium
     - Release 1.3, as an ECO on the routed release 1.2 top (``eco/register_port.patch``): in ``dacl_cfg_port`` the
       request level falls when the acknowledge is answered, and ``cfg_ack`` holds until ``cfg_req`` falls. No
       register is added, and the ``clk_core`` side is unchanged. The release 1.2 RTL stays in ``rtl/``, frozen.
     - Rows 28 to 30 for the outcome. Before the ECO, the top's unit testbench checked the release 1.2 outcome in
       "Core reset while cfg_ack is high or on its way", and passed whole on seeds 1 to 16 once its older case
       "Replacement of block 6" was reworked: that case counted a result as old only if its lookup was taken after
       the bench marked the block as replaced, so on seed 2 it had nothing to drain. It now sends only hosts of the
       replaced block; a scratch copy whose drain counter takes half the block's count fails it on all 16 seeds
       (seed 1: "descriptor write acknowledged at cycle 24639, old result at 24651").
   * - 27
     - The slice's unit testbench (``tb/unit/dacl_slice_tb.sv``) failed on the RTL with 747 errors. It had not changed
       since the first RTL (6570e16), where it failed too (655 errors at four lanes).
     - low
     - The testbench was out of date in two ways, and the RTL was not changed. It sent rule word 7 in the same cycle
       as the write command, while the slice registers both at its pins and its bank takes the staging register at
       the next edge, so 653 rules were stored with the previous rule's top four bits. It also expected
       ``reg_rdata`` one edge after the word, where the pin register and the output register give two. It now sends
       word 7 at least one cycle ahead of the write, as the top's register block does, checks read data two edges
       after the word, and offers commands and register words during reset, which must be ignored.
     - ``tb/unit/run_unit.sh slice`` in ``make ci``: 0 errors on seeds 1 to 21 (3,074 responses on seed 1). Scratch
       copies with the response latency at 7, the old read timing, a wrong action and a slice without the reset on
       its pin register failed with 5,229, 112, 903 and 4 errors.
   * - 28
     - A session write of half 1 is done and the core's acknowledge level has risen when ``rst_core_n`` falls 1 to
       11 ns later, while the level is inside the ``clk_cfg`` synchronizer. The synchronizer still delivers it,
       ``cfg_ack`` rises and the request level falls, and the sweep then writes the way invalid: the core never
       sees the request again. The plan as first drawn promised that such an access is carried out after the sweep.
     - high
     - The outcome is stated by when ``cfg_ack`` rises (interface document, Resets and the handshake). An access
       acknowledged before the sweep ends was made before the reset, and the sweep clears it like the rest of the
       core state; one whose acknowledge never reaches ``clk_cfg`` is carried out after the sweep and stands. Each
       request is acknowledged exactly once. Knowing of the reset in time would need a new ``clk_cfg`` register,
       which the ECO does not add.
     - Bench run ``core_reset_sweep`` (the ECO's bench): 96 core resets in 312 ps steps from 25 ns before ``cfg_ack``
       to about 5 ns after it, over session, descriptor and default-action writes and a default-action read, each
       access kind with resets while ``cfg_ack`` is high (3 or 4), on its way (8 or 9) and before it (11 or 12).
       ``signoff run signoff/pewsey_dacl_eco.toml --only lock,design,bench,coverage,mutants`` on 9115180 passed
       every run. A copy with the release 1.2 port fails it with 40 errors, the first "cfg_ack fell while cfg_req
       was high" and "reset sweep trial 48, session write acknowledged before the clear sweep ended: read 1784 gave
       5a003001, expected 00000000 under mask ffffffff". On the final ECO netlist of commit 6b05b85's build,
       sign-off's gate-level run of the bench passed all 24 items (runs/release_1.3.rst); release 1.3's own run
       repeats it.
   * - 29
     - A descriptor write is acknowledged with ``cfg_req`` still high when ``rst_cfg_n`` pulses. The reset clears
       ``cfg_ack`` and the pin register, which then samples the high ``cfg_req`` as a new request, and the generation
       advances twice. Release 1.2 does the same, while the plan said that an acknowledged access is never carried
       out again.
     - medium
     - A reset of ``rst_cfg_n`` forgets the handshake, so a request still held high when it ends is a new one. The
       interface document has the row.
     - Unit testbench of the ECO copy, "clk_cfg reset while cfg_ack is high with cfg_req held": the held
       descriptor write is carried out again and acknowledged once, and the generation read back has advanced
       twice. Seeds 1 to 16 pass.
   * - 30
     - The planned records (cell and net lists, GDS difference, equivalence against the new RTL) all pass on an
       ECO that builds row 28's fault faithfully into the netlist, and the unit case in CI checks the old outcome:
       on a correct change it fails with "cfg_ack still high 4 clk_cfg edges after rst_core_n fell" (682 errors).
     - medium
     - A fourth record: the reset sweep of row 28 in the bench that sign-off runs on the final netlist, and the unit
       case rewritten to the new outcome.
     - The unit case "Core reset while cfg_ack is high or on its way" checks the release 1.3 outcome and passes on
       seeds 1 to 16; with the release 1.2 port it fails with 510 errors on seed 1 ("cfg_ack fell while cfg_req was
       high", "request held across a core reset: cfg_ack rose 2 times, expected 1"). Cases for a core reset while
       an access is under way at the core and for both resets together pass too. The port's own mutants
       (``tests/eco/cfg_port_mutants.py``, every register bit, handshake term, condition and constant inverted or
       stuck, and each lost reset) are 328 with the read data's reset term (commit 4308b74), of which 325 are
       killed by the bench or the unit testbench and 3 change no output (their proofs are in the script). The ECO stage's records on commit 6b05b85's run: no other net's
       wire changed, the GDS differs only inside the change's box, and equivalence against the patched RTL passes
       on the ECO'd top and fails on the base at ``u_cfg_port.cfg_ack`` and ``request_level``
       (runs/release_1.3.rst), and sign-off's gate-level bench passed on that netlist.
   * - 31
     - Mutant survivors are no longer named. A clean ``make signoff`` of 9e12ef1 left ``rtl/dacl_slice.sv:166``
       (``inject_enable_b`` inverted at position 8, in ``inject_flips``) and ``:424`` (``lookup_result &&
       last_result`` stuck at 1, in ``rsp_row``) at the slice, and ``:424`` (in ``u_slice0.rsp_error``) and
       ``rtl/dacl_regs.sv:226`` (``state == SLOT`` inverted, in ``slot_request``) at the top.
     - medium
     - ``ecc_sweep`` writes a rule with every position 0 to 255 in both ``ECC_INJECT`` fields and both flips
       disabled, so that the lookups expect no corrected error. The other two change behaviour that the
       specification leaves free: the slice's response fields between answers, which at the top only change
       ``res_data`` while ``res_valid`` is low ("undefined while ``res_valid`` is low", interface document, Ports),
       and the spacing of the two slots of a session write, where the specification fixes their number and the
       rate they cost, not their distance (specification, Latency and throughput).
     - A copy with the ``:166`` mutant fails ``ecc_sweep`` ("record 10176: result 700715d5, expected 300715d5"),
       which the old case passed. ``signoff run --only lock,design,bench,coverage,mutants`` on the slice caught 30
       of 30 and 19 of 20 control mutants (survivor ``:424``); on the ECO top (9115180), 30 of 30 and 18 of 20
       (survivors ``:424`` in ``u_slice0.rsp_error`` and ``dacl_regs.sv:226``). The README names them.
   * - 32
     - The interface document's row "Counter write and an increment in the same cycle" had no test.
     - low
     - A unit case forces the meeting.
     - Unit testbench, counter writes under a counted one-row lookup in every cycle: 6 of 6 writes meet an
       increment on seeds 1 to 4, and the counter then holds exactly the results after the write. A copy where the
       increment wins fails all six ("counter 0002 read 358 after a write that met an increment, expected the 101
       results after it").
   * - 33
     - The README's picture was release 1.1's.
     - low
     - The picture is drawn from the release's own DEF.
     - The README now shows the ECO'd top of commit 4c561cd's ``make signoff`` on a fourth machine's rebuild
       (``make build/phys/pewsey_dacl_eco/6_final.png PHYS_IMAGE_STRAPS=``). Open until release 1.3's own run draws
       it.
   * - 34
     - A clean ``make signoff`` of 9e12ef1 on a second machine of the same kind repeated the slice to the digit,
       but not the top (setup +11.83 ps against +18.46 ps), so the release 1.2 top could not simply be rebuilt as
       the ECO's start.
     - high
     - The ECO starts from the top that its own run builds with the release 1.2 flow, and its record gives that
       base's figures beside release 1.2's (runs/release_1.3.rst, Rebuilding the release 1.2 top).
     - A rebuild of 9e12ef1 here: placement, tree and global route equal the second machine's to the digit, the
       global route stage, the detailed route and extraction repeat byte for byte on this machine, and the routed
       top differs from the other machines' (setup +14.60 ps). A third machine's rebuild for the ECO's second
       run agrees up to the global route too, and its routed top differs again (setup +14.66 ps), and so does a
       fourth machine's of the same processor model (+17.03 ps, runs/release_1.3.rst). Open until release 1.3's
       run.
