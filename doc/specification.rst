Witherite-LPM specification
===========================

Witherite-LPM answers four longest-prefix-match lookups per cycle at 1.35 GHz in
ASAP7. The current release, 2.1, is release 2.0 with a revision field in
STATUS, made in the metal layers of the top (see `Metal revision 2.1`_).
The sources are now the base of release 2.2, a new layout of both levels
for lower power, whose revision field is part of the RTL (see
`Release 2.2`_). Release 1.2 is the same function at 1.2 GHz. Each of the four request
streams has its own copy of the tables. A lookup reads its stream's root
array in the top, walks four trie levels in its own partition, verifies the
candidate leaf, and backtracks at most twice to a shorter stored prefix.
Every lookup takes exactly 27 cycles, so results leave in request order. An
AHB-Lite slave on a 500 MHz clock feeds an update engine that writes every
table copy. Partition copies are written over an 81-bit registered chain.

The port tables and the register map are in the interface guide
(``doc/interface.rst``). This document gives the function, the table formats,
the update protocol, clocks and resets, and the physical plan with its budgets.

Levels and names
----------------

============  ==========================  ===================================
level         module                      instances
============  ==========================  ===================================
top           ``lpm_top``                 one
partition     ``lpm_trie``                ``u_trie0`` to ``u_trie3``, one per stream
============  ==========================  ===================================

In release 2.1 the top is ``lpm_top_eco1``, a metal revision of the 2.0
layout of ``lpm_top``, and the partition is release 2.0's. In the base of
release 2.2 the top is ``lpm_top`` again, laid out from its RTL, and the
partition's layout equals release 2.0's.

Clocks are ``clk`` (lookup, 740 ps) and ``hclk`` (AHB, 2 ns, asynchronous to
``clk``). Modes are ``func`` and ``shift``. In ``shift`` both clock ports carry
the 100 MHz shift clock and ``scan_en`` is 1.

The partition is one hardened block placed four times. It has no parameter that
differs between its copies, so each copy finds its own writes by the position of
the copy mask on the chain (see `Write chain`_).

Lookup function
---------------

A request carries a 64-bit key, a family bit, a 10-bit tag and a valid. Family 0
is IPv4, whose address is in ``key[31:0]``; ``key[63:32]`` is ignored. Family 1
is an IPv6 /64 in ``key[63:0]``.

The key is first left-aligned. For IPv4 the aligned key is
``{key[31:0], 32'b0}``, for IPv6 it is ``key``. Every later stage numbers key
bits by *position*, counting from the most significant bit: position ``p`` is
``aligned_key[63-p]``. A position of 64 or more reads as 0.

The result is the next hop of the longest stored prefix of the request's family
that matches the aligned key, with ``hit`` set. With no matching prefix, ``hit``
is 0 and ``next_hop`` is 0. IPv4 prefixes are /0 to /32 and IPv6 prefixes /0 to
/64. The two families never match each other's prefixes.

Each stream has its own tables. Software normally loads the same tables into all
four copies, but the copy mask allows each stream a table of its own.

Table formats
-------------

All fields are unsigned. Bits not listed are reserved, written as 0 and ignored
on read. A field that a table gives for one kind is ignored in entries of the
other kinds.

Root entry
~~~~~~~~~~

Each stream's root array holds 2,048 entries of 39 bits, addressed by
``{family, aligned_key[63:54]}``, that is the family and key positions 0 to 9.

=========  ==========  ===========================================================
bits       field       meaning
=========  ==========  ===========================================================
38:37      kind        0 terminal, 1 reserved (as terminal), 2 node, 3 leaf
36         fb_valid    the fallback is a stored prefix
35:22      fb_hop      fallback next hop
21:18      stride      node only: ``k``, 1 to 8
17:14      skip        node only, 0 to 15: unchecked positions skipped before the
                       stride
9:0        child       node: level-1 record index of the child block
8:0        leaf        leaf: leaf index
=========  ==========  ===========================================================

The fallback is the longest prefix of length 10 or less that covers the entry's
ten key bits. A terminal entry gives the fallback as the result. A node entry
starts a walk at level 1 with record index
``child + bits(10 + skip, k)`` and position ``10 + skip + k``, where
``bits(p, k)`` is the ``k`` key bits from position ``p`` on, read as a number
with position ``p`` as its most significant bit. The index wraps at 1,024. A
leaf entry goes straight to the leaf check. A root skip has no guard, because
the leaf compare covers every bit of the path.

Node record
~~~~~~~~~~~

Each level has 1,024 records of 32 bits, four to a 128-bit macro word: record
``i`` is bits ``32*(i%4)+31 : 32*(i%4)`` of word ``i/4``.

=========  ==========  ===========================================================
bits       field       meaning
=========  ==========  ===========================================================
31:30      kind        0 empty, 1 internal, 2 leaf pointer, 3 reserved (as empty)
29:26      stride      internal: ``k``, 1 to 8
25:22      skip        internal: ``s``, 0 to 12
21:10      guard       internal: the ``s`` skipped bits, left-aligned
9:0        child       internal: record index at the next level
8:0        leaf        leaf pointer: leaf index
=========  ==========  ===========================================================

A walk arrives at a record with the key position ``p`` and the guard mismatch
position ``m`` (64 at the start). An internal record compares ``guard[11-i]``
with key position ``p+i`` for ``i`` below ``s``. At the first difference, if
``m`` is still 64, ``m`` becomes ``p+i``. The walk goes on in any case. The next
record index is ``child + bits(p+s, k)`` (wrapping at 1,024) and the next
position is ``p+s+k``. A leaf pointer ends the walk and goes to the leaf check.
An empty record ends the lookup with the root fallback. An internal record at
level 4 has no next level and counts as empty. A stride above 8 is reserved.

Once a walk has ended, the later levels pass the lookup on without reading
their macros.

Leaf
~~~~

The 512 leaves sit in two banks of 256 words of 128 bits. Leaf index ``n`` is
word ``n[7:0]`` of bank ``n[8]``.

=========  ==========  ===========================================================
bits       field       meaning
=========  ==========  ===========================================================
63:0       prefix      the prefix, left-aligned, zero beyond its length
70:64      length      0 to 64
84:71      hop         next hop
85         bt_valid    the leaf has a shorter stored prefix
93:86      bt          backtrack index of that prefix
=========  ==========  ===========================================================

The leaf check computes the common-prefix length
``c = min(lzc(aligned_key ^ prefix), m)``, where ``lzc`` counts leading zeros
(64 for zero). The leaf hits if ``c >= length``, and the result is its hop.

Backtrack entry
~~~~~~~~~~~~~~~

Each backtrack array holds 256 entries of 32 bits. The two arrays of a stream
hold the same contents, and each backtrack stage reads its own.

=========  ==========  ===========================================================
bits       field       meaning
=========  ==========  ===========================================================
6:0        length      0 to 64
20:7       hop         next hop
21         next_valid  a still shorter prefix follows
29:22      next        backtrack index of that prefix
=========  ==========  ===========================================================

If the leaf misses and ``bt_valid`` is set, backtrack stage 1 reads entry
``bt`` and hits if ``length <= c``. If stage 1 read an entry, missed, and that
entry's ``next_valid`` is set, stage 2 reads entry ``next`` from its own array
and hits under the same rule. A hit gives that entry's hop. If nothing hits, the
result is the root fallback.

Table compiler and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model's compiler builds these tables from a prefix list. It pushes
the longest covering prefix into every slot that has no longer prefix below it,
so each slot leads to a leaf that either matches or has the answer among its
shorter prefixes. A key that leaves the path where the walk does not branch on
it, inside a skip or after the walk's last stride, meets a leaf that it does not
fully match. The answer is then the longest shorter prefix whose length is at
most the common-prefix length. The compiler lists each leaf's shorter prefixes
by falling length and checks, for every position at which a key can leave the
path, that the answer is the first or second of them. A set for which two steps
do not suffice is rejected with the leaf and the position that fail.

Per stream, with both families sharing them, the tables hold at most 1,024
records a level, 512 leaves and 256 backtrack entries, and the compiler rejects a
set that needs more. Prefixes of length 10 or less live only in root fallbacks,
and never need a leaf. A stride of 0 or above 8, and a node record's skip above
12, are reserved and must not be written.

Pipeline
--------

A lookup captured in the input register at edge ``e`` is in the register of
cycle ``n`` after edge ``e + n``. Its result is on the result ports after edge
``e + 27``.

=======  ===============================  =====================================================
cycle    place                            work
=======  ===============================  =====================================================
0        top, north end of spine          input register, free clock
1        root array                       align the key, read the root array
2        top, at root array outputs       root entry register
3        station beside the partition     root decode, first stride, level-1 index
4        partition input flops            registered partition inputs
5-7      partition, level 1               node read, node register, extract and add
8-10     partition, level 2               as level 1
11-13    partition, level 3               as level 1
14-16    partition, level 4               as level 1
17-19    partition, leaf                  leaf read, leaf register, compare and length
20-22    partition, backtrack 1           read, register, length compare
23-25    partition, backtrack 2           read, register, compare into the output flops
26       station beside the partition     return station
27       top, south end of spine          output register
=======  ===============================  =====================================================

A macro is read only for a valid lookup that needs it. A lookup that resolves at
the root or at a level still takes all 27 cycles, and its slots at the macros
after that point are free for table writes. There is no stall and no
backpressure.

Table updates
-------------

Command
~~~~~~~

Software writes the data registers and then the command register over AHB-Lite
(register map in the interface guide). One command writes one whole word to the
copies selected by its copy mask. The target selects the memory:

======  ===============================  ==========  ===================
target  memory                           address     data bits used
======  ===============================  ==========  ===================
0-3     node level 1 to 4                0-255       127:0
4, 5    leaf bank 0, 1                   0-255       127:0
6       both backtrack arrays            0-255       31:0
7       root array                       0-2047      38:0
======  ===============================  ==========  ===================

The slave passes the command to the update engine by a four-phase request and
acknowledge, each through a two-flop synchronizer. The payload registers have no
reset. They are stable from the request until the acknowledge is seen low,
through an AHB reset too, and the engine captures them into its own registers
when it sees the request.

The command write is held with wait states until the engine has captured the
command, and then ends OKAY. It ends with an ERROR response at once, with no
request raised, if the engine is busy or the lookup domain is in reset, as seen
through the status synchronizers. It also ends with ERROR if the lookup domain
enters reset while it waits. Software polls ``STATUS.BUSY`` to avoid the error.

The fabric bridge posts writes and does not return an ERROR response to the
processor, so the slave keeps a sticky ``STATUS.ERROR_SEEN`` bit. It is set in
the second cycle of every ERROR response (the cycle with ``ahb_hresp`` and
``ahb_hreadyout`` both high), so the next transfer's data phase reads it set. A
STATUS write with bit 4 set clears it, a response in the same cycle wins over
the clear, and ``hresetn`` clears it. The bit was added after the RTL freeze of
release 1.1 and is built in the top's metal layers from its spare cells (see
Spare cells).

Engine
~~~~~~

The engine keeps a pending bit for every copy. After a capture it works on that
word alone:

#. A root command sets a pending bit for each selected stream. The word is
   written into that stream's root array in the first cycle in which the array
   is not read, and the bit then clears.
#. A partition command sends the word as two beats on the chain, half 0 and
   then half 1 in the next cycle, and sets the pending bit of each selected
   copy. Eight cycles after the half-1 beat, once the beat has reached every
   partition and ``wr_pending`` has had time to return, a bit clears in the
   first cycle in which that copy's registered ``wr_pending`` is low.
