Pewsey-DACL interface
=====================

Pewsey-DACL answers one lookup request from the parser with one result for the policer. A request carries the
packet's source MAC, VLAN, ingress port, IPv4 five-tuple, DSCP and an 8-bit tag. The engine finds the host
({VLAN, MAC}) in its session tables, reads the host's rule block and returns the action of the first rule that
matches. Results leave in request order. Software installs sessions, rules, descriptors and default actions over
the register port on ``clk_cfg``.

This document gives everything that can be seen at the ports and registers. ``LANES`` is the number of comparator
lanes per slice (5 in this build, readable in ``ID``), and a row holds ``4 x LANES`` rules.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Lookup clock, 909 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the ``clk_core`` domain, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk_core``
     - Request valid, which may fall without a transfer
   * - ``req_data``
     - in
     - 184
     - ``clk_core``
     - Request, see below
   * - ``req_ready``
     - out
     - 1
     - ``clk_core``
     - Engine takes a request at an edge where ``req_valid`` and ``req_ready`` are both high
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - One cycle for each result; there is no backpressure
   * - ``res_data``
     - out
     - 32
     - ``clk_core``
     - Result, see below; undefined while ``res_valid`` is low
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register-port clock, 5 ns, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Reset of the ``clk_cfg`` domain, active low
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - Request level of the four-phase handshake
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``clk_cfg``
     - Register address (32-bit words)
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - Acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 21
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - Scan chain outputs

Scan chains 0 to 3 are on ``clk_core`` in the top level, chain 4 is on ``clk_cfg``, and chains 5 + 4s to 8 + 4s
are the four chains of slice s.

Lookup request
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``req_data``
     - Field
   * - 47:0
     - Source MAC
   * - 59:48
     - VLAN
   * - 65:60
     - Ingress port
   * - 97:66
     - Source IPv4 address
   * - 129:98
     - Destination IPv4 address
   * - 137:130
     - Protocol
   * - 153:138
     - Source port
   * - 169:154
     - Destination port
   * - 175:170
     - DSCP
   * - 183:176
     - Tag, returned in the result

Result
------

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - 7:0
     - Tag of the request
   * - 15:8
     - Action
   * - 21:16
     - Block pointer of the session (0 on a session miss)
   * - 27:22
     - Rule number in the block of the first match or first uncorrectable rule (0 if neither)
   * - 28
     - Session hit
   * - 29
     - Rule hit
   * - 30
     - Corrected error: a single-bit error was corrected in a rule of the block (any row, before or after the first
       match). Lanes outside the block never set it.
   * - 31
     - Uncorrectable error: the first rule in order that matched or failed was uncorrectable

The action is the matching rule's action when the rule hit bit is set. Otherwise it is the ingress port's default
action, which covers a session miss, an empty block, no match, and an uncorrectable rule ahead of the first match.

Session lookup
--------------

The session key is 60 bits, key[47:0] = MAC and key[59:48] = VLAN. The MAC's first octet is key[47:40], so MAC
00:00:00:00:01:00 on VLAN 0 is key 0x100. The tag is key[59:8], which we take as seven tag bytes. Tag byte q
(T_q) is key[8q + 15 : 8q + 8] for q = 0 to 5, and T_6 is key[59:56] with its upper four bits zero. Each table t
(0 or 1) hashes the tag to an 8-bit h_t::

    h_0 = T_0 XOR T_1 XOR T_2 XOR T_3 XOR T_4 XOR T_5 XOR T_6
    h_1 = rotl(T_0, 1) XOR rotl(T_1, 2) XOR rotl(T_2, 3) XOR ... XOR rotl(T_6, 7)
    bucket_t = key[7:0] XOR h_t
    tag = key[59:8]

where ``rotl(x, n) = ((x << n) | (x >> (8 - n))) & 0xFF`` rotates a byte left by n places. Put bit by bit, tag bit b
(key bit 8 + b) goes into bit ``b mod 8`` of h_0 and into bit ``(b mod 8 + b div 8 + 1) mod 8`` of h_1. Since the
bucket's low byte is recovered from the bucket and the tag, a tag match in the right bucket is a full key match.

