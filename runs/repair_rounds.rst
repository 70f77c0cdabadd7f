Repair rounds on extracted wires
================================

The routed top of commit 25257a5 ended its repair round with hold at +0.009 ps on the round's own figures, and its
final report and sign-off then found -5.53 ps at FF on 8 scan links (``SI`` pins). This record gives the cause and
the second repair round that commit 6e0b702 adds, with the figures of each run that we made.

Cause
-----

We loaded the top's ``5_route.odb`` with its extracted SPEF as the repair round does (placement estimate first,
then the SPEF, then the SDC) and reported the worst link, ``u_issue.cmd_key[51]`` to
``u_descriptors.g_descriptor[20].row_base[5]/SI``, at FF before and after ``repair_hold``:

.. list-table::
   :header-rows: 1

   * - Point
     - Wire cap of net ``_00972_``
     - QN delay
     - Hold slack
   * - SPEF read, before the repair
     - 3.617 fF
     - 39.44 ps
     - -5.49 ps
   * - after ``repair_hold``, no cell added on that net
     - 5.774 to 5.851 fF
     - 44.49 ps
     - +0.19 ps

The repair put no cell on that net, but it timed the net afterwards on a placement estimate, which had replaced the
extracted parasitics: the estimate's longer wire slowed the launching register by 5 ps, so the repair took the link
for met and left it. The detailed route kept the net's real wires, and the final extraction gave -5.5 ps again.

A second, smaller fault: the round read the SPEF once without a corner into a session with SS and FF loaded. Read
that way the worst link showed -5.08 ps at FF, against -5.53 ps with the SPEF read for each corner, which is what the
final report and sign-off show.

The slice's round left 2 pins over the slew limit (323.8 and 322.8 ps) and setup at -0.29 ps on one endpoint, and the
top's left one pin at 320.18 ps, the input of an output port's buffer behind an AND2x2: ``repair_design`` found no
violation there on the top's routed wires although STA counted one.

Fix
---

- ``eco.tcl`` takes the stage it reads and the stage it writes (``PHYS_ECO_IN``, ``PHYS_ECO_OUT``), and
  ``flow/route.mk`` runs it twice: ``5_route`` to ``5_eco``, then, on ``5_eco``'s own extracted SPEF, ``5_eco`` to
  ``5_eco2``, which the fill stage reads. The second round writes its input unchanged when the extracted wires meet
  every limit that it repairs to.
- The SPEF is read once for each corner.
- A cell that the repair swapped to another threshold voltage keeps its place and its nets keep their wires, since
  the kit's LEF views of the flavours differ only in their implant layers (we compared the three LEF files with the
  flavour's name taken out). Such cells were rerouted before.
- After ``repair_design``, the driver of each pin still over the slew limit is swapped to the next faster flavour of
  the level's list, in place (``swap_slew_drivers``); registers and clock cells are left alone.

Figures
-------

We ran the second round on the databases of the last stop (the slice of runs/dacl_slice_keepout.rst and the top of
runs/pewsey_dacl_macro_clock.rst) with the first round held old (``make -o build/phys/LEVEL/5_eco.odb ...``). The
top's run used the script before the slew swap and the reading per corner, and we stopped its detailed route at
its fourth pass (285 violations, against 291 at its first) to free the cores for the release run. The slice's run
used the script of commit 6e0b702 and went on to the final database and reports (``make route-slice``).

.. list-table::
   :header-rows: 1

   * - Level
     - In (extracted ``5_eco``)
     - Second round
     - Final flow report
   * - slice
     - setup -0.29 ps, hold +6.44 ps, 2 slew pins (323.8, 322.8 ps)
     - 3 buffers for slew, 1 cell swapped to LVT in place (its wires kept), no hold miss; 6 nets routed again, 0
       violations in the route's first round, 1,362 s on 12 threads
     - setup +9.81 ps at SS, hold +6.69 ps at FF, no slew or capacitance violation
   * - top
     - setup +21.52 ps, hold -5.08 ps (read without a corner), 1 slew pin (320.18 ps)
     - 15 hold buffers on the scan links; 30 nets routed again
     - not reached (route stopped)

