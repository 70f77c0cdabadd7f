Slice clock tree and routing, first runs
========================================

The five-lane slice placement of ``build/phys/dacl_slice/3_place.odb`` (15,863 instances, 3,567 clock pins with the
five banks, 22 clock gates) was taken through the clock tree, global and detailed routing with the stages of
``flow/route.mk``. Timing before routing is at SS for setup and FF for hold, on parasitics estimated from placement
or from global routes.

Clock tree
----------

The tree builder puts the banks and the clock gates on a tree of their own and balances the registers' tree against
it with delay buffers at the root. We take the banks' clock pins off the net before the tree is built and put a flop
beside each pin to stand in for it. Each bank then gets a buffer of its own in the place of the leaf that clocked its
stand-in, fed from whichever net of the tree above that leaf brings the bank nearest the registers' mean latency.

Hanging the banks straight on a leaf net, or on a twin of the leaf placed at the bank, clocked them late, because a
bank pin is 25 fF and the twin stretched the net above it:

.. list-table::
   :header-rows: 1

   * - Bank clock
     - Banks against the registers' mean at SS (ps)
   * - Twin of the nearest leaf, at the bank
     - +34 to +94
   * - Leaf built for a stand-in flop, bank on its net
     - +31 to +69
   * - Own buffer, tap chosen by latency
     - -6 to -14

The tree builder also left the 344 ungated registers about 27 ps after the gated ones once the banks' buffers loaded
the ungated tree's upper nets. We now take delay buffers off the head of the ungated tree until the two means are
within 8 ps, which removed two of its six. The banks move with the ungated tree and end up ahead of the registers,
which the banks' 50 ps input hold wants.

::

    Gated registers 296.1 ps, ungated 320.1 ps, 6 delay buffers ahead of the ungated tree
    One delay buffer off: gated 296.1 ps, ungated 304.4 ps
    One delay buffer off: gated 296.7 ps, ungated 288.9 ps