As an example, take VLAN 0x5A3 and MAC 3c:52:82:e1:7f:94, so the key is 0x5A33C5282E17F94 and key[7:0] = 0x94.

.. list-table::
   :header-rows: 1

   * - q
     - Key bits
     - T_q
     - rotl(T_q, q + 1)
   * - 0
     - 15:8
     - 0x7F
     - 0xFE
   * - 1
     - 23:16
     - 0xE1
     - 0x87
   * - 2
     - 31:24
     - 0x82
     - 0x14
   * - 3
     - 39:32
     - 0x52
     - 0x25
   * - 4
     - 47:40
     - 0x3C
     - 0x87
   * - 5
     - 55:48
     - 0xA3
     - 0xE8
   * - 6
     - 59:56
     - 0x05
     - 0x82

The XOR of the third column gives h_0 = 0xD4 and of the fourth h_1 = 0xA5, so the host's buckets are 0x40 in table 0
and 0x31 in table 1 (``python3 model/hash_study.py`` prints this example from the reference model).

Each table has 256 buckets of four ways, 2,048 hosts in all. A way is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 52:1
     - Tag, key[59:8]
   * - 58:53
     - Block pointer
   * - 59
     - Parity, the XOR of bits 58:0 (even parity over bits 59:0)
   * - 63:60
     - Written as zero, ignored on read

A way hits when it is valid, its parity is good and its tag equals the key's tag. A way with bad parity never hits,
and each lookup that reads at least one way with bad parity increments ``PARITY_ERRORS`` by one. When several ways
hit, the first in the order table 0 way 0 to 3, then table 1 way 0 to 3 is taken. Software should update a host in
place rather than install a second copy, but a stale duplicate never makes the result depend on anything but this
order.

Software places a new host in the table whose bucket holds fewer valid ways, and in table 0 when both hold the same
number.

Rule blocks
-----------

A hit selects one of 64 descriptors by its block pointer. A descriptor gives the block's base row (0 to 63) and its
length in rules (0 to 64). The block takes ``rows(length) = ceil(length / (4 x LANES))`` rows from the base row up,
so with 5 lanes a block of up to 20 rules is one row and a block of 64 rules is four rows. Rule i of the block is in
row ``base + i / (4 x LANES)``, slice ``(i / LANES) mod 4``, lane ``i mod LANES``.

A rule is 228 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Source address value
   * - 63:32
     - Source address mask
   * - 95:64
     - Destination address value
   * - 127:96
     - Destination address mask
   * - 135:128
     - Protocol value
   * - 143:136
     - Protocol mask
   * - 149:144
     - DSCP value
   * - 155:150
     - DSCP mask
   * - 171:156
     - Source port low
   * - 187:172
     - Source port high
   * - 203:188
     - Destination port low
   * - 219:204
     - Destination port high
   * - 227:220
     - Action

A rule matches when ``((field XOR value) AND mask) = 0`` for the two addresses, the protocol and the DSCP, and
``low <= port <= high`` for both ports. A rule with low above high never matches, which is the usual way to fill
unused places. The first match is the lowest rule number i.

Each rule is stored as four (64,57) SEC-DED codewords. Codeword k carries rule bits 57k + 56 to 57k. Bit j of a
codeword, for j from 1 to 63, is Hamming position j. The check bits are at positions 1, 2, 4, 8, 16 and 32, and the
57 data bits fill the other positions from 3 up in order. Check bit 2^i is the XOR of every other position whose
index has bit i set. Bit 0 is the XOR of bits 1 to 63. On a read a single-bit error is corrected and counted, and a
double-bit error makes the rule uncorrectable. An uncorrectable rule never matches, and if it comes before the first
match the lookup gets the default action with the uncorrectable bit set.