In a separate session on the top's final database with its SS SPEF, ``swap_slew_drivers`` swapped the AND2x2 behind
``port_buffer7149/A`` from RVT to LVT, and STA then counted no slew violation.

Release run
-----------

``make signoff`` from a clean checkout of commit 2bf328e (release 1.0) ran both rounds at both levels, on 12 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Extracted after the first round
     - Second round
     - Final flow report
   * - slice
     - setup +10.18 ps, hold +5.48 ps, no slew pin
     - wrote its input unchanged
     - setup +10.18 ps at SS, hold +5.48 ps at FF; sign-off PASS
   * - top
     - setup +6.86 ps, hold -8.11 ps, no slew pin
     - 8 hold buffers, 1 cell swapped in place; 16 nets routed again, 0 violations
     - setup +14.41 ps at SS; hold -8.10 ps at SS and -2.24 ps at FF

The first round's route at the slice stopped at ``g_lane[0].u_lane.rule[105]/D`` without an access point (FLW-0074)
and finished in its resumed session. At the top, the second round's hold repair again reported every endpoint met
(+0.037 ps) while the extracted wires then left 3 scan links missing hold, the worst
``u_merge.line_default[4][6]`` to ``u_descriptors.g_descriptor[20].row_length[4]/SI`` (-8.10 ps at SS, -2.24 ps at
FF). The repair put no cell on that link: it is the same fault as above, which a second round narrows but does not
remove.

Scan links padded outright
--------------------------

After the release commit, ``eco.tcl`` lists the scan links (``SI`` endpoints) that miss hold on the extracted wires
before it repairs, and after the hold repair gives each one whose register still drives it a BUFx2 of the slowest
flavour in front of ``SI`` (``pad_scan_links``). We tried it as a third round on a copy of the release top's
``5_eco2.odb`` with its extracted SPEF: of the 3 links, the hold repair took 2 and ``pad_scan_links`` the third
(``1 scan links given a buffer in front of SI``); 3 cells changed and 6 nets were routed again, and the detailed route
ended with 0 violations. On that database's own extracted wires (``extract.tcl``, then one STA session a corner) setup
was +14.26 ps at SS and hold +0.07 ps at SS and +0.06 ps at FF, with no slew or capacitance violation. That is a flow
figure on a copy, not a sign-off run, and the release's flow does not have the change.

Release 1.1 and a third round
-----------------------------

``make signoff`` from a clean checkout of commit 897043e (release 1.1, release_1.1.rst) ran both rounds with
``pad_scan_links``. The slice's rounds padded nothing (0 links under 0 ps) and its final DEF equals release 1.0's.

.. list-table::
   :header-rows: 1

   * - Top
     - Extracted input
     - Repair
     - Result
   * - First round
     - setup -16.88 ps, hold -14.01 ps, 29 scan links under 0 ps, 1 slew pin
     - 29 hold buffers, 3 links padded
     - routed, 0 violations
   * - Second round
     - setup +3.64 ps, hold -0.85 ps, 9 links under 0 ps
     - 9 hold buffers, 2 cells swapped in place, 0 links padded
     - routed, 0 violations
   * - Final flow report
     - setup +14.67 ps at SS, hold -0.49 ps at FF (2 links)
     -
     - sign-off: hold -0.491 ps at FF, the same two links

The two links that missed were not among the second round's repairs: on its input they had +0.07 and +0.29 ps at FF,
and its new routes moved them by up to 0.56 ps. At FF on the input of that round, 39 links had under 1 ps, 80 under
2 ps and 123 under 3 ps; on the final, 22, 53 and 109.