#. When every pending bit is clear, the engine waits 27 more cycles. A lookup
   that read the old contents of the word before the write has then finished
   every read that it makes, so software can reuse any word that it has
   unlinked.
#. The engine is then idle and ``STATUS.BUSY`` falls.

Writes are therefore applied in issue order, one word at a time, and a lookup
sees each word either before or after a write, never in part. Software builds a
subtree before it writes the pointer to it, and unlinks a subtree before it
reuses its words.

Idle-cycle rule and timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory is written only in a cycle in which it is not read, and the request
port has no ready. While a write waits, each stream must therefore leave at
least one cycle in every 128 without a valid request. At 1.35 GHz that still
carries 1.3395 G lookups per second per stream, against the 1.339 G needed. Under that rule every pending bit
clears within 141 cycles of the capture. If any pending bit is still set 256
cycles after the capture, the engine raises its timeout, which sets
``STATUS.TIMEOUT``. The engine still waits and the write still lands once the
memory is free. A lookup-domain reset abandons it.

Write chain
~~~~~~~~~~~

A beat has 81 bits:

=======  =========  ===================================================
bits     field      meaning
=======  =========  ===================================================
80       valid      a beat is present
79:76    mask       copy mask, bit 0 for the next partition on the chain
75:73    unit       target 0 to 6
72:65    address    word address
64       half       0 for data bits 63:0, 1 for bits 127:64
63:0     data       half of the word
=======  =========  ===================================================

The chain runs from the top through ``u_trie0``, ``u_trie1``, ``u_trie2`` and
``u_trie3``, and is registered once at the input pins of each partition. Each
partition takes a beat whose mask bit 0 is set, and passes the beat on from its
input register with the mask shifted right by one. Stream ``s`` therefore owns
mask bit ``s`` at the top. The chain output of ``u_trie3`` is not read.

A half-0 beat loads the low 64 bits of the partition's staging register. A
half-1 beat completes the word and moves unit, address and all 128 bits to the
pending register, and ``wr_pending`` rises in the next cycle. A half-1 beat
with no half-0 beat since the last half-1 beat or reset is ignored, so a word
whose low half a reset has cut is never written half old. A pending word is
written into its macro in the first cycle in which that macro is not read. A
backtrack word is written into each of the two backtrack arrays in the first
cycle in which that array is not read, and is pending until both are written.
``wr_pending`` falls in the cycle after the last write. Unit 7 is ignored.

Clocks
------

========  ========  ===========  ===================================================
clock     period    source       sinks
========  ========  ===========  ===================================================
clk       740 ps    west edge    input registers, reset tree, in-flight tracking,
                                 gate enables, update engine, and through the gates
                                 all other lookup logic, root arrays and partitions
hclk      2 ns      west edge    AHB-Lite slave and its synchronizers
========  ========  ===========  ===================================================

The two clocks are asynchronous. The only crossings are the request, the
acknowledge, the engine's busy and timeout levels and the lookup domain's reset
flag, each through a two-flop synchronizer, and the command payload, which is
held stable under the request.

Clock gating
~~~~~~~~~~~~

Each stream has two integrated clock gates in the top: one at the tap of its
partition, which clocks the whole partition, and one for the stream's own top
logic after the input register (cycles 1, 2, 3, 26 and 27, and the root array).
Both take the same enable, which is a register on the free clock. It is loaded
from ``req<s>_valid`` at the same edge as the input register, so the root read
in cycle 1 is always clocked. The test enable of every gate is ``scan_en``.

Because the enable is a register, a term that holds in the cycle that ends at
edge ``k`` of ``clk`` opens the gates for edge ``k + 1``. The gates of stream
``s`` pass these edges and no others:

* Edges ``e + 1`` to ``e + 28`` for a request of the stream that is sampled at
  edge ``e`` with ``rst_n`` high. The last of them clears the output valid, so
  every stage valid is cleared before the clock stops.
* Every edge that the engine's busy flag opens. The flag is set at the edge
  that captures a command and cleared at the edge ``b`` at which the engine
  falls idle, so the last edge that a command opens is ``b + 1``.
* Every edge that a beat opens while it is on the chain ahead of the partition
  or in its pin register. The engine keeps a shift register of beat valids as
  long as the chain for this term. It stays busy for at least 30 cycles after
  its last beat has reached ``u_trie3``, so this term never opens a later edge
  than the busy flag.
* Edges ``r + 2`` to ``r + L + 5`` for a lookup-domain reset in which ``rst_n``
  is first sampled low at edge ``r`` and sampled high again at edge ``r + L``.
  The partition's pin register therefore samples ``srst_n`` low at the first
  edge at which it is low, and the gates stay open up to the fourth edge after
  the one that releases ``srst_n`` (``r + L + 1``). The reset also ends the
  request term, which passes no edge after ``r + 1``.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The registers of the table write path hold between table writes, so they have
clock gates of their own. Each gate is an ``lpm_clock_gate`` like the tap
gates. Its test enable is ``scan_en``, and its enable takes the level's
synchronous reset, so that a reset cycle clocks the registers behind it as the
free clock did. Every register behind one of these gates loads at each edge of
its gated clock, with no multiplexer that feeds its value back.

==================  =========  ===================================  =====  ===============================
gate                level      registers                            flops  enable
==================  =========  ===================================  =====  ===============================
``u_beat_gate``     partition  ``beat`` (chain pin register)        80     ``chain_in[80] | ~reset_n``
``u_staging_gate``  partition  ``staging``                          64     ``(take & ~half) | ~reset_n``
``u_word_gate``     partition  ``write_address``, ``write_data``    136    ``complete | ~reset_n``
``u_command_gate``  top        ``target``, ``mask``, ``address``,   146    ``capture | ~reset_n``
                               ``data``
``u_beat_gate``     top        ``beat`` (chain origin)              80     ``send | ~reset_n``
==================  =========  ===================================  =====  ===============================

The partition's gates stand in ``u_write`` and run from the partition's
``clk``, behind its tap gate, with ``reset_n`` the pin register of
``srst_n``. The top's gates stand in ``u_engine`` and run from the free
``clk``, with ``reset_n`` the engine's copy of the lookup reset. The
partition's gates hold 280 of the write port's 291 flops, and the chain's
valid register, ``staged`` and the pending flags stay on ``clk``. The
engine's gates hold 226 of its 259 flops, and its other registers stay on
the free clock.

The table counts the flops behind clock gates in the synthesized netlists of
commit 408897b, against those of the base (commit 5f60600), with the same
synthesis. A partition's flops are all behind its tap gate in the top, so the
subsystem counts them there.

==========================  ======  ======================  ======================
netlist                     flops   behind gates, base      behind gates, now
==========================  ======  ======================  ======================
``lpm_trie``, own gates     2,499   0                       280 (11.2%)
``lpm_top``                 2,164   1,384 (64.0%)           1,610 (74.4%)
subsystem, four partitions  12,160  11,380 (93.6%)          11,606 (95.4%)
==========================  ======  ======================  ======================

The pin register's gate can only open from the chain's valid bit at the
partition pin, so its enable is a path from the ``chain_in[80]`` port to the
gate. It has the 228 ps that the input budget leaves the partition (see
Partition port budgets), less the lead of the gate's clock over the
partition's mean register arrival. Both chain registers that the gates hold
stay boundary flops with their cells and Vt. The pin register's D input still
comes from ``chain_in`` alone, and the chain origin's D logic is that of
release 2.0.

Edges are counted at the level's clock below, which for a partition is its
``clk`` after the tap gate. A reset edge is an edge at which the level's
``reset_n`` is low: for a partition an edge that follows one that sampled
``srst_n`` low, and for the engine the second edge after one that sampled
``rst_n`` low. The gated registers change as follows, and hold their value at
every other edge:

* ``chain_out[79:0]`` of a partition changes only at an edge after which
  ``chain_out[80]`` is 1, or at a reset edge.
* The chain origin, which ``u_trie0`` sees on ``chain_in[79:0]``, changes
  only at an edge after which ``chain_in[80]`` of ``u_trie0`` is 1, or at a
  reset edge of the engine.
* The pending word (``write_address`` and ``write_data``, which drive the
  address and data pins of every macro of the partition) changes only at an
  edge that completes a word, or at a reset edge.
* ``staging`` changes only at an edge that takes a half-0 beat for this copy,
  or at a reset edge.
* The engine's command registers, and with them ``root_address`` and
  ``root_data`` at the root stages, change only at an edge that captures a
  command, or at a reset edge of the engine.

A reset edge loads whatever is at the registers' inputs, so their values are
undefined after reset until the next beat, word or command loads them. No
write uses them before then, because the reset clears the chain valid,
``staged`` and the pending flags.

In a window with no beat on the chain, no command captured and no reset edge,
none of the five gates passes an edge. A partition word passes two edges of
the pin register's gate in every partition, one for each beat whatever its
mask, and one edge each of the staging and word gates in every copy that it
is for. In the engine it passes one edge of the command gate and two of the
chain origin's gate. A root word passes one edge of the command gate alone.
Each gate also passes every reset edge.

Resets
------

Both resets are synchronous, since no ASAP7 scan flop has an asynchronous reset.

``rst_n`` resets the lookup domain. The chip's reset controller asserts and
releases it on ``clk`` edges. The input registers take it directly, so a request
in the first cycle after release is accepted. It is registered once at the west
edge, and each later stage is reset by a registered copy delayed so that the
stage leaves reset no later than the first accepted request reaches it. Each
partition receives its own ``srst_n`` from a top register, and registers it once
at its pin. Every lookup in flight is cleared within four cycles of assertion.
If ``rst_n`` is first sampled low at edge ``r``, the result of the request
sampled at edge ``r - 27`` is still presented from ``r`` to ``r + 1``, and no
later result is given for a lookup accepted before the reset. The reset also
clears the engine and its pending bits, the chain, each partition's staging and
pending registers, and the handshake's ``clk`` side. Table contents are kept. A
word whose write was in progress may have reached some copies and not others,
and ``STATUS.RESET_SEEN`` tells software to write it again.

``hresetn`` resets the AHB slave. The slave takes it directly, so it leaves
reset in the same cycle as the manager, and its outputs follow AMBA during reset
(``ahb_hreadyout`` high, ``ahb_hresp`` OKAY). The request falls, the payload is
kept, and lookups and a word that the engine has captured go on. The slave
raises no new request until the acknowledge of the last one has been seen low.

==========  ==========  ==================================================================
reset       minimum     why
==========  ==========  ==================================================================
rst_n       16 clk      the reset flag reaches the slave (2 ``hclk``), the slave drops its
                        request (1 ``hclk``), and the drop has passed the ``clk``
                        synchronizer before release (3 ``clk``), so no command is captured
                        after the slave has answered ERROR
hresetn     8 hclk      a request that fell with the reset has passed the engine's
                        synchronizer and its acknowledge has returned (about 6 ``hclk``)
==========  ==========  ==================================================================

A reset of either domain alone leaves the other working. The status register's
``RESET_SEEN`` bit is set by every lookup-domain reset and by ``hresetn``, and
stays set until software clears it. ``ERROR_SEEN`` is cleared by ``hresetn``
alone, and a lookup-domain reset leaves it as it is.

Test
----