Latency and throughput
----------------------

Latency is counted in ``clk_core`` cycles from the edge at which a request is taken to the edge after which
``res_valid`` is high. An idle engine answers a lookup whose block takes r rows in ``9 + r`` cycles, so 10 cycles for
a session miss, an empty block or one row, and 13 for four rows. A lookup can wait behind the rows of earlier
lookups, but never by more than 6 cycles, so every lookup is answered within ``15 + r`` cycles: 16 for a block of up
to 20 rules and 19 for 64 rules.

Admission keeps that bound. ``req_ready`` is driven by a register and is high only when a request taken at the next
edge would wait at most 6 cycles. It counts the rows already queued, four rows for each of the two lookups taken just
before (their blocks are not known yet) and one row for a rule access that has already been given a slot. With one
row per lookup, ``req_ready`` stays high, so 1,000 lookups are taken in 1,000 cycles. With four rows per lookup, one is
taken every four cycles and the slices are never idle, which gives 250 lookups in 1,000 cycles.

Register accesses to sessions and rules use the session tables or the slices in slots of their own, and ``req_ready``
is low for exactly one edge for each slot. A session read, a rule read and a rule write of word 7 take one slot each.
Writes of session half 0 and of rule words 0 to 6 only load staging registers and take none, and accesses to rule
words 8 to 15 or to lanes from ``LANES`` up take no slot either. With 5 lanes two ways share a macro, so a session
write takes two slots, one to read the pair of ways and one to write it back with the new way. The rate of lookups
drops by exactly the slots taken.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``. Software raises ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is high
after a read. Software then lowers ``cfg_req``, and the engine lowers ``cfg_ack``. A new request may be raised once
``cfg_ack`` is low. Accesses are carried out one at a time and in order. An access to an unused address is
acknowledged, a write has no effect and a read returns 0. ``cfg_rdata`` is loaded only at the ``clk_cfg`` edge at
which ``cfg_ack`` rises, after a write as well as after a read, and holds its value until the next acknowledge,
through either reset.

A typical access takes about 10 ``clk_cfg`` cycles, since the request and the acknowledge each pass a two-stage
synchronizer. A descriptor write is acknowledged only once the lookups that use the block's old contents have left.

Resets and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``rst_core_n`` alone keeps the handshake. For each rising edge of ``cfg_req``, ``cfg_ack`` rises exactly
once and falls only after ``cfg_req`` has fallen, and no access is carried out twice. Whether an access takes effect
follows from when its ``cfg_ack`` rises, measured against the end of the clear sweep (``req_ready`` rising).

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - ``cfg_ack`` rises
     - The access
     - Read data in ``cfg_rdata``
   * - Before the clear sweep ends. This includes an access acknowledged before ``rst_core_n`` fell, and one whose
       acknowledge was still crossing into ``clk_cfg`` when the pin fell, which is then acknowledged during the
       reset or the sweep.
     - Was made before the reset, and the reset and the sweep clear its effect like the rest of the core state
       (Reset). A session way reads zero, a descriptor reads empty with generation 0, a default action reads 0x00, a
       counter reads 0 and the ``ECC_INJECT`` flips are disabled. A write of a rule or of a staging register (session
       half 0, rule words 0 to 6) keeps its effect, because rules and staging registers keep their contents.
     - The register's value before the reset. The core holds a read's data in a register that the reset leaves
       alone.
   * - After the clear sweep. The core's acknowledge never reached ``clk_cfg``.
     - Is dropped by the core, whether or not it had started or even finished there, and whatever it had done is
       cleared as above. The ``clk_cfg`` side keeps the request, so the access is carried out once the sweep has
       ended, acknowledged once, and stands.
     - The register's value after the sweep, for example 0 from a descriptor.

For example, a session write of half 1 acknowledged 10 ns after ``rst_core_n`` fell reads back as zero once the
sweep has ended, while the same write acknowledged after the sweep reads back as written, with the half 0 that was
staged before the reset.

