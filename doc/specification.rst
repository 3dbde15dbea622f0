Witherite-LPM specification
===========================

Witherite-LPM answers four longest-prefix-match lookups per cycle at 1.2 GHz in
ASAP7. Each of the four request streams has its own copy of the tables. A lookup
reads its stream's root array in the top, walks four trie levels in its own
partition, verifies the candidate leaf, and backtracks at most twice to a shorter
stored prefix. Every lookup takes exactly 27 cycles, so results leave in request
order. An AHB-Lite slave on a 500 MHz clock feeds an update engine that writes
every table copy. Partition copies are written over an 81-bit registered chain.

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

Clocks are ``clk`` (lookup, 833 ps) and ``hclk`` (AHB, 2 ns, asynchronous to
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
on read.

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
17:14      skip        node only: unchecked positions skipped before the stride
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
9:0        child      internal: record index at the next level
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
and never need a leaf. A stride of 0 or above 8, and a node skip above 12, are
reserved and must not be written.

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
3        top station beside the partition root decode, first stride, level-1 index
4        partition input flops            registered partition inputs
5-7      partition, level 1               node read, node register, extract and add
8-10     partition, level 2               as level 1
11-13    partition, level 3               as level 1
14-16    partition, level 4               as level 1
17-19    partition, leaf                  leaf read, leaf register, compare and length
20-22    partition, backtrack 1           read, register, length compare
23-25    partition, backtrack 2           read, register, compare into the output flops
26       top station beside the partition return station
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
least one cycle in every 128 without a valid request. At 1.2 GHz that still
carries 1.19 G lookups per second per stream. Under that rule every pending bit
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
pending register, and ``wr_pending`` rises in the next cycle. A pending word is
written into its macro in the first cycle in which that macro is not read. A
backtrack word is written into each of the two backtrack arrays in the first
cycle in which that array is not read, and is pending until both are written.
``wr_pending`` falls in the cycle after the last write. Unit 7 is ignored.

Clocks
------

========  ========  ===========  ===================================================
clock     period    source       sinks
========  ========  ===========  ===================================================
clk       833 ps    west edge    input registers, reset tree, in-flight tracking,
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
Both take the same enable, which is registered on the free clock and is high:

* in the cycle after a valid request is captured, and until the 28th edge after
  the last one, so that every stage valid is cleared before the clock stops;
* while the update engine is busy;
* while a beat is on the chain ahead of the partition (a shift register of beat
  valids as long as the chain);
* from reset until four cycles after the partition's ``srst_n`` is released.

The enable is loaded from ``req<s>_valid`` at the same edge as the input
register, so the root read in cycle 1 is always clocked. The test enable of
every gate is ``scan_en``.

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
A result that is already in the output register when ``rst_n`` is first sampled
low is still presented in that cycle, and no later result is given for a
lookup accepted before the reset. The reset also clears the engine and its pending
bits, the chain, each partition's staging and pending registers, and the
handshake's ``clk`` side. Table contents are kept. A word whose write was in
progress may have reached some copies and not others, and ``STATUS.RESET_SEEN``
tells software to write it again.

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
stays set until software clears it.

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