Every flop except the first stage of each synchronizer is on a scan chain, and
no chain mixes ``clk`` and ``hclk``. Each partition has two chains on its
``scan_in[1:0]`` and ``scan_out[1:0]``. The top has 11 chains on
``scan_in[10:0]`` and ``scan_out[10:0]``: chains ``2s`` and ``2s+1`` are the
two chains of ``u_trie<s>``, chains 8 and 9 hold the top's ``clk`` flops, and
chain 10 holds the ``hclk`` flops. ASAP7's scan flop has only an inverted
output, so a chain may invert. In ``shift`` mode ``scan_en`` is 1 and every
clock gate is open. The RTL drives the scan outputs low until the chains are
stitched.

Size
----

The first synthesis of each level gave far fewer cells than the plan's
estimate of 20,000 per partition and 12,000 in the top, because the pipeline
carries only the fields that a later stage reads and every table is in a
macro. The planned size is corrected here, and nothing is padded.

=============  ==============  ============  ==========  ======================
level          cells planned   synthesized   flops       standard-cell area
=============  ==============  ============  ==========  ======================
``lpm_trie``   20,000          6,673         2,499       1,058 um2
``lpm_top``    12,000          6,016         2,163       789 um2
=============  ==============  ============  ==========  ======================

With four partitions the subsystem has about 32,700 cells after synthesis and
about 39,000 placed, with taps and end caps on top, against the 92,000 first
estimated. The figures are from the first synthesis at the slow corner and
move with the RTL until it is frozen. Synthesis at 740 ps (release 2.0) gives
6,829 cells per partition and 6,085 in the top, from the same RTL.

Spare cells
-----------

Both levels hold spare cells, so that a logic fix after tape-out can be made
in the metal layers alone. The spares stand in clusters, one beside each
piece of logic that a fix is likely to touch. Every cluster holds the same 13
cells and one ``TIEHIx1`` and one ``TIELOx1`` that tie their inputs:

======  =======================  =====  ====  ========================================================
type    cell                     count  tie   use in a fix
======  =======================  =====  ====  ========================================================
inv     ``INVx2_ASAP7_75t_R``    2      low   polarity of a new or changed term
buf     ``BUFx2_ASAP7_75t_R``    2      low   a repeater on a rerouted net, or hold delay
nand2   ``NAND2x1_ASAP7_75t_R``  2      low   a qualifying term, or with an inverter an AND
nor2    ``NOR2x1_ASAP7_75t_R``   2      high  an OR of two conditions, or a gated low level
aoi22   ``AOI22x1_ASAP7_75t_R``  1      low   a sum of two products in one stage
oai22   ``OAI22x1_ASAP7_75t_R``  1      high  a product of two sums in one stage
ao22    ``AO22x1_ASAP7_75t_R``   1      low   a two-input multiplexer, with an inverter for the select
flop    ``SDFHx1_ASAP7_75t_R``   2      low   a register bit for a delayed or added signal
======  =======================  =====  ====  ========================================================

The kit has no multiplexer cell, so ``AO22x1`` stands in for one. The cells
are the smallest strengths that the layout may use, since the kit's ``xp``
sizes are on the list of cells that no step may add, and regular Vt, like
most cells of both levels (96% of the partition's and 83% of the top's). Each input is tied to the level
that turns off the cell's series stack, to keep the leakage low.

A fix of this design is expected to add or remove a term in one stage's
next-state or data logic: a few gates, an inverter or buffer for polarity or
drive, and at most a register bit or two. One cluster holds such a fix, and
the count follows from the places where one is likely:

=========  =============  ==========================================================
level      cluster        logic beside it
=========  =============  ==========================================================
partition  ``level1``     bit extract and child-base add of trie level 1
partition  ``level2``     bit extract and child-base add of trie level 2
partition  ``level3``     bit extract and child-base add of trie level 3
partition  ``level4``     leaf decode of trie level 4
partition  ``leaf``       leaf compare and common-prefix length
partition  ``write``      write port, its staging and pending registers
partition  ``input``      input port registers
partition  ``output``     output port registers of backtrack stage 2
top        ``engine``     update engine
top        ``ahb``        AHB-Lite slave
top        ``root<s>``    root stage and outgoing station of stream ``s``
top        ``return<s>``  return station of stream ``s``
=========  =============  ==========================================================

The partition therefore holds 104 spares and 16 ties, and the top 130 spares
and 20 ties. Against the other logic cells of the routed levels, about 8,000
in the partition and 10,400 in the top, the spares are 1.3% and 1.2% of each
level. The partition's spares and ties take 14.8 um2, or 0.07% of its core,
and the top's 18.5 um2, so the partition's utilization stays at the 53% that
the floorplan plans (52.73% routed, ``layout-targets``).

The spare step runs right after global placement and the scan stitching. It
places each cluster on the free sites nearest the median place of the flops
that the cluster serves, found by the instance names in the level's settings,
and fixes the cells there. The logic spares, the ties and the tie nets are
marked dont_touch, so no repair step changes them.

A fix must also find the signals that it reads on the lower layers beside the
cluster, or it needs the upper masks as well. Each cluster therefore has a
list of such signals in ``spare_reads`` of the level's settings, and the spare
step moves the cluster's anchor from the median place to the pin of those
signals that brings the most of them within 10.8 um (``spare_reach``, the 40
rows within which the step places the cells), counting the outputs of the
buffers and inverters that they drive. ``make spare-reach`` then requires
wire or a pin of every listed signal on M4 or below within that distance of
the cluster's box. A branch of that length on M2 to M4 adds about 2 fF, a
picosecond or two on the paths that the spares serve.

=============  ==============================================================  ===================================
cluster        signals                                                         why
=============  ==============================================================  ===================================
``ahb``        ``ahb_hwdata``, ``access_index``, ``access_write``, ``phase``   write data, address decode and
                                                                               response phase of a register change
``engine``     ``phase``, ``busy``, ``acknowledge``, the synchronized          the engine's state and its
               request, ``root_pending``, ``copy_pending``                     handshake
``root<s>``    ``read_valid``, ``entry_valid``, ``lookup_valid``,              valids and state of the root read
               ``lookup_state``                                                and the outgoing station
``return<s>``  ``station_valid``, ``station_hit``, ``res_valid``               valid and hit of the return station
``level<n>``   ``node_valid``, ``node_state``, ``node_position`` (level 4:     the node stage that feeds bit
               ``node_kind``)                                                  extract and child-base add
``leaf``       ``entry_valid``, ``entry_leaf``, ``entry_backtrack_valid``,     terms of the leaf compare
               ``entry_mismatch``
``write``      ``beat_valid``, ``staged``, ``wr_pending``, ``level_pending``   the write port's handshake
``input``      ``stage_valid``, ``stage_state``                                the input port registers
``output``     ``out_valid``, ``out_hit`` of backtrack stage 2                 the output port registers
=============  ==============================================================  ===================================

Release 1.2's ``ERROR_SEEN`` change needed nine masks because the only nets
that carry ``hwdata[4]`` near the ``ahb`` cluster ran on M5 and above (run
record "Spare clusters within reach"). Signals of one cluster that are placed
farther apart than twice the reach cannot all be met from one place, and the
report lists them.

The spare flops are scan flops, so that a fix can put a new register on a
chain in metal. Their ``D``, ``SI`` and ``SE`` are tied low, and they stay
off the scan chains, which the scan checks know by their names. Their clock
pin is on the clock net of the flops that the cluster serves, so the clock
tree builder takes them as sinks (two in each cluster). A clock pin tied to a
constant would leave a register that the timer reports as unclocked, which
the constraint checks of continuous integration and sign-off refuse. With
its clock from the tree a spare flop also needs no new clock wire in a fix.