A reset of ``rst_cfg_n`` forgets the handshake. ``cfg_ack`` is low from the first ``clk_cfg`` edge after the pin
falls. The ``clk_cfg`` side first registers ``cfg_req`` at the third ``clk_cfg`` edge after the pin rises, and a
request still high at that edge is taken as a new one, while one lowered before it is never taken or acknowledged.
Software must therefore lower ``cfg_req`` before ``rst_cfg_n`` rises, or hold it until ``cfg_ack`` rises. The core
finishes whatever access it had started, with its effect, and then carries out the held request again and acknowledges
it once. A descriptor write held high across such a reset therefore advances the generation twice, while one whose
``cfg_req`` falls during the reset is not repeated.

When both resets fall together, the ``clk_core`` side is reset as by ``rst_core_n`` alone and the handshake is
forgotten as by ``rst_cfg_n`` alone. An access under way or already acknowledged leaves nothing behind but what it
wrote to rules and staging registers, and a request still held high when ``rst_cfg_n`` ends is carried out once the
sweep has ended, acknowledged once, and stands.

Register map
------------

Addresses are of 32-bit words. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - [31:16] 0x4441, [15:8] version 0x01, [2:0] ``LANES``
   * - 0x0001
     - ``STATUS``
     - R
     - [0] ready (the clear sweep has finished), [1] refused (the last descriptor write was refused). Bit 0 reads 1
       on every read, because accesses wait for the sweep.
   * - 0x0002
     - ``PARITY_ERRORS``
     - R, write clears
     - [15:0] lookups that read a way with bad parity, saturating
   * - 0x0003
     - ``ECC_CORRECTED``
     - R, write clears
     - [15:0] lookups with the corrected error bit, saturating
   * - 0x0004
     - ``ECC_UNCORRECTABLE``
     - R, write clears
     - [15:0] lookups with the uncorrectable error bit, saturating
   * - 0x0005
     - ``ECC_INJECT``
     - R/W
     - [7:0] bit a, [8] flip bit a, [23:16] bit b, [24] flip bit b
   * - 0x0100 + p
     - ``DEFAULT_ACTION[p]``
     - R/W
     - [7:0] default action of ingress port p (0 to 63); reset value 0x00
   * - 0x0200 + b
     - ``DESCRIPTOR[b]``
     - R/W
     - [5:0] base row, [14:8] length; read only: [19:16] generation
   * - 0x1000 to 0x1FFF
     - ``SESSION``
     - R/W
     - One half of a way, see below
   * - 0x8000 to 0xFFFF
     - ``RULE``
     - R/W
     - One word of a rule, see below

``ECC_INJECT`` is a test aid. Every rule written while a flip is enabled is stored with that bit of the 256-bit bank
word inverted. Bit positions 64k to 64k + 63 are codeword k. Setting one flip gives a corrected error, and two in one
codeword an uncorrectable one. Two flips of the same bit cancel. Reset clears both enables (bits 8 and 24) but not the
bit positions, which are undefined after power-up until software writes them. The action 0x00 is the policer's deny,
and it is the reset value of every default action, so no lookup is ever answered with an action that software has not
written.

Session access
~~~~~~~~~~~~~~

The address is ``0x1000 + table x 0x800 + bucket x 8 + way x 2 + half``. Half 0 is way bits 31:0 and half 1 is bits
63:32. A write of half 0 only loads a staging register. A write of half 1 writes the staged half 0 and the new half 1
into the way at once. A read of either half reads the way. Software writes the parity bit itself, so a way with bad
parity can be installed for test.

Rule access
~~~~~~~~~~~

