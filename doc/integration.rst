Pewsey-DACL integration notes
=============================

Pewsey-DACL is delivered as one hardened top level, ``pewsey_dacl``, with its four rule slices (``dacl_slice``)
already placed inside it. This note is for the chip integrator. It covers the views, the pins, the clocks and the
memory release. Behaviour at the ports is specified in the interface document (Pewsey-DACL interface).

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Slice
   * - Layout
     - ``pewsey_dacl.gds``
     - ``dacl_slice.gds``
   * - Abstract
     - ``pewsey_dacl.lef``
     - ``dacl_slice.lef``
   * - Timing, one corner a file
     - ``pewsey_dacl_{ss,tt,ff}.lib``
     - ``dacl_slice_{ss,tt,ff}.lib``
   * - Netlist
     - ``pewsey_dacl.v``
     - ``dacl_slice.v``
   * - Parasitics
     - ``pewsey_dacl_{ss,ff}.spef``
     - ``dacl_slice_{ss,ff}.spef``
   * - Constraints, one file a mode
     - ``pewsey_dacl.{func,shift}.sdc``
     - ``dacl_slice.{func,shift}.sdc``

The timing views are written in one OpenROAD session per corner, from an SDC without a driving cell on any input,
because a session with several corners loaded gives the fast view the slow clock-to-output and hides hold misses
one level up. Figures that rest on the fakeram macros, which have a single typical view, are estimates, and their
delays carry a 10% derate in every corner.

Pins
----

The north edge faces the parser and the policer. Its pins run from west to east in the order of
``flow/pins/north.txt``: ``req_valid``, ``req_data`` bit 0 to 183, ``req_ready``, then ``res_valid`` and ``res_data``
bit 0 to 31. The request pins take the west half and the result pins start at the center. The register port,
clocks, resets and test pins are on the west edge. Pins are on M4 and M5, signals route up to M7, and M8 and M9
carry only power, with the supply pins on M9.

Clocks, resets and test
-----------------------

``clk_core`` runs at 909 ps and ``clk_cfg`` at 5 ns, asynchronous to each other. Each reset is asynchronous at
the pin and released inside through a two-stage synchronizer. ``scan_en`` and ``test_mode`` must be 0 in
functional use. In scan shift both clocks run at 10 ns, with 21 chains on ``scan_in`` and ``scan_out``: chains 0 to 3
on ``clk_core`` in the top level, chain 4 on ``clk_cfg``, and four chains in each slice. The slice chains' outputs
are gated by ``scan_en``, so ``scan_out`` bits 5 to 20 are 0 in functional mode.

Port budgets are those of the specification: request inputs 360 ps and ``req_ready`` 360 ps, result outputs
450 ps, the register port 2.0 ns in and out on ``clk_cfg``, the other ports 40% of their clock. The constraints
count them from the mean clock arrival at the port registers.

The new memory release
----------------------

The release withdraws ``fakeram7_256x256``, which the first plan used for each of the two session tables. The
release set-up script (``flow/scripts/setup_release.sh``, run by ``make platform``) builds a copy of the ASAP7
platform under ``build/`` without that macro's views, and every flow step and the sign-off configuration read the
copy. ``flow/scripts/check_withdrawn.py`` finds no instance of the withdrawn shape in the synthesized and final
netlists, and fails on ``tests/cases/withdrawn_netlist.v``, which has one.

With 5 lanes each table is rebanked onto two ``fakeram_256x128`` macros, two ways to a macro. All four macros are
read at the same edge as the old single macro, so the session stage keeps its latency and a lookup can still be taken
every cycle. Installing a host becomes a read-modify-write of one macro in two register-port slots, and a lookup
taken between the two slots reads the old pair. The testbench measured the latency from request to result over
every run: at most 16 cycles for blocks of up to 16 rules and at most 19 for 64-rule blocks, with 1000 and 250
lookups per 1000 cycles sustained (bench runs of the commit named in the README).