Release 1.2 built ``STATUS.ERROR_SEEN`` from seven spares of the ``ahb``
cluster and its two tie nets, with no cell added, moved or resized
(``eco/error_seen.eco`` in that release's commit). Release 2.0 synthesizes
that register from the RTL and leaves every spare free. Release 1.2 used
them as follows:

=====================  ===============================================================
spare                  use
=====================  ===============================================================
``spare_ahb_flop_0``   the ``ERROR_SEEN`` register, last flop of scan chain 10
``spare_ahb_aoi22_0``  hold term, the value and no clear (``B2`` on ``spare_ahb_high``)
``spare_ahb_ao22_0``   next state, the response's second cycle or the hold term under
                       ``hresetn``
``spare_ahb_oai22_0``  STATUS read select from the three index bits (``B2`` on
                       ``spare_ahb_low``)
``spare_ahb_nor2_0``   read term, the value where STATUS is read
``spare_ahb_nor2_1``   read data bit 4, the old bit or the read term, inverted
``spare_ahb_inv_0``    drives the ``ahb_hrdata[4]`` port
=====================  ===============================================================

The ``ahb`` cluster keeps one flop, two ``NAND2x1``, one ``INVx2`` and two
``BUFx2`` for a second fix. That is a register bit with an enable or a
two-input term, but no sum of products: a second fix of that kind takes the
gates of the ``engine`` cluster, 11 um to the east, which keeps all 13 of its
spares and whose flops are on ``clk``, so an ``hclk`` register comes from the
``ahb`` cluster's last flop.

Release 2.1 takes two inverters and two NAND2 gates of the ``ahb`` cluster
for its revision field (see `Metal revision 2.1`_). In the base of release
2.2 the field has cells of its own beside the cluster, and every spare is
free (see `Revision field cells`_).

Partition floorplan
-------------------

The partition is a stack of two macro rows with a corridor between them. The
six ``fakeram_256x128`` macros stand in three columns, the four node levels and
the two leaf banks, and the two ``fakeram7_256x32`` backtrack macros stand one
above the other against the east edge, which faces the spine in the top.

In release 2.0 the outline and the pins are fixed settings, equal to those of
release 1.2, because the chip floorplan does not change and the partition is
placed 32 times in it. The die is 110.16 x 183.87 um with the core 0.27 um
inside it (``die_size`` in ``flow/trie/settings.tcl``). The pins come from
``flow/trie/pins.txt``, which ``flow/pin_table.py`` wrote from release 1.2's
abstract and which gives each pin's layer and rectangle. ``flow/floorplan.py``
places the macros by query from that outline, as before, and each pin where
its rectangle meets the outline. It stops if the netlist has a port that the
table lacks, or the table a pin that the netlist lacks. A larger netlist
therefore raises the utilization and cannot move a pin.
``flow/check_floorplan.py`` holds the placed partition to the result. It
counts the spare flops apart from the chains and holds their ``SI`` and
``SE`` on a spare tie net. A placed DEF with
the ``SE`` of ``spare_level1_flop_0`` taken off its tie net fails it.

The height is fixed by the macros, two rows of 84 um and a corridor of at least
15 um. Release 1.2 sized the width for the utilization target of 53% on the
routed partition, counted as standard cells, taps and macros over the core:

==========================================================  ==============
item                                                        area
==========================================================  ==============
standard cells as synthesized                               1,057.9 um2
scan flops (``SDFHx1`` is 1.35 um wide, ``DFFHQNx1`` 1.08)  182.2 um2
growth from the scan netlist to the routed partition, 15%   186.0 um2
taps and end caps                                           91.2 um2
macros, six of 1,404.5 um2 and two of 351.1 um2             9,129.1 um2
total                                                       10,646.4 um2
==========================================================  ==============

The core is therefore about 20,090 um2, or 109.6 um wide. The macros take 45%
of the core, so an error of half in the growth figure moves the routed
utilization by less than one point. At the fixed outline of release 2.0 the
same target is met by the netlist instead. The 53% plus or minus one point
of ``layout-targets`` holds the routed partition's cells and taps to about
1,720 um2 at most, which is 54% of the core.

Every macro pin lies on one long edge, so each column turns its pins to a
logic channel. Each macro is flipped so that its clock, address and enable
pins face the corridor and its read data faces the die edge. With read data at
the corridor instead, global routing overflowed by 1,017 tracks against 24.

==========  ======================  ======================  ================
column      north row               south row               pins face
==========  ======================  ======================  ================
west        level 3 (R180)          level 4 (MY)            west channel
middle      level 2 (MX)            leaf bank 0 (R0)        west channel
east        level 1 (R180)          leaf bank 1 (MY)        east channel
inner edge                          backtrack 1 and 2 (R0)  east channel
==========  ======================  ======================  ================

The macros block M1 to M4 and M5 runs only north and south, so every east-west
wire crosses the columns in the corridor on M2 and M4. The corridor is about
15.1 um high, which gives about 390 M2 and 310 M4 tracks. The strips between the
macro columns and the die edge are closed to M1 to M4, because the router
otherwise takes them as a shortcut and overflows them. Each macro has a
1.08 um keep-out.

=====================================  ============  =======================
interface                              edge          place
=====================================  ============  =======================
``lk_in_*``                            east, M4      north half
``clk``                                east, M4      mid height
``srst_n``                             east, M4      just below ``clk``
``lk_out_*``                           east, M4      corridor, south half
``chain_*``, ``wr_pending``            south, M5     west channel
``scan_en``, ``scan_*[0]``             south, M5     west channel
``scan_*[1]``                          south, M5     east channel
=====================================  ============  =======================

The grid has M1 and M2 rails and M5 straps of 0.12 um at a 5.4 um pitch. The
straps cross the macros' M4 supply pins and are the partition's supply pins.
Where the regular pattern leaves a row piece beside a macro column more than
about 3 um from its first strap, one more pair stands 2.5 um clear of the
halo (at x = 20.57 and 79.65 um in the partition's own view), 23 straps a rail
in all. The buffers that drive the macro pins crowd into those row pieces, and
without the pairs their current ran up to 4.4 um along the 0.018 um rails,
which drops 0.78% at the partition's full load of 76.7 mW against its 0.5%
share. The pairs stand clear of the halo because a via column right at the
pin edge takes the M4 tracks on which the pins escape. A regular pair that
would land on a macro's edge or halo reaches neither the macro's supply pins,
which end 0.048 um inside its edge, nor a row, so it is moved onto the pins
(at x = 16.39 and 75.47 um). It stands 0.24 um inside the pins' ends, since a
cut at the very end of a supply pin comes within 0.03 um of the signal pins
on the macro's edge, against the 0.04 um that M4 needs.
Taps stand at most 25 um apart along the rows.

Partition port budgets
----------------------

Every partition port is registered at its pin. Its partner register stands in
the top station beside the partition, or for the write chain in the next
partition along the chain. The budgets split the 740 ps cycle between the two
sides and count from the mean clock arrival at the partition's registers, so
the partition's own insertion delay does not move them.

==================================================================  ==========  ========
ports                                                               max         min
==================================================================  ==========  ========
``lk_in_*``, ``srst_n``, ``chain_in``, ``scan_en``, ``scan_in``     450 ps in   30 ps in
``lk_out_*``, ``chain_out``, ``wr_pending``, ``scan_out``           450 ps out  0 ps out
==================================================================  ==========  ========

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_L``, and
every output drives 4 fF. On an input the top's share is the offset of the
station clock from the partition's mean arrival (50 ps, the tap spread and the
derate on unshared branches), the station flop's clock to output (97 ps) and a
repeater with 100 um of M4 (80 ps), 227 ps in all. None of it shrinks with the
period. A maximum of 450 ps leaves the top 223 ps for longer wires and leaves
the partition 740 - 450 - 25 - 37 = 228 ps from the pin to its input flop. On
an output the partition keeps 740 - 450 - 25 = 265 ps from its clock to the
pin. At 833 ps (release 1.2) the same budgets left the partition 316 and
358 ps. In the trial of ``runs/grade_740.rst`` the partition kept +91.2 ps on
its worst input and +56.0 ps on its worst output at SS. The longest
hop outside is the write chain from ``u_trie1`` to ``u_trie2`` across the
spine, about 250 um with two repeaters (180 ps), within its 450 ps. The minimum
of 30 ps is the station flop's clock to output at the fast corner with the
early derate, so the station clock must not run earlier than the partition's
mean arrival.

In functional mode ``scan_en`` is held low by case analysis, and it is timed in
the shift mode at the shift clock. Its tree reaches every flop and clock gate,
which takes over 400 ps at the slow corner and could not meet the functional
cycle. The tester therefore changes ``scan_en`` only with the clocks stopped or
in shift.

Speed grade 2.0
---------------

Release 2.0 runs ``clk`` at 740 ps, for the 1.35 GHz forwarding pipelines
(1.19 G lookups per second and one in eight with a third lookup, 1.339 G).
Everything else keeps release 1.2's figures in its own units: the function
and the 27 cycles, ``hclk`` and the shift clock, the uncertainty and derates,
the chip port budgets (requests 375 ps, results 415 ps, AHB 900 ps), every
target of the requirements, the outlines, the pins and the bump map.

Release 1.2's RTL was laid out at 740 ps before any change was planned
(``runs/grade_740.rst``). No path group failed at placement, where the
partition's child index path had +4.6 ps with ideal clocks and before any
repair, and the top's worst lookup path +69.0 ps. After the clock trees and
the repair of the layout stages, the sign-off command read +30.0 ps in the
partition and +48.7 ps in the top, and flat timing +25.8 ps, with 5.23% SLVT
cells. The grade is therefore closed as follows.

* RTL. No stage moves work across a register, and the RTL stays that of
  release 1.2. The partition's worst path is the level stage's child index
  (skip shift, stride shift and the add to the child pointer), not the guard
  compare that the plan first named, and it closes after repair with more
  than the 7 ps that flat timing needs. No register move is held in
  reserve. The node read cycle has +79.3 ps at placement on the SRAM
  model's typical view, an estimate, and a real read 20% slower at SS would
  take about 44 ps of it, which leaves too little for the skip shift. A
  partition short of 7 ps takes a faster Vt on the child index path.
* Thresholds and sizes. The layout's repair takes the faster Vt before a
  stronger cell (``ECO_VT_ORDER`` and the repair steps), within the 32% SLVT
  limit. The top's station, return and chain-origin flops keep release 1.2's
  cells and Vt (``flow/top/boundary_flops.tsv``), because the partition's
  30 ps minimum input delay is their clock to output at the fast corner. The
  flow sets those cells after the scan swap and holds them from the clock
  tree on, and ``make boundary-flops`` compares them with release 1.2's.
* Budgets. The partition's port budgets stay 450 ps in and out, counted
  from the mean clock arrival at the partition's registers (see
  `Partition port budgets`_). The top's share of an input does not shrink
  with the period, since it is the station flop and its wires, so the
  partition takes the whole 93 ps. The partition's own share of an input
  falls from 316 to 228 ps and that of an output from 358 to 265 ps. The
  minimum input delay stays 30 ps, since the station flops keep their cells.
* Floorplan. The partition's outline (110.16 x 183.87 um), the top's die
  (292.086 x 379.62 um), both levels' pins and the bump map are settings
  equal to release 1.2's, not derived from the netlist, so the chip
  floorplan does not change. The partition's cells and taps are budgeted at
  about 1,720 um2, which holds 53% plus or minus one in that outline.
* Power. The SRAM powers scale with the clock to 6.75, 2.25 and 9.0 mW. The
  sign-off command keeps the 1.2 GHz figures of the limits, and the
  project's own power ratio and spread drop use the scaled ones.

The layout also serves a 1.2 GHz chip. Every path is single-cycle within
``clk`` or bounded by one ``clk`` period, so setup at 833 ps follows from
740 ps, and hold, the clock targets and the drop do not get worse at the
slower clock.

Metal revision 2.1
------------------

Release 2.1 is metal revision 1 of the release 2.0 top. It gives STATUS a
read-only revision field, so that software and production test can read the
release that they run on. Bits 31:24 give the base release as two BCD digits
(0x20) and bits 23:16 the metal revision (0x01). Bits 15:5 still read 0 and
bits 4:0 do not change. The field is a constant of the layout, without a
flop or a reset, and a STATUS write leaves it as it is. Releases 1.0 to 2.0
read 0 in bits 31:16. The interface guide's register map gives the field as
software sees it.

This section describes release 2.1 as its commit builds it. The files and
make targets that it names stand in that commit and not at the 2.2 commits
(see `Releases 2.0 and 2.1 at their commit`_).

The revision is a field of STATUS and not a register of its own at 0x018.
A register there would need a decode of index 6, a new ``legal`` term and
changes to six read-data bits, about nine to eleven gates against the nine
logic spares of the ``ahb`` cluster. A read of 0x018 on an older part also
ends with ERROR, while bits that are reserved today read 0 on every part.
The register map therefore keeps every address, and 0x018 and the other
unlisted addresses still end with ERROR.

Build
~~~~~

The change is an ECO on the frozen release 2.0. The RTL, the benches and
the scripts of release 2.0 stay as they are, so that ``make`` rebuilds both
2.0 levels, and ``make release-2.0-digests`` shows the rebuilt layouts,
netlists and abstracts equal to release 2.0's
(``eco/release_2.0.digests``). The changes of the RTL, the bench and the
register model are patches in ``eco/revision_field/``, which ``make
eco1-sources`` applies to copies in ``build/lpm_top_eco1/src/``. The patched
RTL is synthesized as the reference for the equivalence check. A scripted
stage then makes the change on the routed 2.0 top from the ``ahb`` cluster's
spare cells and its two tie nets. It adds, removes, moves or resizes no cell,
fill and taps included.

Release 2.1 is therefore the 2.0 partition and the top ``lpm_top_eco1``. The
change has its own sign-off configuration, ``signoff/lpm_top_eco1.toml``,
whose locked limits (``signoff/lpm_top_eco1.limits.toml``) are those of the
top. Its ``[frozen]`` table holds the following to the rebuilt 2.0 top: the
placement, the base layers, the ports, pins, pin order and outline, the
clock tree, and M5 to M9 with V4 to V8.
``signoff/lpm_top.toml`` still judges the 2.0 top. The 2.1 top has its own
hand-off views under ``views/lpm_top_eco1``, and ``views/lpm_top`` stays
2.0's. At the 2.1 commit ``make signoff`` rebuilds both 2.0 levels, makes the
change and runs all three configurations.

The ECO stage times its changes on the sign-off extraction of the routed
DEF. Every changed path must close at the slow and fast corners in both
modes, and the top's hold must stay at least at the +3.2 ps of release
2.0's sign-off. The patched bench expects the field in every STATUS read,
writes STATUS with bits 31:16 set and reads them unchanged, and reads the
field through each reset. The ECO configuration runs the bench, the mutants
and coverage on the patched copies, and the mutants of the new terms must be
caught. The model tests run on the patched register model.

In release 2.1's release run the frozen check found no cell added, removed,
moved or resized and nine nets rerouted, the paths through the changed nets
kept +89.1 ps or more at SS and FF in both modes on sign-off's extraction,
and the top's hold stayed at release 2.0's +3.2 ps (``runs/release.rst``).

Gates and cuts
~~~~~~~~~~~~~~