The address is ``0x8000 + slice x 0x2000 + lane x 0x400 + row x 0x10 + word``, with word 0 to 7. Words 0 to 6 are rule
bits 32w + 31 to 32w, and word 7 bits [3:0] are rule bits 227:224. Each slice has one staging register. Writes of
words 0 to 6 load it, whatever the lane and row, and a write of word 7 loads the last bits and writes the whole rule
into that lane and row. Software therefore writes the eight words of a rule in order, word 7 last. A read of any word
reads the rule from the bank, corrects it, and returns that word. A read of word 7 also returns [30] corrected and
[31] uncorrectable for that read. The data of an uncorrectable codeword is returned as stored. Words 8 to 15, and
lanes from ``LANES`` up, read 0 and ignore writes.

Descriptor writes
~~~~~~~~~~~~~~~~~

A descriptor write is refused if the length is above 64, or if the block would run past row 63
(``base + rows(length) > 64``). A refused write changes nothing, sets ``STATUS`` bit 1 and is acknowledged at once.
An accepted write clears that bit, stores base and length, and advances the block's generation by one (modulo 16).
The generation belongs to the hardware and counts every accepted write.

An accepted write applies to every lookup that reads the descriptor after it. Lookups already past the descriptor
read finish on the old base and length. The write is acknowledged when the last of them has left, so the
acknowledge tells software that the old rows are free. With no lookup of the block in flight it is acknowledged at
once.

Replacing a block under traffic
-------------------------------

To replace a live block, software writes the new rules into free rows, then writes the descriptor, and reuses the old
rows only after the acknowledge. Every lookup then sees either the old block or the new one as a whole. Software must
therefore keep at least as many free rows as the largest block takes (four with 5 lanes). A rule rewritten in place
in a live block is seen by each lookup either whole-old or whole-new, because a rule is one bank word, but lookups
may then see a mix of old and new rules across the block.

Reset
-----

Each domain has its own reset, asserted asynchronously and released through a two-stage synchronizer. After
power-up both resets must be asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - State afterwards
   * - ``rst_core_n``
     - Descriptors empty (base 0, length 0, generation 0), default actions 0x00, counters 0, ``STATUS`` bit 1 clear
       and ``ECC_INJECT`` flips disabled (bits 8 and 24 clear, bit positions kept). Once the clear sweep has run,
       every session way is zero (invalid, good parity). Rules and staging registers keep their contents.
   * - ``rst_cfg_n``
     - ``cfg_ack`` low and no request forwarded, and the handshake forgotten (Resets and the handshake). Nothing in
       the ``clk_core`` domain changes.

The clear sweep starts when ``rst_core_n`` is released and writes all 256 buckets of both tables in 256 cycles.
``req_ready`` stays low until it ends, which the bench sees 259 cycles after the pin rises, in every run.

Requests that meet
------------------

Wherever two requests can reach one address or resource, the table below gives the outcome, or says that the order
is free, and the test that shows it. Bench runs are named by their ``+test`` argument (``tb/run_bench.sh NAME``), and
checks by the message with which they fail. A lookup that meets a write has two correct results, one from before the
write and one from after it. The reference model writes both into the case, and ``take_result`` in the bench fails on
any other result, and on an old result once a lookup with the same pair of results has seen the new one. The unit
testbench of the top (``tb/unit/dacl_top_tb.sv``, top module ``dacl_top_tb``) is not part of the bench script.
``tb/unit/run_unit.sh top [SEED]`` builds it with Verilator and runs it, and ``make ci`` runs it on seed 1. It prints
``UNIT PASS``.

