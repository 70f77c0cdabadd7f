Top: sparse hash, spine repeaters and the session macros' clock, judged at global route
=====================================================================================

The top of commit 3a90c3a missed setup by 29.8 ps at SS and hold by 11.1 ps at FF at the session macros' addresses,
where the request pins reach them through the bucket hash within edge 0, and 6 pins on the command bus into slices 2
and 3 were over the slew limit (pewsey_dacl_reflow.rst). We synthesized the top with the sparse hash (commit
3ccb607) and took it from its floorplan to global routing with the flow of commit 9c50cb4, over the routed slice of
310fe2b whose three views were given the 100 ps ``max_transition`` on every data input that the slice's own views now
carry (build/phys/slice_judge, made by hand from build/phys/slice_310fe2b). The command was ``make
build/phys/pewsey_dacl/5_grt.odb SLICE_ROUTED=build/phys/slice_judge``, with ``-o`` on that folder's views. No detailed
route was started, since hold at global route was far from met.

Changes judged
--------------

- Hash. Each bucket bit is the XOR of at most 8 key bits, three XOR2 levels, where the CRC had 24 to 33. Synthesis
  gave 19,011 cells, 17,522 of them logic cells (17,671 with the CRC).
- Port buffers at placement. 290 ports got one in the placement stage, where the repair round on the routed wires had
  put in 96.
- Hold repair. The nets of all input ports and of the session macros' 32 address pins are held, so padding goes on
  the select's other inputs and behind the port buffers. At placement 181 loads of held nets got a buffer of their own.
- Spine. 77 repeaters on the 667 nets into the slices' data pins, placed on M2's resistance against the views' limit.
- Session macros. Joined to their stand-ins' leaf nets (PHYS_MACRO_CLOCK_AT = leaf), two macros of 25 fF each and 29
  registers loaded one leaf with 83 fF. Each macro now has a buffer of its own on the leaf's input net (sibling).

Figures
-------

All at global route, on global-route parasitics, as the stage's report gives them (SS for setup, FF for hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold (TNS)
     - Worst slice-pin slew
   * - 3a90c3a (CRC), for comparison
     - -31.76 ps
     - -38.80 ps (-988 ps)
     - not reported
   * - Sparse hash, macros on the leaf net
     - +25.55 ps
     - -49.25 ps (-1,133 ps)
     - 79.9 ps
   * - Sparse hash, macros on a buffer of their own (sibling)
     - +21.55 ps
     - -49.41 ps (-1,075 ps)
     - 79.9 ps

The hash took setup at global route from -31.8 to +21.6 ps. The slice-pin slew stays inside the 100 ps budget at
every one of the 668 pins (47 over 60 ps), where the routed top of 3a90c3a had 271 ps on the write data into slice
3. The sibling buffers left setup and hold about where they were. Two clock leaves over 70 ps at SS got a BUFx16f
after global routing. A third driver over that bound, ``wire7500``, is already a BUFx16f and was reported and left.
The design area is 65,219 um2, 52% of the core.

Hold at the session macros
--------------------------

Every hold miss is at the session macros' addresses, from request pins through the hash. The worst path is the
whole hash:

::

    396.9  clock network delay (propagated)      launch reference at FF
    398.4 ^ req_data[25] (in)
    412.1 ^ port_buffer7061/Y (BUFx2)
    425.9 ^ hold_isolate_607576/Y (BUFx2)
    441.8 ... 475.5   three XNOR2x2
    495.5 v _23372_/Y (NAND2x1)                   the address select
    520.1 v u_ram/addr_in[1]
    511.5  clock network delay at u_ram/clk, 50.0 hold, 8.0 uncertainty
    -49.4  slack (VIOLATED)

The path needs about 50 ps more at FF, which is about 100 ps at SS on the same cells, and the hash's long paths have
21.6 ps of setup slack. The window is therefore closed by the clock, not by the hash. The session macros are clocked
114.6 ps after the launching reference register at FF on this path. The worst setup path shows the same from the
other side: a session macro's read at SS launches at 761.4 ps against 617.5 ps for the capturing register.

We tried to bring the macros back to the registers' mean with another tap. For each macro's buffer, its present
input net and the four nets above it in the tree were tried in turn. At each try we ran an incremental global route
and a global-route estimate, and read the macro's latency against the mean of all registers at both corners. The
present tap was the nearest at 24.3 to 36.2 ps late at FF and 14.8 to 27.0 ps late at SS. Every tap above it was
early, by 25 to 89 ps at FF and 56 to 152 ps at SS, so no tap was better. The stage then stopped in the repair after
the trials (EST-0104, inconsistent parasitics state), and the trial was taken out of the flow again.

The two readings disagree. Against the mean of all registers the macros are 24 to 36 ps late, while the path report
puts them 114.6 ps after the launching reference. The reference is the register that ``at_mean_arrival`` picks when
the constraints are read. Our stages read the constraints right after the database, before any parasitic estimate,
so that register is the mean's only on wireless delays, and the input budgets of the request pins count from it.
Sign-off and our final report read the parasitics first. That is the next thing to change. Each stage should read its
constraints after its parasitic estimate, so that the repairs see the input budgets as sign-off does. The 3a90c3a
run read -38.8 ps of hold at global route and -11.1 ps in sign-off after its repair round. How much of that gap comes
from the reference register was not measured.

Not run: detailed routing, extraction and sign-off of this top, and the top over the slice of this session's flow.