The gates were counted on the 2.0 netlist before the ECO stage was written.
Read-data bits 29 and 16 each come from an ``AO221x1`` (``_06737_`` for
bit 29, ``_06646_`` for bit 16) through port buffers. The STATUS read select
already exists as net ``_02768_``, the output of the ``AO21x1`` ``_06537_``.
It is low exactly when ``access_index`` is 5 to 7, the default read arm, and
a buffered copy of it feeds the read terms of bits 0 to 4. Each changed bit
reads 1 where STATUS is read and the old bit elsewhere, built as
``NAND2(NOT old, _02768_)``. That takes one ``INVx2`` and one ``NAND2x1``
for each bit, one ``BUFx2`` to drive the port of bit 16, and no flop, decode
or gate of the ``engine`` cluster.

=====================  ======================================  ===========================================
spare                  inputs                                  output
=====================  ======================================  ===========================================
``spare_ahb_inv_0``    output of ``_06737_``                   ``spare_ahb_nand2_0``
``spare_ahb_nand2_0``  ``spare_ahb_inv_0``, ``_02768_``        input of bit 29's first port buffer
``spare_ahb_inv_1``    output of bit 16's last port buffer     ``spare_ahb_nand2_1``
``spare_ahb_nand2_1``  ``spare_ahb_inv_1``, ``_02768_``        ``spare_ahb_buf_0``
``spare_ahb_buf_0``    ``spare_ahb_nand2_1``                   port ``ahb_hrdata[16]``
=====================  ======================================  ===========================================

Bit 29 is cut between its ``AO221x1`` and its first port buffer, and the
buffer's input moves to the NAND2 output. Every net of bit 16 between its
``AO221x1`` and the port either runs on M5 or lies 50 um from the cluster,
so bit 16 is cut at the port: the output of its last port buffer moves to
the inverter, and a spare buffer drives ``ahb_hrdata[16]``, since every
output port must be driven through a buffer. The change takes four of the
cluster's nine logic spares and one of its two buffers:

=========  ===========  ==============  ======
type       in cluster   used in 2.1     left
=========  ===========  ==============  ======
inv        2            2               0
nand2      2            2               0
nor2       2            0               2
aoi22      1            0               1
oai22      1            0               1
ao22       1            0               1
buf        2            1               1
flop       2            0               2
=========  ===========  ==============  ======

The tie cells and their nets stay as they are.

The changed wires must stay on M1 to M4, so that no mask above M4 and V3
changes. The base's own list of signals beside the ``ahb`` cluster does not
hold the nets that this change cuts or reads, and it stays as it is, since
it places the clusters. The ECO's reach report therefore measures every such
net on the 2.0 DEF, with its layers and its distance to the cluster, before
the masks are fixed. The nets are the one from ``_06737_`` to bit 29's first
port buffer, the port net ``ahb_hrdata[16]``, and ``_02768_`` with its
buffered copy. An upper mask that the change still needs is listed in that
report with the net that needs it.

Later changes of the field
~~~~~~~~~~~~~~~~~~~~~~~~~~

A later metal revision changes the field beside its own fix. With the spares
that release 2.1 leaves in the ``ahb`` cluster, you can change the field
bits as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - change
     - gates
     - spares and wiring
   * - clear bit 29 or 16
     - none
     - Move the ``_02768_`` input of that bit's NAND2 to ``spare_ahb_high``,
       so that it passes the old bit.
   * - set a first other bit of 31:16
     - two
     - ``spare_ahb_nor2_0`` inverts the old bit, with its other input on
       ``spare_ahb_low``. ``spare_ahb_aoi22_0`` takes the inverted bit and
       ``_02768_`` as its A pair, with its B pair on ``spare_ahb_low``.
   * - set a second other bit
     - two
     - ``spare_ahb_nor2_1`` inverts the old bit as above.
       ``spare_ahb_oai22_0`` takes the inverted bit on ``A1`` and
       ``_02768_`` on ``B1``, with ``A2`` and ``B2`` on ``spare_ahb_low``.
   * - set a third other bit
     - two
     - ``spare_ahb_ao22_0`` takes the old bit and ``_02768_`` inverted, each
       paired with ``spare_ahb_high``. That inverter is an ``INVx2`` of the
       ``engine`` cluster, and its reach must be measured.

A set bit reads 1 where STATUS is read and the old bit elsewhere, as in
release 2.1. Clearing a bit needs only the lower masks. Setting a bit cuts
one of its read-data nets, and ``make eco1-reach`` lists, for each bit of
31:16, the nets that run on M4 and below, with their distance to the
cluster (``runs/eco1_reach.txt``, measured on the 2.0 DEF):

=========  ===================================================  =======================
bits       cut on M4 and below                                  masks
=========  ===================================================  =======================
31 to 19   the net between the ``AO221x1`` and the first port   M1 to M4, V1 to V3
           buffer, or between two buffers (5 to 30 um away)
18         the same net 52 um away, or the port net with         M1 to M4, V1 to V3
           ``spare_ahb_buf_1`` to drive the port (19 um)
17         the port net alone, with ``spare_ahb_buf_1`` to       M1 to M4, V1 to V3
           drive the port (18 um); its other nets run on M5
           to M7
=========  ===================================================  =======================

Only one buffer is left, so bits 17 and 18 cannot both be set at their ports
by the ``ahb`` cluster alone: the second needs a buffer of the ``engine``
cluster, with its reach measured, or a cut that changes an upper mask.

Release 2.2
-----------

Release 2.2 recovers standard-cell power at the 1.35 GHz grade, leakage
first, because the chip's next tape-out carries the subsystem eight times
and sets its power budget at the typical corner. Release 2.0 was closed for
speed, and its repair took LVT and SLVT cells and larger drives wherever a
path was short. Release 2.2 is a new base layout of both levels, so every
mask changes and the part needs a revision field of its own. The field is
therefore in ``rtl/`` and no longer a patch.

The function is that of release 2.1: the same ports, register map, 27
cycles, four lookups per cycle and update protocol, with STATUS bits 31:16
reading base release 0x22 and metal revision 0x00. Everything else keeps
release 2.0's figures:

* the clocks (``clk`` 740 ps, ``hclk`` 2 ns, shift 10 ns), the port budgets,
  the uncertainty, the derates and both modes
* the outlines, pins, pin order and bump map of both levels, equal to
  release 1.2's (``make floorplan-compare``)
* the cells and Vt of the 625 boundary flops (``make boundary-flops``)
* the H-tree's plan, the spare clusters and every target of the
  requirements

SRAM power is out of scope, because the models state one figure per macro
and no change could be measured there.

The work is made in two stages on one commit line. The base stage folds the
field into the RTL, the top bench and the register model, lays out the RTL
with release 2.0's flow and the field's cells as its one flow change, signs
it off and measures its power breakdown. The bench's and the model's change
against release 2.1's patched copies is the field's value alone. The
recovery stage then recovers power on that base with the benches locked, and
its targets are fixed from the breakdown (see Power recovery). The head of
the project holds the recovery, and the base stays buildable from its own
commit, ``ef4df48``.

The base is a stage of development and is never handed off. It has no
release and no views in ``views/``, and its STATUS value belongs to the
recovered layout, so no part reads 0x2200 with the base's masks.

In the base the partition's RTL and flow do not change, so the base's
rebuilt partition's GDS, DEF, netlist and abstract equal release 2.0's by
digest. The recovery gates the partition's write chain (see Register clock
gates), so its partition is a new layout. ``make signoff`` builds both levels of the base from their sources
and runs the sign-off command on ``lpm_trie`` and ``lpm_top``.

Revision field cells
~~~~~~~~~~~~~~~~~~~~

Each of the 16 field bits is a cell of its own that a later metal revision
can turn from 0 to 1 or back on M2 and below. ``rtl/lpm_revision_bit.sv``
holds one ``TIEHIx1_ASAP7_75t_R`` (``u_tie_high``) and one
``TIELOx1_ASAP7_75t_R`` (``u_tie_low``) in its generate block ``g_tie``.
The bit's net ``bit_net`` is joined to the tie of the parameter ``VALUE``,
and the other tie drives ``open_net``, which has no load. The AHB slave
holds 16 of them, ``u_revision16`` to ``u_revision31``, one per STATUS bit,
with the values of ``REVISION_FIELD``, which is ``{BASE_RELEASE,
METAL_REVISION}`` (8'h22 and 8'h00):

=================================  =====  ====================  ====================
bits                               value  ``bit_net`` on        ``open_net`` on
=================================  =====  ====================  ====================
29 and 25                          1      ``u_tie_high`` (H)    ``u_tie_low`` (L)
31, 30, 28 to 26 and 24 to 16      0      ``u_tie_low`` (L)     ``u_tie_high`` (H)
=================================  =====  ====================  ====================

The STATUS word is ``{revision_field, 11'd0, error_seen, in_reset,
timeout_sticky, reset_sticky, busy_seen}``, and the default read arm
(``access_index`` 5 to 7) returns it. No flop, address decode or reset is
added, so scan chains, the clock tree and the response logic are those of
release 2.0. 0x018 and every other unlisted address still end with ERROR.
The field is read only and reads the same through both resets.

Synthesis keeps all 32 ties and the 16 bit nets through keep attributes on
the wrapper's two nets. Without the open net, the unloaded tie of each bit
was dropped, and a constant folded into the read terms as in release 2.0.
Each bit net now goes to one gate of the read multiplexer, an AO221 or
AO332 type that takes the STATUS read select. The bench simulates the ties
with the models ``tb/models/TIEHIx1_ASAP7_75t_R.sv`` and
``tb/models/TIELOx1_ASAP7_75t_R.sv``, beside its other cell models.

``flow/top/revision_field.tcl`` places the cells in global placement, right
after the spare cells. It finds the 16 pairs by query and places them beside
the ``ahb`` spare cluster, whose anchor is the median place of the
``spare_ahb_*`` cells. Each pair is placed tie-high first, with its tie-low
abutting, and the bit's reader gate on the next sites. The ties, the
readers, the bit nets and the open nets are all fixed (FIRM in the DEF) and
dont_touch. The readers are fixed because, left free in the first trial,
repair and legalization moved them up to three rows away from their ties,
and the bit nets climbed to M3 and beyond, one of them to M6. With the
readers fixed, two nets still took M3 and M4 where M2 was taken near the
core edge, so global and detailed routing hold the 16 bit nets to M2. The
router's signal layers start at M2, and the cell pins are on M1. The run
record "Base of release 2.2" gives the trials.

Field check
~~~~~~~~~~~

``make field-check`` reads the routed DEF of the top. For each of the 16
bits it finds the bit net on one tie of its own pair and on its reader, with
every wire and via on M2 and below and the wiring touching that tie's pin
where the LEF places it. It also finds the other tie beside it in the row,
with the open net alone on its pin. It then reads the field's value from
the wiring, one bit from the tie that each bit net reaches, and fails
unless that value is the one that the RTL gives (0x2200 in the base).

The check judges the wiring and the places of the cells in the DEF, not
their names alone. It does not read the GDS, whose masks the trial flip's
mask report judges, and it does not judge what the reader gate does with
the bit, which equivalence and the bench cover. The record of the trial
flip (``runs/field_trial.rst``) shows it failing on four bad inputs: copies
of the base's DEF with a bit net moved to the other tie, a bit net wire
moved to M3 and a net list that names the wrong tie, and the trial's DEF
checked against 0x2200.

For each bit the table gives the tie that the bit net reaches, the reader
gate, the bit net's wire on the routed base, and the masks that a flip of
that bit changes.