The release 1.3 register port is an ECO, so its bench and unit testbench are the release 1.2 ones with the patch of
``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/`` (``build/eco/tb/run_bench.sh``,
``build/eco/tb/unit/run_unit.sh``). Its bench runs ``core_reset_sweep`` in place of ``core_reset``: the same kind of
case, ending with the reset sweep, which the release 1.2 bench cannot read.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Requests
     - Outcome
     - Shown by
   * - Session write and lookups of the same bucket
     - A write of half 1 takes one slot, or two with 5 lanes (a read of the pair of ways, then a write of the pair
       with the new way). Lookups taken before the write slot read the old way and those taken after it the new
       one, and the other way of the pair keeps its contents throughout. Each lookup sees one whole way. Which
       lookups fall before the slot is free, and every lookup taken after ``cfg_ack`` rises sees the new way.
     - ``sessions`` (a host rewritten and another removed under traffic) and ``random`` (hosts rewritten and added
       under traffic), checked by ``take_result``. Unit testbench, "Four hosts in one bucket of table 0" and "Way 1
       goes to a new host": lookups of the partner way keep hitting while its pair is written.
   * - Session half 0 writes to two ways
     - Half 0 of every way goes through one staging register, and a write of half 1 stores the half 0 written last.
       Software writes both halves of one way before it starts the next.
     - ``regmap`` ("Session halves"): the way reads unchanged after a half 0 write until half 1 is written.
   * - Session read and lookups
     - The read takes one slot and returns the way as that slot finds it. Lookups are not affected.
     - ``rulewrites`` (reads in the register window) and ``random``: the read data check in ``cfg_handshake``
       ("read ... gave ..., expected ...").
   * - Rule write and lookups of the same row
     - A write of word 7 enters the issue order as a one-row item at its slot, and rows are issued in order, a
       lookup's rows back to back. Lookups taken before the slot read the old rule and those taken after it the new
       one. Each lookup sees the rule whole, old or new. A block rewritten rule by rule can be seen partly old and
       partly new (Replacing a block under traffic).
     - ``random`` (rules of a live one-row block rewritten in place under traffic), checked by ``take_result``.
       ``rulewrites``: rule writes at full rate beside one-row lookups, each slot costing exactly one edge ("lookups
       lost to accesses taking ... slots"). No test rewrites a rule of a multi-row block under traffic.
   * - Rule read and lookups
     - The read takes one row slot and returns the stored rule, corrected, with its flags. Lookups are not affected.
     - ``rulewrites`` (reads of a live rule in the register window) and ``ecc`` (every word of every lane read
       between lookups that load the other lanes with other rows): the read data check in ``cfg_handshake``.
   * - Rule words for one slice
     - Each slice has one staging register for all its lanes and rows, so the words of two rules for one slice must
       not interleave. Rules for different slices may be staged in any order.
     - ``regmap`` ("Staging registers of two slices, interleaved", and ignored writes that leave staging alone).
   * - Descriptor write and lookups of the block in flight
     - The write takes effect at one edge. Lookups that read the descriptor at or before that edge finish on the old
       base and length, and later ones use the new. ``cfg_ack`` rises only after the result of the last old lookup has
       left, and at once when none is in flight. Which lookups fall on either side is free, but no old result
       follows ``cfg_ack``.
     - ``replace`` (a 64-rule block swapped under traffic with only the reserve rows free, then rewritten
       unchanged), ``rulewrites`` (a 16-rule block swapped) and ``cfg_reset``: ``take_result``, "old result ...
       after its block's descriptor write was acknowledged", and "no cfg_ack in 400 clk_cfg cycles". Unit
       testbench, "Replacement of block 6 under four-row traffic" (acknowledge within 3 cycles of the last old
       result, "old block answered after the acknowledge") and the write to a block with no lookup in flight.
   * - Refused descriptor write and lookups
     - Nothing changes and the write is acknowledged at once. Lookups are not affected.
     - ``regmap`` ("Refused writes change nothing, even under traffic") and ``random``.
   * - Two writes to one descriptor
     - Register accesses run one at a time, so the second write starts only after the first is acknowledged, which
       is after its drain. Each accepted write advances the generation by one.
     - ``regmap`` (17 writes to one descriptor, generation read back after the 1st, 15th, 16th and 17th),
       ``replace`` (an unchanged rewrite of a live block) and ``cfg_reset`` (a second write after one that
       ``rst_cfg_n`` cut off).
   * - Default action write and lookups of that port
     - The write takes effect at one edge. Lookups read the default action at the descriptor read, so those that
       pass it before that edge keep the old action. The order is free, and every lookup taken after ``cfg_ack``
       rises gets the new action.
     - ``random`` (default actions rewritten under traffic), checked by ``take_result``.
   * - Counter write and an increment in the same cycle
     - The write wins and the counter reads 0, so that lookup is not counted.
     - Unit testbench, "Counter write and an increment in the same cycle": two writes to each counter while a
       lookup that moves that counter is taken every cycle, so every write meets an increment. It counts the
       meetings, fails if a write meets none, and fails unless the counter then holds exactly the results after the
       write ("read ... after a write that met an increment"). The bench's case generator keeps counter accesses out
       of windows whose lookups move a counter, so the bench never meets this case.
   * - Register access and the clear sweep
     - An access raised during a core reset or the sweep waits, and is carried out once the sweep has ended.
     - Every run at power-up ("STATUS read after power-up") and ``core_reset`` ("STATUS read raised in the core
       reset"): "acknowledged before the clear sweep ended" in ``cfg_handshake``, and STATUS bit 0 read as 1.
   * - Lookups and the clear sweep
     - ``req_ready`` stays low until the sweep ends. A request held on ``req_valid`` is taken at the first edge at
       which ``req_ready`` is high, and misses the session tables.
     - Every run at power-up, and ``core_reset`` after each reset: "the request offered when req_ready rose was not
       taken", the sweep length check in ``core_monitor`` (256 to 262 cycles), and the result of that first lookup.
       Unit testbench, "request taken before the clear sweep ended".
   * - ``rst_core_n`` alone and lookups in flight
     - ``req_ready`` falls with the pin, and no request is taken from then on. Lookups in flight give no result. A
       result that is already on ``res_valid`` when the pin falls stays there until the next edge. Lookups taken
       after the sweep find the reset state.
     - ``core_reset`` (two resets, each with 11 lookups in flight): "req_ready still high 50 ps after rst_core_n
       fell", "req_ready is high while rst_core_n is low", and every later result checked against the reset state.
       Unit testbench, "Core reset in mid-traffic".
   * - ``rst_core_n`` alone and a register access whose acknowledge never reaches ``clk_cfg``
     - The core drops the access, whether it had not started it, was still carrying it out or had finished it, and
       the reset and the sweep clear whatever it had done, rules and staging registers aside. The ``clk_cfg`` side
       keeps its request, so the access is carried out from the start once the sweep has ended, acknowledged once,
       and stands. A read returns the value after the sweep.
     - ``core_reset``, for an access raised as the pin falls (a session write, carried out after the sweep and then
       looked up and read back), and the reset sweep of ``core_reset_sweep``, whose earlier resets land before the
       core's acknowledge: "reset sweep trial ..., ... acknowledged after the clear sweep ended: read ... gave ...". Unit
       testbench, "Core reset while an access is under way at the core": a descriptor write waiting for its drain,
       session writes and a read waiting for their slots and a rule write waiting for its row, each acknowledged once
       after the sweep and read back as written (the read gives 0).
   * - ``rst_core_n`` alone while ``cfg_ack`` is high or rising
     - ``cfg_ack`` stays high until ``cfg_req`` falls, and does not rise again for the same request. If the core's
       acknowledge was already crossing into ``clk_cfg`` when the pin fell, ``cfg_ack`` rises once during the reset
       or the sweep. Either way the access was made before the reset, and the reset and the sweep clear its effect
       like the rest of the core state (Resets and the handshake). A read returns the value from before the reset.
     - ``core_reset_sweep``, the reset sweep: 96 core resets moved in steps of 312 ps from 25 ns before ``cfg_ack`` rises
       to about 5 ns after it, over session, descriptor and default-action writes and default-action reads, with
       ``cfg_req`` held until the sweep has ended. "cfg_ack fell while cfg_req was high", "cfg_ack rose ... times
       for one request", and each register read back (or the read's data) against the time of ``cfg_ack``. Unit
       testbench, "Core reset while cfg_ack is high or on its way": 40 resets from 35 ns before the acknowledge to
       15 ns after it, over session writes and reads, each with one rise of ``cfg_ack`` and the way read back and
       looked up as the acknowledge time says.
   * - ``rst_core_n`` and ``rst_cfg_n`` together
     - The ``clk_core`` side is reset as by ``rst_core_n`` alone and the handshake forgotten as by ``rst_cfg_n``
       alone. An access under way or acknowledged leaves nothing but what it wrote to rules and staging registers. A
       request still held high when ``rst_cfg_n`` ends is carried out after the sweep, acknowledged once, and stands.
     - Unit testbench, "Both resets together": descriptor writes with ``cfg_ack`` high or waiting for a drain, with
       ``cfg_req`` held or released and either reset released first, each read back as empty or as written once
       (generation 1).
   * - ``rst_cfg_n`` alone and an access under way at the core
     - The core finishes the access with its effect, and it is never acknowledged. ``cfg_ack`` is low from the first
       ``clk_cfg`` edge after the pin falls. A request raised after the reset waits until the core has finished, and
       then runs as usual, and a request held high across the reset is such a request.
     - ``cfg_reset`` (the reset lands while a descriptor write waits for its drain under 64-rule traffic, and an ID
       read is raised in the first ``clk_cfg`` cycle after it): "cfg_ack is high while rst_cfg_n is low", the ID
       value, the descriptor read back and a second write of it. Unit testbench, "clk_cfg reset during a drain", and
       "clk_cfg reset at the start of a drain": 24 pulses of 0.1 to 2 ns moved over the first 5 ns of a draining
       descriptor write, with ``cfg_req`` held or lowered, each checked by the generation read back and the rises of
       ``cfg_ack``. At 909 ps the drain ended in every such trial before the ``clk_cfg`` side could forward again, so
       half of them run ``clk_core`` at a third of its rate, which keeps the core busy past that point.
   * - ``rst_cfg_n`` alone and an access that the core has not started
     - The access is carried out whole or not at all, as the core did or did not see the request level before the
       first ``clk_cfg`` edge after the pin falls, where the ``clk_cfg`` side drops it. It is never acknowledged.
     - Unit testbench, "clk_cfg reset on a write that the core may not have started": 80 session and descriptor
       writes cut off across the window up to the acknowledge. Each reads back wholly old or wholly new, with the
       partner way and a decoy address unchanged, and ``cfg_ack`` never rises for it. "clk_cfg reset on a write
       that waits for the clear sweep": 16 descriptor writes cut off as the sweep ends, so that the reset's first
       ``clk_cfg`` edge comes up to 5 ns before the core takes the write. Each is done whole or not at all, and the
       default action that the pins point at from the reset on is never written.
   * - ``rst_cfg_n`` alone and ``cfg_req`` held high across it
     - The reset forgets the handshake, so the held request is a new one if ``cfg_req`` is still high at the third
       ``clk_cfg`` edge after the pin rises (Resets and the handshake). ``cfg_ack`` is low from the first
       ``clk_cfg`` edge after the pin falls. Once the core has finished the access it had, the access is carried out
       again and ``cfg_ack`` rises once for it. A descriptor write held this way advances the generation twice, and
       a write whose ``cfg_req`` falls during the reset is not repeated.
     - Unit testbench, "clk_cfg reset while cfg_ack is high with cfg_req held": descriptor writes with ``cfg_ack``
       high or waiting for a drain, the generation read back after each, and "cfg_ack rose ... times". Its check
       that the ``cfg_req`` pin register stays at 0 while the ``clk_cfg`` side is in reset ("cfg_req was registered
       while the clk_cfg side was in reset") runs throughout.
   * - ``rst_cfg_n`` alone and lookups
     - Lookups are not affected.
     - ``cfg_reset`` (lookups across the reset, every one answered and checked): ``take_result`` and "no result
       within ... cycles".