After the tree and its repair (``reports/clock_4_cts_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers min / mean / max (ps)
     - Banks against the mean (ps)
   * - SS
     - 273.6 / 293.0 / 311.4
     - -46.1 to -19.8
   * - FF
     - 148.2 / 164.9 / 178.2
     - -20.6 to +6.8

Hold repair after the tree first took 2,126 buffers on 1,116 endpoints. Balancing the two trees cut that to 1,503,
and the HB delay cells, which the platform bars with every ``*xp*`` cell, cut it to 896. Most of the rest are on the
command inputs (about 28 ps each against a minimum input delay of 0 ps at the mean arrival, 8 ps of uncertainty and
the slice's 6 ps of margin) and on scan links between registers of different gated trees. The HB cells are allowed
only in this repair. In the repairs after global routing, one on the reset input put an HB4xp67 of 193 ps at SS into
a setup path, which then missed by 166 ps.

Global routing
--------------

With the platform's flat adjustment of 0.25, global routing did not converge. After one pass it stood at 7,855
overflows, nearly all on the vertical layers, and 76 further iterations in 30 minutes did not clear them. The placed
database alone already gave 6,802.

::

    M3              207267        143669           69.32%             0 /  7 / 2925
    M5              237115        123999           52.29%             0 /  6 / 4511

The banks block M1 to M4 over their area, the lanes' words run along the column, and the horizontal layers are used
at half their capacity or less. Vertical layers now keep 5% and horizontal ones 20%, and routing converges after 17
iterations with no overflow (M3 at 62%, M5 at 35%).

One round of repair on the global routes ended at +0.2 ps, but the hold buffers and detailed placement that followed
moved cells, and the reroute stretched the write-data nets to the banks (one net of 50 fF from the north strip down
the column, 675 ps of slew). Setup read -220.6 ps at the end of the stage. Each repair is now followed by an
incremental reroute, and setup and hold are repaired a second time on the new routes.

.. list-table::
   :header-rows: 1

   * - Global routing stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
   * - One repair round
     - -220.6
     - -4,693
     - +5.0
   * - Two rounds
     - -6.9
     - -21.6
     - +6.2
   * - Two rounds, balanced tree and HB cells after the tree
     - -16.3
     - -51.7
     - +6.0

Detailed routing
----------------

The first detailed route, on 8 threads, ran for 130 minutes to its twelfth iteration and was stopped there with
1,810 violations, falling by about 15% an iteration. After the tenth, 2,090 of them lay in two places: 1,381 at x 70
to 90 um and y 125 to 145 um, where the command and key registers (four stages of 110 bits) crowd below the
``cmd_key`` pins, and 616 along the west banks' pin edge. The cell density of that north-east corner was 80% after
placement and 97% after the tree and its repair, of which 1,269 hold buffers.

Second attempt: placement density 0.55 and 30 ps of minimum input delay
-------------------------------------------------------------------------

Two changes answer the crowded north-east corner. The placement density of the slice went from 0.65 to 0.55, and
the command inputs' minimum input delay from 0 to 30 ps, so that the top's share would hold the first 30 ps of their
hold. The whole slice
was rebuilt from synthesis on a fresh machine with ``make synth-slice`` and ``make build/phys/dacl_slice/4_cts.odb
phys-slice-views`` (this working tree on commit 2c56ad7), in 25 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - 3_place
     - hold WNS at FF +7.49 ps, 11 hold buffers
   * - 4_1_cts
     - tree built in 41 s
   * - 4_cts
     - 803 hold buffers (896 before), setup WNS at SS +3.05 ps, hold WNS at FF +6.01 ps

Of the 814 hold buffers and delay cells counted after the tree in the first trial of this attempt, 617 end on a scan
flop's SI pin, 159 on a D pin and 63 on an inverter, and only 170 lie behind input ports. The scan links between
registers of different gated trees now take most of the hold repair; stitching each chain within one gated tree is
the next change to weigh.

The landing check then failed on the 30 ps. ``signoff``'s ``sdc`` check holds the slice's minimum input delay at
0 or less, as the locked limits set it:

::

    FAIL  sdc          19 of 20 items passed, 18 s
            fail input_delay/func: cmd_first, cmd_key[0], cmd_key[100] and 159 more: [0.03, 0.55] ns as written at SS (min at most 0, max at least 0.55)

The minimum input delay is back at 0 ps, and the hold buffers on the command inputs stay in the slice. The figures
of this section are from the run with 30 ps; a run at 0 ps and density 0.55 is still to come.

Global routing converged after 15 extra iterations with no overflow:

::

    M3              260295        155950           59.91%             0 /  0 /  0
    M5              292562         96622           33.03%             0 /  0 /  0
    Total          1126741        432951           38.43%             0 /  0 /  0

The repair that follows stopped at its first ``repair_design``:

::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  wire4638
    [ERROR DPL-0036] Detailed placement failed.

``repair_design`` legalizes its own buffers with the placer's default reach, so the stage's wider reach for its
later ``detailed_placement`` calls does not apply. A scratch session that caught the error listed the five wire
buffers at y = 142.56 um, on the north edge of the bank at the north-west corner, at x = 2.9 to 9.6 um, where no row
lies within 27 um. Their nets run from wire buffers at x = 36.6 um, y = 56 to 69 um in the west channel to cells at
about x = 50 um, y = 103 um, so the buffers sit far off any short path between driver and sinks.

A second scratch session read the global route guides of one of those nets, ``decoded_rule[64]`` of lane 1, before
the repair. Its driver sits at x = 43.9 um, y = 51.0 um in the column and its two sinks at about x = 50 um,
y = 103 um, 55 um apart. The global router took it west over the banks on M6 to x = 1.1 um, north on M5 along the
slice's west edge from y = 59 to 142.5 um, east on M2 along the north strip and back down the column: about 250 um.
The banks block only M1 to M4, so M5 and M6 over them are free, and the router sends nets round the column, whose
vertical layers are full, by that path. The repair then buffers the long route where it lies, over a bank.

What follows: keep the column's nets in the column, by opening vertical capacity there (the lanes' words and the
hold buffers both run along it) or by limiting the router's detours over the banks, and judge the change at global
routing by the detoured nets and by the repair's buffers. The slice is not routed yet, so the top's clock tree and
routing, which read the routed slice's insertion delay, have not started in this attempt either.