The figures come from ``make field-check`` on the routed base (development
build of commit 45114a0). The trial flip measured bit 16's masks; the other
rows follow from the same pin geometry, which the check gives for every bit.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - bits
     - tie at 0x2200
     - pin to pin
     - bit net wiring
     - masks of a flip
   * - 16 to 18, 20 to 22, 24, 26 to 28, 30, 31
     - tie-low
     - 0.162 um
     - V1 and M2, 0.486 um
     - V1, M2
   * - 19 (reader on two pins)
     - tie-low
     - 0.162 um
     - V1 and M2, 0.432 um
     - V1, M2
   * - 23
     - tie-low
     - 0.162 um
     - V1 and M2, 0.108 um
     - V1, M2
   * - 25, 29
     - tie-high
     - 0.162 um
     - V1 and M2, 0.270 um
     - V1, M2

The M1 of each bit net is the pad of its V1 vias, inside the cell pins. A
flip moves the tie-end via 0.162 um along the row onto the other tie's pin,
and the M2 wire grows or shrinks by that much, so M1 does not change.

Metal revisions of 2.2
~~~~~~~~~~~~~~~~~~~~~~

A metal revision of release 2.2 changes the field beside its own fix. It
keeps ``BASE_RELEASE`` at 0x22 and gives its number in ``METAL_REVISION``,
so the first one reads 0x2201. Each bit whose value changes is flipped by
swapping ``bit_net`` and ``open_net`` between the pair's two tie pins. The
bit net then reaches the other tie, the reader keeps its pin, and no cell
is added, removed, moved or resized. The tie pins are M1 shapes reached by
V1, and the bit net runs on M2, so a flip changes V1 and M2. M1 changes only
if a pin shape is touched. On the base the two tie pins of every pair are
0.162 um apart and the M1 of every bit net is the pad of its V1 cuts,
inside the pins, so a flip moves one V1 cut and shifts the bit net's M2 end
by 0.162 um.

``make field-trial`` flips bit 16 on the routed base (0x2201) with the
metal-change stage and the change file ``eco/field_trial/flip_bit16.eco``,
and merges its GDS as the base's. Its reports are separate targets:

=============================  ==========================================================
target                         what it judges
=============================  ==========================================================
``field-trial-masks``          masks against the base's GDS, with M3 to M9 and V2 to V8
                               fixed
``field-trial-frozen``         the command's frozen check against the base's DEF, with
                               its own configuration ``signoff/lpm_top_trial.toml``
``field-trial-check``          the field check on the trial's DEF, expecting 0x2201
``equivalence-field-trial``    the trial's netlist against a copy of the RTL with
                               ``METAL_REVISION`` 0x01, and against the base RTL, which
                               must differ
=============================  ==========================================================

The trial is never released, so it has no views and stays out of ``make
signoff``. ``runs/field_trial.rst`` records it.

Power breakdown
~~~~~~~~~~~~~~~

``make power-breakdown`` gives standard-cell power at the typical corner on
the extraction of the routed DEF, with the activity of the bench's sustained
run (full load) and of its idle run. It reports the partition, the top's own
cells, and the sum of the top and four partitions, and gives leakage and the
idle ratio also at SS (0.63 V, 100 C) and FF. Each figure is split two ways:

* by function: clock network (H-tree, clock tree buffers and clock gates),
  sequential, combinational, hold buffers and repair buffers
* by kind: leakage, internal and switching

The cells are counted by Vt and drive. Every figure rests on the SRAM
models' pin activity and the kit's typical view, and is an estimate.
``runs/power_breakdown.rst`` records the base's breakdown.

Power recovery
~~~~~~~~~~~~~~

Release 2.2 lowers the standard-cell power of the base at the same grade,
with both benches locked. Its targets are set from the base's breakdown
(run record "Power breakdown of the release 2.2 base"). Leakage must fall
to at most two thirds of the base's figure and full-load power to at most
nine tenths, at each level:

===================  ====================  ===================  ======================
figure, at most      partition (one copy)  top's own cells      both levels
===================  ====================  ===================  ======================
leakage, TT          2.753 uW              15.65 uW             26.67 uW
leakage, SS          25.43 uW              105.86 uW            207.57 uW
full load, TT        7.683 mW              10.405 mW            41.139 mW
idle, TT             the base's figure     the base's figure    4.018 mW
idle over full load                                             15% at TT, SS and FF
===================  ====================  ===================  ======================

The breakdown script of the 2.2 commit measures both layouts, each with its
own activity from the locked bench. Every timing, clock, layout and function
target of release 2.0 stays, and the partition's register spread and the
SRAM clock lead may not leave the base's figures (see Partition clock
tree).

Four levers do the work, and each runs in a stage of its own:

===========================  ====================================  ==============================================
lever                        stage                                 change
===========================  ====================================  ==============================================
register enables             RTL                                   the write path's gates (see Register clock
                                                                   gates)
clock network                clock tree, at each level             trees behind the register gates, each
                                                                   SRAM's clock branch chosen by its lead, and
                                                                   the top's tree put back on LVT
buffer removal and           ``recover``, between global and       repair and hold buffers removed, other cells
downsizing                   detailed routing, at the top          moved to the next smaller drive of the same
                                                                   function and Vt
Vt recovery                  ``vt``, between ECO and final, at     SLVT to LVT, then LVT to RVT, with the same
                             each level                            footprint
===========================  ====================================  ==============================================

The enables, the buffer removal, the downsizing and the clock network carry
the full-load targets, and all four spend the same setup margin as the Vt
swaps. Leakage is a small part of full-load power, so Vt recovery comes
last. It stops once the level's leakage at TT and at SS is 10% below its
target, and the margin that is left stays for later metal revisions. The
``recover`` stage keeps 25 ps of setup at SS around every cell that it
changes, although its guard is 10 ps, so that the Vt stage still finds
margin after it. On its LVT tree the top's leakage already lies below the
Vt stage's stop, so the top spends its margin in the ``recover`` stage.

Each lever is judged twice: at global route, where the ``recover`` stage
runs and ``make vt-dry-trie`` and ``make vt-dry-top`` try the Vt swaps on
the global route's parasitics, and on the extraction of the routed DEF.

Recover stage
^^^^^^^^^^^^^

``flow/recover.tcl`` opens the global route with both corners loaded. The
``func`` session chooses the changes in up to three passes, with no two
changes of a pass on one net and no change on a net that reaches a port.
It routes the changed nets again through the incremental router and undoes
every change that breaks a guard. The ``shift`` session replays the kept
changes, undoes what the shift mode breaks and saves the stage. A change
stands only while all of the following hold on the pins of the cell's nets:

* setup at SS is at least 25 ps, or 54 ps where the cell is in the cone of
  an SRAM pin, or no worse than before the change
* hold at FF and SS is at least 16 ps at the top (5 ps where the stage
  runs in the partition), or no worse than before
* no slew or load goes above 80% of its limit where it was below

The top keeps 16 ps of hold because global route reads hold at the top
kinder than the routed extraction, and a removed buffer on a request input
path went negative once routed. The ECO stage then mends any hold miss on
the routed extraction, and the Vt stage reports hold before and after its
swaps.

The stage runs at the top alone. In the partition it saved almost no power
at global route, so the partition's detailed routing reads the global route
directly, and ``make recover-trie`` runs the stage there for its report
alone. The stage ranks its changes with a flat input activity, so that its
choices follow from the sources alone. Its report (``recover.rpt`` in the
stage folder) gives the exclusion sets, the changes by kind, the timing of
each mode and corner, the ``func`` endpoints within 25, 50 and 100 ps of
zero at SS, the limit shares and the power before and after.

Vt stage
^^^^^^^^

``flow/vt_recovery.tcl`` runs on the ECO's routed DEF, extracted with the
kit's rules as sign-off does and read once per corner. A single read
leaves the other corners on the placement estimates, which read hold a few
ps kinder. The ECO stage extracts the routed DEF in the same way before it
starts and after each round, and reads it once per corner. Until release
2.2's second run it extracted the database in its own session instead,
which read the top's net into ``u_trie2/chain_in[11]`` at 261 ps of slew at
SS where the DEF's extraction gives 291 ps (91% of the limit), and the
top's hold about 6 ps kinder.

The ``func`` session ranks the cells of each Vt by the leakage that a swap
saves per ps of setup that it spends, SLVT first, and swaps in that order.
A swap stands while the cell and its drivers keep 10 ps of setup at SS
(54 ps in the cone of an SRAM pin) and no slew or load goes above 90% of
its limit. The ``shift`` session takes back any swap that the shift mode
does not allow and writes the layout. The stage reads leakage without the
bench's activity, so each level's stop is scaled by the ratio of that
reading to the breakdown on the base (``vt_leakage_scale`` in the level's
settings).

The report gives the exclusion sets, the swaps by Vt step and master, the
leakage and SLVT share before and after, the timing of each mode before
and after, the worst setup path of each SRAM pin group and every swapped
cell on an SRAM path with its slack. The run record "Vt recovery runs"
gives the stage's runs on the base layout of both levels.

Guards on SRAM paths
^^^^^^^^^^^^^^^^^^^^

A cell on a path that starts or ends at an SRAM pin keeps 54 ps of setup
at SS in every lever, not 10 ps. The SRAM models have a typical view
alone, and a read at SS about 20% slower than that view would take about
44 ps of the slack (see Speed grade 2.0), so a 10 ps guard on those paths
would rest on the estimate. Both stages find the cones by walking from each
SRAM pin to the next register or port.

Exclusions
^^^^^^^^^^

No lever touches the sets below. ``flow/recovery_sets.tcl`` finds them by
walking the netlist, not by name, at either level, and both stages mark
them dont_touch while they run:

=====================  ===================================================  =============================================
set                    found by                                             kept because
=====================  ===================================================  =============================================
clock network          a walk forward from each clock's source port         it belongs to the clock lever
                       through buffers, inverters and the clock pins of
                       gates
clock gates            the gates met on that walk                           they are part of the clock network
``scan_en`` tree       a walk forward from ``scan_en`` through buffers      it exists for slew and load in shift, which
                       and inverters                                        ``func`` timing does not see
scan input chains      at the top a walk back from each partition's         their hold budget is per corner and the
                       ``scan_in`` pins, in the partition a walk forward    repair cannot see it
                       from its ``scan_in`` ports, through buffers and
                       inverters
boundary flops         flops whose D or Q reaches a port of the             the partition's port budgets rest on their
                       partition, or a partition pin at the top, through    cells and Vt (see Partition port budgets)
                       buffers and inverters
revision field         at the top, each tie whose net is open, the tie      a metal revision flips them on M2 and below
                       that abuts it and that tie's one reader
spares                 cells whose every input but the clock is on a        a metal revision uses them
                       tie net, with their ties
corridor repeaters     in the partition, buffers between the two rows of    they hold slew and load on the long corridor
                       node macros whose chains reach both logic channels   nets, not setup
port drivers           in the partition, a walk back from each output port  they set the drive that the top times through
                       through buffers and inverters to the cell that       the timing view, while the partition's levers
                       starts its chain (229 cells a copy)                  see only its 4 fF port load
=====================  ===================================================  =============================================

Only the layout's net names survive for the hand-placed scan input
buffers, so a rule by cell name would match nothing. A set that the level
must have and that comes out empty therefore stops the stage, because it
means that the walk has lost its way. A set that the level cannot have
(the revision field in the partition, the corridor and the port drivers at
the top) is reported as absent. The port drivers joined the sets after
release 2.2's first run, whose Vt stage moved 36 of them from LVT to RVT;
one of them then drove a top pin to 92.3% of its slew limit at SS. Each stage's report gives the size of every set.

