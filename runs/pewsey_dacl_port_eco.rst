Register port ECO of release 1.3, first run
============================================

Release 1.3 changes the next state of two ``clk_cfg`` registers of the register port, ``u_cfg_port.request_level``
and ``u_cfg_port.cfg_ack``, on the routed release 1.2 top. The stage ``flow/scripts/phys/port_eco.tcl`` writes the
level ``build/phys/pewsey_dacl_eco`` (``make build/phys/pewsey_dacl_eco/6_final.odb``, then ``make route-eco``).
We ran it on a clean rebuild of release 1.2 (commit 9e12ef1), whose ``6_final.odb`` was copied into this build
folder and taken as it was (``make -o build/phys/pewsey_dacl/6_final.odb``), with the routed slice's views under
``SLICE_ROUTED=build/base/dacl_slice``. The stage ran on 4 threads.

This record is of the first patch. The current patch also gives the enable of ``cfg_rdata`` the port's reset, and
the stage then replaces a third gate, the enable's AND3, by an AND4 on the same net. Its run is in the release 1.3
record (The current patch on a fourth machine).

The change
----------

The stage follows each register's D back through its buffer to the gate that forms the next state and checks that
gate's function over every state of the eight leaves (the five port registers, the reset synchronizer's second
stage, ``rst_cfg_n`` and ``test_mode``) against release 1.2. Both roots were the OA211 gates of the synthesized
netlist, unchanged by the repairs. Each was replaced by one gate on the same output net, whose inputs are nets that
already carry the functions it needs, and the new next states were checked over every leaf state against release
1.3:

.. list-table::
   :header-rows: 1

   * - Register
     - Removed
     - Added, inputs
   * - ``request_level``
     - ``_31861_`` OA211x2_ASAP7_75t_R at (4.698, 192.780) um
     - ``port_eco_request_level`` AO333x2_ASAP7_75t_R at (4.590, 192.780) um: R and level and not acknowledge, R and
       level and cfg_ack, R and request pin and the idle AND3 (``_13613_``)
   * - ``cfg_ack``
     - ``_31863_`` OA211x2_ASAP7_75t_R at (4.158, 192.510) um
     - ``port_eco_cfg_ack`` AO32x2_ASAP7_75t_R at (4.158, 192.510) um: cfg_ack and request pin and R, the answer
       enable of ``cfg_rdata`` (``_08662_``) and R

Four fillers made way for the new gates (``FILLER_706_45``, ``FILLER_706_55``, ``FILLER_706_57``,
``FILLER_705_45``), and each new gate's centre is 0.027 um from the old one's. No other cell was resized or moved,
every register kept the nets on its clock, scan and output pins (3,784 registers, scan chain 4 included), and 10
nets lost their wires: ``_03055_``, ``_08661_``, ``_08662_``, ``_13613_``, ``_13615_``, ``_13616_``, ``_13617_``,
``_13618_``, ``net3531`` and ``net6315``. On placement estimates the paths through the new gates had 4,562.5 ps of
setup at SS and 35.6 ps of hold at FF, so no padding was needed. The outline of the change, old and new gates and
every cell and pin on those nets, is (2.484, 150.390) to (7.236, 195.210) um.

The route
---------

The route did not finish. The stage's detailed route, as in the repair rounds (``global_route -start_incremental``
and ``-end_incremental``, then ``detailed_route`` with 20 passes a round), started at 10:07 UTC and ran over the
whole die in every pass, 24 min a pass on 4 threads with 24 GB of memory. Its first pass ended with 211 violations,
from the router's log:

::

    [INFO DRT-0199]   Number of violations = 211.
    Viol/Layer          M1     M2     M3
    EOL                  0      2      0
    Metal Spacing       48    149      0
    Recheck              0      1      0
    Short                0      1      1
    eolKeepOut           0      9      0