A margin for scan links, and a third round: ``eco.tcl`` now lists the links with less hold than
``PHYS_ECO_SCAN_HOLD_MARGIN`` (2 ps at the top, about four times the largest move seen; 0 at the slice, which is
signed off) and pads those that the hold repair leaves; a round whose input has a link under the margin is not
clean; and a third round (5_eco2 to 5_eco3) follows the second. We ran that third round, with the scripts of df76daf,
on a copy of the release's top (``5_eco2.odb`` and its extracted SPEF), then the finishing, netlist and parasitics
stages and the final report:

- input: setup +14.67 ps, hold -0.49 ps, 57 links under 2 ps; the hold repair took 2 of them and
  ``pad_scan_links`` 55; 57 cells changed, 114 nets routed again, 0 violations after the detailed route (28 min on
  12 threads, peak 23.8 GB);
- final flow report: setup +14.54 ps at SS, hold +0.20 ps at FF and +3.59 ps at SS; the worst hold is now a
  functional path with no logic between two registers, ``u_merge.line_default[6][3]`` to
  ``u_merge.line_default[7][3]/D``, which the round did not touch and which had no miss on its input;
- ``signoff run signoff/pewsey_dacl.toml --only slack -D build=<copy>``: slack PASS, 42 of 42 items, setup
  +0.014543 ns and hold +0.0002 ns.

That is the slack item alone on a copy, not a sign-off of the top: the other items were not run on it, and the
release's flow had rounds 1 and 2 without the margin, which the next ``make signoff`` will have. The worst hold that remains,
+0.20 ps, is on a path that the margin does not cover (it holds for scan links only), so a move like those above can
take it under 0 ps in the next run.

The margin for every register input
-----------------------------------

The copy's third round left its worst hold on a data input, so the margin now covers register data inputs as well as
scan links: ``eco.tcl`` lists every register ``SI`` or ``D`` pin with less hold than ``PHYS_ECO_LINK_HOLD_MARGIN``
(the former scan-link margin, still 2 ps at the top and 0 at the slice) and pads it in front with a slow buffer
(``pad_links``), as long as the hold repair left its old driver and, for a data input, its setup slack in the
functional mode is above ``PHYS_HOLD_BRANCH_SLACK`` (40 ps). Macro pins stay with the hold repair and its held cones.
A probe of the copy's final database and extracted wires at FF (OpenROAD, function SDC, FF views only) counted 12
data inputs and 19 scan links under 2 ps; among the data inputs without a port in their fan-in,
``u_merge.line_default[7][3]`` (+0.20 ps), ``[6][2]`` (+0.45 ps), ``u_issue.g_queue[3].entry_item[31]``
(+0.50 ps), ``[131]`` (+1.09 ps) and ``[130]`` (+1.29 ps). The probe's port paths differ from the flow's report,
which times the ports with the flow's budgets, so its port figures are not quoted here.

We ran the third round again with the scripts of 348fb89 on the same copy (``5_eco2.odb`` and its SPEF of the
release 1.1 top, 4 threads for the round), then the finishing, netlist and parasitics stages and the final report:

- input: setup +14.67 ps, hold -0.49 ps, 62 register inputs under 2 ps (57 scan links, 5 data inputs), none left
  out for want of setup slack; the hold repair inserted 2 hold buffers and ``pad_links`` 60 buffers; 62 cells
  changed, 124 nets routed again, 0 violations after the detailed route (303, 257, 255, then 0 violations; 1 h 10 min
  on 4 threads, peak 19.3 GB);
- final flow report: setup +14.54 ps at SS, hold +1.42 ps at FF (worst: the scan link
  ``u_issue.g_queue[1].entry_item[8]`` to ``u_issue.g_queue[2].entry_item[8]/SI``, which was not under the margin on
  the round's input) and +3.59 ps at SS; the session macros' address window +27.97 ps of setup at SS and +5.82 ps
  of hold at FF;
- ``signoff run signoff/pewsey_dacl.toml --only slack -D build=<copy>``: slack PASS, 42 of 42 items, setup
  +0.014544 ns and hold +0.00142 ns (749 s).

As before, that is the slack item alone on a copy whose rounds 1 and 2 ran without the margin.