Comparison with the base
^^^^^^^^^^^^^^^^^^^^^^^^

No routed database is committed, so the base is rebuilt for the
comparison. ``make power-base`` builds the base from its own commit,
``ef4df48``, in a build folder of its own, and shows its final netlists
and extractions equal by digest to those that the breakdown record gives.
``make power-compare`` then runs the one breakdown script of the 2.2
commit on both layouts, each with its own activity from the locked bench.
The record of the release 2.2 run gives each lever's own saving and the
combined result, with the ``func`` endpoints within 25, 50 and 100 ps of
zero at SS before and after.

Releases 2.0 and 2.1 at their commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 2.0 and 2.1 stay buildable from release 2.1's commit, ``b836933``,
where ``make signoff`` rebuilds both 2.0 levels and metal revision 1. The
2.1 top ``lpm_top_eco1``, the patches of ``eco/revision_field/``, the 2.1
make targets, ``make release-2.0-digests`` and the hand-off views of both
tops stand in that commit and not at the 2.2 commits.

Top floorplan
-------------

The top is a rectangle that holds the four partitions in its corners and the
four root arrays in a vertical spine between them. Every channel follows from
the data flow. Requests enter the north end of the spine and results leave its
south end, each partition's lookup pins face the spine, and its write chain and
scan pins face the middle channel that runs between the north and south
partitions. Coordinates are in um from the die's south-west corner.

In release 2.0 the die, the block places, the top's pins and the bump map are
fixed, equal to those of release 1.2, because the chip floorplan does not
change. ``flow/top/floorplan.py`` still derives the die and every block place
below from the sizes in the partition's abstract and the root array's LEF, and
stops unless they equal ``die_size``, ``partition_places`` and
``root_places`` of ``flow/top/settings.tcl``. The pins come from
``flow/top/pins.txt``, written by ``flow/pin_table.py`` from release 1.2's
abstract, with the same stop on a port that the table lacks or a pin that the
netlist lacks. The bump points follow from the die and the M9 mesh, so they
come out as in release 1.2. ``make floorplan-compare`` compares both
abstracts and ``signoff/lpm_top.power.toml`` with release 1.2's (see the
project checks).

The figures below were derived for a partition of 120 x 183 um. With the
routed partition of 110.16 x 183.87 um the same script gives a die of
292.086 x 379.62 um, whose aspect of 1.300 is just within the limit. Power
figures rest on the fakeram models and are estimates.

Outline
~~~~~~~

The width is the west strip, two partitions, two spine channels and the spine,
and the spine is two root arrays with the channel that their pins face. The
height is two partitions and the middle channel.

=====================  =============================================  =========
item                   derivation                                     figure
=====================  =============================================  =========
spine                  2 x 20.33 (root array) + 10 (pin channel)      50.66
width                  8 + 2 x 120 + 2 x 6 + 50.66, on the site grid  310.662
height                 2 x 183 + 12, 1,400 rows of 0.27               378.0
aspect                 378 / 310.662                                  1.217
=====================  =============================================  =========

Where the partitions come out taller than planned, the script widens the west
strip until the aspect is 1.3, and stops if that would take the strip past the
widest channel (12 um). The placed partition of 110.16 x 183.87 um gives a die
of 292.086 x 379.62 um with a west strip of 9.07 um, at an aspect of 1.300.

Blocks
~~~~~~

Each block is found by its master and by the stream number in its instance
name (``u_trie<s>``, ``u_root<s>.u_array.u_macro``). Stream ``s`` keeps its
partition and its root array in one quadrant, so the paths between them stay
on one side of the spine and one side of the middle channel.

=======  ========  ======================  =====  ==========================  =====
stream   quadrant  partition at            turn   root array at               turn
=======  ========  ======================  =====  ==========================  =====
0        NW        (9.072, 195.744)        R0     (125.232, 195.776)          R180
1        SW        (9.072, 0.042)          MX     (125.232, 17.232)           MY
2        SE        (181.896, 0.042)        R180   (155.562, 17.232)           R0
3        NE        (181.896, 195.744)      MY     (155.562, 195.776)          MX
=======  ========  ======================  =====  ==========================  =====

The turns follow from the pins. A partition has its lookup pins on the east
edge and its chain and scan pins on the south edge in its own view, so an east
partition is mirrored in y and a south partition in x. A root array has all its
pins on the west edge with the clock and address at the top, so the west array
of each pair is mirrored in y and the north pair in x. All four clock and
address pin groups then sit beside the centre gap, level with the middle
channel, and each array's read data leaves at the end nearest its partition.

Each origin is moved by less than one track so that the block's M4 pins lie on
the top's M4 tracks and its M5 pins on the M5 tracks. Flush blocks move inwards
only, and the root arrays move towards the centre gap.

Channels
~~~~~~~~

=====================  ======  ===================================================
channel                width   holds
=====================  ======  ===================================================
west strip             9.072   AHB, clock, reset and test pins and their logic
middle channel         11.832  clock trunk, write chain hops, update engine
spine channels         6.000   stations beside the partitions (cycles 3 and 26)
root pin channels      10.000  address, data and enable wiring of the root arrays
centre gap             11.944  H-tree centre and the root cluster tap
=====================  ======  ===================================================

A channel is the space between two blocks, and every channel is at most
12 um wide. The strips between a block and the die edge hold port logic and
are sized for it: the west strip for the AHB, clock, reset and test logic, and
the spine ends for the input and output registers. With the routed partition
the spine ends are 17.2 um, against about 16 um planned, because the die is
set by the partitions' height and the root arrays fill the spine less one
centre gap. The spine ends keep 16.44 um free at the north end, for the input registers
(304 scan flops, about 111 um2 against 830 um2 of rows), and 16.42 um at the
south end for the output registers. Rows cover every channel, with a halo of
0.54 um at each block. Every row piece begins and ends with a tap cell, and the
long rows of the middle channel get more every 25 um, which meets the kit's tap
distance in the narrow channels too.

Pins
~~~~

=================  =======  ======  =================================================
interface          edge     layer   place
=================  =======  ======  =================================================
requests           north    M5      119.82 to 180.78, stream 0 westmost, 76 pins each
results            south    M5      120.01 to 180.59, stream 0 westmost, 26 pins each
``clk``            west     M4      189.804, at mid height
AHB-Lite, hclk,    west     M4      190.76 to 232.52, 0.48 apart
hresetn
rst_n, scan        west     M4      177.80 to 188.84, 0.48 apart
=================  =======  ======  =================================================

The request and result pins stand between the inner edges of the partitions,
over the spine ends, so that the input and output registers sit right below
them. Each stream has a quarter of that span (about 15 um). Release 1.2 put
the pins only on M5 tracks at least 0.1 um clear of the top's M5 straps, at
about 0.19 um (four tracks) apart, and the pin table keeps those places. No
signal pin lies above M7.

Power grid
~~~~~~~~~~

The top carries all the current of the subsystem from M9 down to the
partitions' M5 straps, and it has a drop budget of 2.0% per rail. M8 and M9
carry only power.

=========  ======  ========  =========  =======  ===================================================
layer      width   spacing   pitch      offset   use
=========  ======  ========  =========  =======  ===================================================
M1, M2     0.018   rails     0.54       rows     follow the rows in every channel
M5         0.12    0.072     5.4        2.7      channels and over the root arrays, not over partitions
M8         1.6     1.0       5.4 most   rows     pairs laid by the partition rows, VDD below
M9         1.6     1.0       8.0        2.0      mesh and the top's supply pins, where the bumps land
=========  ======  ========  =========  =======  ===================================================

The M8 pairs follow the partitions, not the die. Each row of two partitions
gets a pair 0.8 um inside both ends of its straps and 32 pairs evenly between,
5.397 um apart, and one more pair runs along the middle channel, 69 pairs in
all. No partition strap then ends beyond its last crossing, and no 0.12 um
strap runs more than 5.4 um between two. The script finds the rows from the
partitions' places, so it follows the floorplan.