The second pass stood at 206 violations at 80% after 19 min, and the run was stopped at 10:51, since 20 passes
would take about 8 hours. The 10 rerouted nets cannot by themselves give 200 spacing violations on M1 and M2, so we
take most of them for violations that the router finds on the start's own wires once it reads the final database
(fill and all). The release 1.2 rounds read their stage databases the same way and began at 500 and 301 violations
for 117 and 17 changed cells. A router that repairs those would move the wires of other nets all over the die,
which the ECO must not do. A second run with one pass a round (``PHYS_ECO_ROUTE_PASSES=1``) made the same change and its first pass again
ended at 211 violations, but the router went on into a second pass before writing its report, and that run was
stopped at 11:30 too. Where the violations lie is therefore not known yet, and the netlist, parasitics, timing
reports, stream and layout difference of the ECO level were not made.

Second run: the changed nets routed alone
-----------------------------------------

Since commit 791faee the stage is three sessions (``make build/phys/pewsey_dacl_eco/6_final.odb``), each on 4
threads:

- ``port_eco.tcl`` makes the change as above and writes the patched database and its DEF, with the changed nets'
  wires removed (``6_final_patch.odb``, ``6_final_patch.def``).
- ``port_eco_route.tcl`` reads that DEF in a scratch session and holds every other signal net: its wire's
  segments and vias become special wiring of the same shapes, which the routers take as fixed. Only the changed
  nets are then routed, globally and in detail. Their wires are copied into the patched database, read beside the
  scratch one, and each copy must give the same segments and vias as the route, with no pin reference
  (``6_final_routed.odb``). Nothing else of the scratch session is kept.
- ``port_eco_finish.tcl`` fails if any other net's wire differs, entry for entry, from the start's, then fills
  the rows and connects the supplies (``6_final.odb``, ``6_final.def``).

It ran on a rebuild of release 1.2 on another machine of this kind (an AMD EPYC of family 25, model 1), made from
an empty build folder with the flow of commit 0db7195, whose stages up to the top's final database are release
1.2's (runs/release_1.3.rst, Rebuilding the release 1.2 top). The change was
the same as in the first run, gate for gate and net for net: the two OA211 gates ``_31861_`` and ``_31863_``
replaced by ``port_eco_request_level`` (AO333x2, RVT) and ``port_eco_cfg_ack`` (AO32x2, RVT), each 0.027 um from
the gate it replaced, on the sites of ``FILLER_706_45``, ``FILLER_706_55``, ``FILLER_706_57`` and
``FILLER_705_45``; no cell resized or moved; no register with other nets on its clock, scan or output pins (of
3,784); the same 10 nets to route; 4,562.5 ps and 4,624.3 ps of setup at SS and 35.6 ps and 38.0 ps of hold at FF
through the two new gates on placement estimates.

From the stage's logs (``build/phys/pewsey_dacl_eco/logs/``):

.. list-table::
   :header-rows: 1

   * - Session
     - Time, peak memory
     - Result
   * - Patch (``6_final_patch.log``)
     - 246 s, 6.5 GB
     - as above
   * - Route (``6_final_route.log``)
     - 114 s, 5.1 GB
     - 23,510 nets held as 427,616 special shapes; 10 nets routed, 103 um of wire; 9 violations after the first
       pass (M2 end of line), none after the second; 245 segments and vias copied into the patched database
   * - Finish (``6_final_finish.log``)
     - 555 s, 8.4 GB
     - 0 antenna violations; every one of the 23,510 other nets with the wires of the start; 2 fillers added;
       both supply nets connected

The first run's route took 24 minutes for its first pass alone and ended it at 211 violations, because the router
read and reworked the whole die. Here it had only the changed nets to route.

``make check-eco-wires-bad`` copies the routed database, replaces one other net's wire by a short segment one track
away (``tests/cases/eco_wire_moved.tcl``) and requires the finish to fail with FLW-0098. On a test copy of the
routed slice, with ten nets' wires removed, the route took 158 s on 3 threads with no violation left, and the finish
failed on the copy with one wire moved: ``[ERROR FLW-0098] 1 nets outside the change lost or changed their wires:
_00000_``. The check has not been run on the top. The copy check inside the route (FLW-0097) has not been seen to
fail on a bad input.