The vias are M1 to M2 and M2 to M5 in the rows, M4 to M5 onto the root arrays'
supply pins, M5 to M8 wherever an M8 strap crosses an M5 strap (the top's own in
the channels and over the root arrays, and the partitions' supply pins), and M8
to M9. The M5 to M8 stacks use a cut pitch of 0.078 um and the M8 to M9 arrays
0.114 um, because the default arrays break the cut spacing rules. The M8 and M9
straps are 1 um apart, which the wide-metal rule asks for at 1.6 um over the
full die. The M9 offset is measured from the die's corner to the centre line of
each pair's first strap.

The load is about 0.36 W, or 0.51 A per rail at 0.7 V (sign-off's power check
on the routed top, with each partition at the power of its own bench's
workload). The macros take 192 mW (6, 2 and 8 mW per 256x128, 256x32 and
2048x39), and a partition draws 110 mA per rail, of which its six 256x128
macros take 56 of its 77 mW (their Liberty power with the stated power).

The bumps stand in rows 50 um apart, and along each row the two rails alternate
every 25 um, so each rail has a bump every 50 um in both directions. The rows
are staggered, so that a rail's columns move by 25 um from one row to the next
and every strap lies at most 12.5 um from a bump column of each rail in every
other row. The die takes 12 x 8 bumps, 48 on each rail, so one bump carries
about 11 mA. A bump is modelled as a 16 um pad, that is as three feed points
along each M9 strap of its rail under the pad (two straps a pad at 8 um pitch).
``signoff/lpm_top.power.toml``, written by ``flow/top/bumps.py``, holds the
300 VDD and 336 VSS points for the drop analysis.

With M8 and M9 at 0.4 ohm a square, each rail's M9 straps form a sheet of
0.4 x 8 / 1.6 = 2.0 ohm a square along y, and its M8 straps over the partitions
one of 0.4 x 5.4 / 1.6 = 1.35 ohm a square along x. A partition strap carries up
to 11 mA over the macro columns, about 60 uA per um, and at 3.9 ohm per um it
drops 60 uA x 5.4 um squared x 3.9 ohm / 8 = 0.85 mV midway between two
crossings, against 3.4 mV at the 10.8 um pitch of a uniform mesh and about 6 mV
on the 7.2 um stubs that the uniform mesh left at the strap ends. Each crossing
has one stack of seven V5 cuts (1.7 ohm), which the shorter pitch also halves in
load. The analysis of the routed top that spreads each partition's current
where it draws it (``make spread-ir``) reads about 1.3% on each rail at the top,
and about 1.6% with the partition's own 0.37% and 0.35% added. The partition's
straps are left at 0.12 um, because the drop that they add between crossings
at this pitch is under 1 mV.

Each M5 to M8 stack is held to seven rows of cuts, so that its M6 pads stay
within M6's 0.64 um width limit. Over a partition these stacks are the only
top metal on M6 and M7 (see `What crosses the partitions`_).

What crosses the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No signal or clock net of the top crosses a partition. The partition is
extracted and signed off alone, and the chip places it 32 times, so its timing
must not depend on what a parent routes above it. Its abstract closes M1 to M5
over the outline. Before global routing, ``flow/top/global_route.tcl`` finds
the four partitions by their master and lays a routing blockage over each
outline on the layers in ``partition_blocked_layers`` of
``flow/top/settings.tcl`` (M6 and M7). The blockages leave the supply nets
out, because the M5 to M8 stacks onto the partition's straps stand inside
them. The top's nets meet a partition only at its pins, from the spine channel
(lookup, clock and reset pins on M4) and from the middle channel (chain and
scan pins on M5). No clock drop enters a partition, because each tap gate
stands in the spine channel beside the partition's ``clk`` pin.

Without the blockages the router took M6 and M7 over the partitions wherever
that was shorter, and 103 signal nets and one clock net ran over them, 1.95 mm
of M6 and 0.70 mm of M7 in all. Those nets now run in the channels:

=============================================  =====  ==========================
nets                                           count  route with the blockages
=============================================  =====  ==========================
AHB, reset and test wires between the west     45     west strip on M7, then
pins beside ``u_trie0`` and the update logic          middle channel on M6
at the west end of the middle channel
write chain hops and their repeaters           38     middle channel
lookup inputs from the spine channel           10     spine channels
partition scan outputs, scan enables and       8      middle and spine channels
root array write data
scan outputs of chains 8 and 9, whose last     2      spine channel, middle
flops stand in the east root arrays                   channel and west strip
=============================================  =====  ==========================

Most of them keep their length and only turn the other way round a corner.
The scan outputs of chains 8 and 9 no longer cross ``u_trie0`` and ``u_trie1``
and grow from about 320 and 310 um to 566 and 649 um, with 12 and 16 buffers,
which the 10 ns shift cycle covers. On the release layout the first global
route sends two repeater nets from the west strip to the spine straight over
``u_trie1`` on M2, where the partition leaves no track, and so runs one track
short on 388 gcell edges. Repair at global routing rebuffers them, the route
after it takes them round with no overflow, and detailed routing ends with no
violation.

Over each partition the top then holds only supply metal:

=====  ================================  ===========  ============
layer  shapes                            area (um2)   of outline
=====  ================================  ===========  ============
M6     1,564 stack pads, 0.054 x 0.522   44.1         0.22%
M7     1,564 stack pads, 0.032 x 0.522   26.1         0.13%
M8     pairs of 1.6 um straps            11,985       59.2%
M9     1.6 um straps of the mesh         7,943        39.2%
=====  ================================  ===========  ============

The M9 area is that over ``u_trie2`` and ``u_trie3``, and 8,237 um2 over the
west pair. Each M6 and M7 pad stands on the middle of a 0.12 um partition
strap, so no partition signal wire lies under it, and the nearest M5 signal
wires run at least 0.11 um to its side. ``make over-partition-report`` measures
the top's wiring over each partition from the routed DEF and extracts the
partition again with the supply metal of all four copies over it. On the
release layout, with the M6 and M7 pads over it, 208 nets gain 1.5 fF in all
(at most 0.05 fF on one net), and the setup slack, slews and capacitances at
the slow corner do not change. With the M8 and M9 straps added as well, 5,727
nets gain 428 fF (at most 2.1 fF on one net). The worst setup slack moves by
0.3 ps, and the slew nearest its limit grows by 5.8 ps to 275.9 ps. The
partition therefore keeps every routed slew and load within 90% of its limit
(``make limit-margin``), which leaves 32 ps of the 320 ps slew limit for what
the parent's supply metal adds, and the report fails where a pin goes over a
limit with the top's metal above it that was within it alone.

Scan chains
~~~~~~~~~~~

Every top flop except the first stage of the five synchronizers is swapped
for its scan twin after the floorplan. After global placement the clk flops
are split at their middle height into chain 8 (north, 992 flops) and chain 9
(south, 992 flops), and the hclk flops form chain 10 (174 flops). Each chain
starts at its scan input pin and takes the nearest flop not yet taken at each
step. The scan input gets a buffer beside its pin, and the last flop drives the
buffer that held the scan output low, whose tie cell is removed. The chains
invert at every flop, because the scan flop has only an inverted output.

Top clock structure
-------------------

``flow/top/htree.tcl`` builds the top's clock from the floorplan alone. It
finds the ``clk`` port, the four partition clock pins, the eight clock gates
(``u_trie_gate<s>`` at the partition taps and ``u_stream_gate<s>`` for each
stream's top logic) and the root arrays' clock pins by query. The clock enters
at mid height on the west edge, and the trunk runs east along the middle
channel on M6 to the centre gap of the spine. From the centre a bar on M6 and
two spines on M7 run over the root arrays to the four taps, where each tap gate
stands in the spine channel beside its partition's clock pin. A fifth tap at
the centre feeds the stream gates beside the root arrays' clock pins and the
top's own tree. Buffers stand only in the middle channel and the centre gap.
The wires of the H have a 0.16 um width rule, and the two spines are matched
to within 2 um, so the four taps arrive together. The script stops if the
branches differ by more than 2 um or the taps by more than 25 ps, and it
reports the arrival at every tap at both corners.

Below the centre tap, the top's registers and the stream gates' branches get
a tree of their own. The trees behind the stream gates, behind the engine's
two register gates (``u_engine.u_command_gate`` and ``u_engine.u_beat_gate``)
and from ``hclk`` are built first, and the centre tap's tree then takes each
gate as a single sink. The top registers that talk to a partition (the cycle-3
and cycle-26 stations, the chain origin and the ``wr_pending`` registers) are
balanced to the partition's internal latency, which the script reads from the
partition's slow timing view. ``hclk`` has its own tree from its west-edge
pin. The tree builder takes SLVT twins of the listed LVT buffers, and larger
ones, so the stage puts every tree buffer back on LVT before the centre tap
is balanced (``tree_buffer_flavour``). As SLVT cells they drew 5.81 of the
top's 14.36 uW of leakage at TT in the development build of ``51036e4``.

The balance to the partitions takes the mean of all the registers that talk
to a stream, and the builder does not balance a gated branch against the
free ones, so a group can stand apart from its stream's mean. Once the
streams are balanced, the stage takes the registers that launch into a
partition group by group, since the partition's input budgets count from
its registers' arrival. A group behind a register gate (in release 2.2 the
chain origin ``u_engine.beat``, behind ``u_engine.u_beat_gate``) is delayed
by ``BUFx4`` buffers ahead of the gate's clock pin until it arrives
``launch_aim`` (25 ps) behind the partition's registers at SS, which keeps
it behind them at FF as well. A free leaf net's launching registers that
stand more than ``launch_early_max`` (20 ps) ahead get a buffer of their
own ahead of their pins, and no stage may put a group more than
``launch_late_max`` (50 ps) behind, the window's bound at SS. Without this
the chain origin arrived 27.5 to 31.0 ps ahead of ``u_trie0``'s registers in
release 2.2's first run, outside the 0 to +50 ps window of the input
budgets (``make gate-timing``).

=======================================  ===================  ==========
figure, routed and extracted             measured             target
=======================================  ===================  ==========
partition tap spread                     0.6 ps (FF 0.2 ps)   25 ps
partition tap arrival, slow corner       165.8 to 166.4 ps    --
top register arrival, slow corner        325.8 to 355.5 ps    --
partition register arrival, slow corner  up to 363.4 ps       --
=======================================  ===================  ==========

The figures are those of the release 1.1 layout, from the ``clock-targets``
check of its ``make signoff`` run, whose H-tree report gave the same taps
from the views. ``runs/htree_report.txt`` now gives those of the latest
release.

Partition clock tree
--------------------

The clock enters the partition on the east edge at mid height, level with the
corridor. A root buffer beside the pin drives two tap buffers, one at the
mouth of each logic channel on the corridor, and each tap drives a tree of
its own within its channel. The middle and east macro columns stand back to
back and close M1 to M4 over 34 um, so a clock wire from one channel to the
other would have to go round through the corridor. The registers are split
at the east column's west edge, 544 to the west tap and 1,955 to the east
one. Both trees are built of ``BUFx12``-class LVT buffers, priced at M5's
resistance, with 30 ps as the bound on skew, and their wires run on M4 and M5.

The write port's three register gates (see Register clock gates) are taken
off the taps and driven from the trunk, and the trees behind them are built
in the same call as the two tap trees, so that the builder balances the
gated registers against the rest. The staging and word gates are placed
beside the west tap, where the tree below each is about as deep as the
tap's own. The pin register's gate stays beside the chain pins, because its
enable comes from ``chain_in[80]`` late in the cycle. Routed, the pin gate's
registers came 13 to 25 ps ahead of the others, since the placement
estimate prices its long trunk wire high, and the staging gate's 7 ps ahead
at FF. Two ``BUFx4f`` in front of the pin gate's clock pin and one in front
of the staging gate's, inserted once the trees stand
(``gate_clock_delays``), bring them back among the rest and give the pin
gate's enable its margin.

Each SRAM clock pin has its own ``BUFx12_ASAP7_75t_L`` just outside its pin
edge, fed from a branch of its channel's tree about 95 ps before the
registers' mean arrival. The SRAMs therefore clock ahead of the registers
that drive their inputs, and their 50 ps of hold falls within that lead
instead of needing hold buffers. Their inputs have over 200 ps of setup slack
to pay for it.

The lead must stay within the base's range, 36.4 to 49.9 ps at SS and 21.3
to 33.9 ps at FF (``runs/gate_timing_base.txt``). Once the trees are built,
the stage reads each macro's lead at SS on its own estimate and corrects it
for what routing does to it: routed, a macro fed from a tap led its estimate
by 8 to 11 ps and one fed from a branch trailed it by 4 to 6 ps
(``sram_tap_lead_bias``, ``sram_branch_lead_bias``), because routing speeds
the registers' three or four tree levels more than the one or two in front
of the macro. A macro whose corrected lead falls outside 40 to 47 ps
(``sram_lead_min``, ``sram_lead_max``) is moved to another branch of its
channel, or to the channel's tap through one more ``BUFx4f``, ``BUFx6f`` or
``BUFx12``, whichever comes nearest 43.5 ps. The stage tries the ten
likeliest choices for each macro and measures every one, in two passes. A
channel's tree grows deeper or shallower with its register count, so taking
the gated registers off the west tap moved its branches against the mean.
The stage's log gives the lead of every macro and the arrival range of each
gate's registers at both corners.

==============================  ===============  ===============
after the clock tree (2.0), ps  slow corner      fast corner
==============================  ===============  ===============
register insertion delay        183.6 to 207.7   120.0 to 133.5
register spread                 24.0             13.4
SRAM clock lead                 34.5 to 52.5     18.5 to 34.9
==============================  ===============  ===============

The figures are those of the clock tree stage of the release 2.0 build
(``build/lpm_trie/cts/cts.log``), timed on the stage's own estimate.

On the routed partition of release 1.1, the partition sign-off reads a mean
port register arrival of 172.7 ps at the slow corner, with every port
register within 5.6 ps of it. The timing views give the clock tree delay that the top balances its
stations to, from the partition's clock pin to its registers:

=============  ================  ================
view           shortest          longest
=============  ================  ================
slow           136 to 182 ps     179 to 226 ps
typical        104 to 138 ps     139 to 172 ps
fast           87 to 111 ps      117 to 142 ps
=============  ================  ================

Each range runs with the slew at the clock pin, from 0 to 320 ps. The
shortest paths end at the SRAM clock pins, which lead the registers, and the
derates of the constraints are included.

Partition routing
-----------------

Signals route on M2 to M5 and the clock on M4 and M5. M1 holds only the
cells' pins and rails. Global routing keeps no capacity back on any layer,
and ends with no overflow on the release layout. Its tightest place, where
the east channel meets the corridor, asks for 114% of what detailed routing
fills with ease, and 1.0% of the die is above 100%. Detailed routing closes with no marker.

The rows are filled with decap cells, then plain fill cells, before detailed
routing, because the decap cells carry M1 shapes that the router must keep
clear of. ASAP7 has no antenna rules.
