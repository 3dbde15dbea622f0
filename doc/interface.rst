Witherite-LPM interface guide
=============================

This guide gives everything that you see at the ports and registers of
``lpm_top`` and of its partition ``lpm_trie``, enough to verify the design from.
Table formats and the pipeline are in the specification (``doc/specification.rst``).

Top ports
---------

Requests, stream ``s`` from 0 to 3, on the north edge with stream 0 westmost:

====================  =====  ====  ==================================================
port                  dir    bits  meaning
====================  =====  ====  ==================================================
``req<s>_valid``      in     1     a request in this cycle
``req<s>_key``        in     64    IPv6 /64, or IPv4 in bits 31:0
``req<s>_family``     in     1     0 IPv4, 1 IPv6
``req<s>_tag``        in     10    returned with the result
====================  =====  ====  ==================================================

Results, stream ``s``, on the south edge with stream 0 westmost:

====================  =====  ====  ==================================================
port                  dir    bits  meaning
====================  =====  ====  ==================================================
``res<s>_valid``      out    1     a result in this cycle
``res<s>_hit``        out    1     a stored prefix matched
``res<s>_next_hop``   out    14    its next hop, 0 on a miss
``res<s>_tag``        out    10    the request's tag
====================  =====  ====  ==================================================

A request sampled at rising edge ``e`` of ``clk`` gives its result on the result
ports from edge ``e + 27`` to edge ``e + 28``. Each stream takes a request in
every cycle, and its results leave in request order. ``res<s>_valid`` is low in
every other cycle. While ``res<s>_valid`` is low the other result ports hold no
meaning.

Clocks, resets and test, on the west edge:

====================  =====  ====  ==================================================
port                  dir    bits  meaning
====================  =====  ====  ==================================================
``clk``               in     1     lookup clock, 1.35 GHz, at mid height
``rst_n``             in     1     lookup-domain reset, synchronous to ``clk``, low
``hclk``              in     1     AHB clock, 500 MHz, asynchronous to ``clk``
``hresetn``           in     1     AHB reset, synchronous to ``hclk``, low
``scan_en``           in     1     shift enable, also the test enable of the gates
``scan_in``           in     11    chain inputs
``scan_out``          out    11    chain outputs
====================  =====  ====  ==================================================

AHB-Lite slave, on the west edge, clocked by ``hclk``:

====================  =====  ====  ==================================================
port                  dir    bits  meaning
====================  =====  ====  ==================================================
``ahb_hsel``          in     1     slave select
``ahb_haddr``         in     12    byte address
``ahb_htrans``        in     2     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``        in     1     write
``ahb_hsize``         in     3     transfer size, only 2 (word) is accepted
``ahb_hwdata``        in     32    write data
``ahb_hready``        in     1     the previous transfer has ended
``ahb_hreadyout``     out    1     this slave's ready
``ahb_hrdata``        out    32    read data
``ahb_hresp``         out    1     0 OKAY, 1 ERROR
====================  =====  ====  ==================================================

Burst and protection signals are left to the fabric, since nothing reads them.

Register map
------------

Word accesses only. Any other size, and any address not listed, ends with an
ERROR response (two cycles, the first with ``ahb_hreadyout`` low) and writes no
register. IDLE and BUSY transfers end OKAY with no wait state.

========  ===========  ======  =========================================================
address   name         access  content
========  ===========  ======  =========================================================
0x000     DATA0        RW      word bits 31:0
0x004     DATA1        RW      word bits 63:32
0x008     DATA2        RW      word bits 95:64
0x00C     DATA3        RW      word bits 127:96
0x010     COMMAND      RW      writing issues the command. 2:0 target, 7:4 copy mask
                               (bit ``s`` for stream ``s``), 18:8 address. Reads return
                               the last value written. Bits 3 and 31:19 are
                               ignored and read back.
0x014     STATUS       RW      0 BUSY (read only), 1 RESET_SEEN (write 1 to clear),
                               2 TIMEOUT (write 1 to clear), 3 IN_RESET (read only),
                               4 ERROR_SEEN (write 1 to clear), 23:16 METAL_REVISION
                               (read only), 31:24 BASE_RELEASE (read only).
                               Bits 15:5 read 0.
========  ===========  ======  =========================================================

DATA and COMMAND have no reset. STATUS resets to ``RESET_SEEN`` = 1,
``ERROR_SEEN`` = 0 and the other bits of 4:0 as the engine shows them. The
revision field in bits 31:16 has no reset (see `Release identification`_).
BUSY and IN_RESET are the engine's busy flag and the lookup domain's reset
flag, as seen through two-flop synchronizers. IN_RESET follows ``rst_n``
within two ``clk`` cycles and three ``hclk`` cycles of the edge that samples
it, and it is RESET_SEEN's cause for a lookup-domain reset. RESET_SEEN is set
by ``hresetn`` and by every lookup-domain reset, and TIMEOUT by the engine's
timeout. Writing 1 to either bit clears it unless its cause is still present.
TIMEOUT's cause is the engine's timeout, which stays set until BUSY falls.
The targets and the data bits that each uses are in the specification's
section on table updates. Address bits above those that a target uses are
ignored.

ERROR_SEEN keeps a record of every transfer that this slave ends with ERROR, for
a fabric that posts writes and does not return the response to the processor.
You can issue a sequence of writes and read STATUS once at its end. The bit is
set by each of the ERROR responses listed below (a size other than word, an
unlisted address, a COMMAND write while BUSY or IN_RESET is set, and a COMMAND
write during which the lookup domain enters reset). It is set in the response's
second cycle, so a STATUS read whose address phase is sampled at the end of that
cycle already returns it set. A STATUS write with bit 4 set clears it, and one
with bit 4 clear leaves it. If a clear and a setting response fall in the same
``hclk`` cycle, the bit stays set. ``hresetn`` clears it, and a lookup-domain
reset leaves it as it is.

Write and read transfers are zero-wait except:

* a write of COMMAND, which is held until the engine captures the command (three
  to six ``hclk`` cycles) and then ends OKAY;
* a write of COMMAND while BUSY or IN_RESET is set, which ends with ERROR at once
  and issues nothing;
* a write of COMMAND during which the lookup domain enters reset, which ends with
  ERROR;
* any write while the acknowledge of the previous command is still high, which is
  held until it falls (a few cycles). A held COMMAND write is judged against
  BUSY and IN_RESET only once it is released.

A COMMAND write that is waiting for the engine ends with ERROR if IN_RESET is
set in the cycle in which the acknowledge is seen. Any address that the map
does not list, an unaligned one among them, ends with ERROR.

Release identification
~~~~~~~~~~~~~~~~~~~~~~

STATUS bits 31:16 tell you which part you run on. Bits 31:24 give the base
release as two BCD digits and bits 23:16 the metal revision of that base
release. Both are constants of the layout, so they have no reset value of
their own and read the same during and after ``hresetn`` and ``rst_n``. A
STATUS write leaves bits 31:16 unchanged, whatever data it carries.

=============  ============  ==================  ====================
release        bits 31:16    ``BASE_RELEASE``    ``METAL_REVISION``
=============  ============  ==================  ====================
1.0 to 2.0     0x0000        0x00                0x00
2.1            0x2001        0x20 (2.0)          0x01
2.2            0x2200        0x22 (2.2)          0x00
=============  ============  ==================  ====================

A part without the field reads 0 in bits 31:16, so a nonzero
``BASE_RELEASE`` marks release 2.1 or later. Read STATUS at 0x014 to find
the release. The register map keeps every address, so a read of 0x018 still
ends with ERROR on every release.

In release 2.2 every bit of the field reads a tie cell of its own in the
AHB slave. The bit of instance ``u_ahb.u_revision<n>`` is STATUS bit ``n``,
for ``n`` from 16 to 31, and 0x2200 sets bits 29 and 25 alone. A metal
revision of release 2.2 keeps ``BASE_RELEASE`` at 0x22 and gives its own
number in ``METAL_REVISION``, so the first one reads 0x2201. It sets that
value by joining each bit that changes to the other tie of its pair, which
takes only the V1 and M2 masks (the specification's section "Release 2.2").

The read data of an ERROR response carry no meaning on AHB. This slave
returns the register that ``ahb_haddr[4:2]`` selects, which is STATUS when
those bits are 5 to 7 (0x018, for example), so such data carry the field as
well. Do not take the release from an ERROR response.

Partition ports
---------------

Every partition input and output is registered at its pin. Edges are given in
the partition's own (R0) view.

=====================  =====  ====  ===========  ===============================================
port                   dir    bits  edge         meaning
=====================  =====  ====  ===========  ===============================================
``clk``                in     1     east, mid    gated lookup clock from the tap
``srst_n``             in     1     east         synchronous reset, registered in the top
``lk_in_valid``        in     1     east, north  a lookup enters
``lk_in_key``          in     64    east, north  aligned key
``lk_in_tag``          in     10    east, north  tag
``lk_in_state``        in     2     east, north  0 done, 1 walk, 2 leaf, 3 as done
``lk_in_index``        in     10    east, north  walk: level-1 record. leaf: leaf index in
                                                 bits 8:0, bit 9 ignored
``lk_in_pos``          in     7     east, north  walk: key position of level 1
``lk_in_next_hop``     in     14    east, north  done: result. Otherwise the root fallback
``lk_in_hit``          in     1     east, north  done: result. Otherwise fallback valid
``lk_out_valid``       out    1     east, south  result valid
``lk_out_hit``         out    1     east, south  hit
``lk_out_next_hop``    out    14    east, south  next hop, 0 when ``lk_out_hit`` is 0
``lk_out_tag``         out    10    east, south  tag
``chain_in``           in     81    south        write chain beat from the previous hop
``chain_out``          out    81    south        beat to the next hop, mask shifted right
``wr_pending``         out    1     south        a word is waiting to be written
``scan_en``            in     1     south        shift enable
``scan_in``            in     2     south        chain inputs
``scan_out``           out    2     south        chain outputs
=====================  =====  ====  ===========  ===============================================

A lookup on ``lk_in_*`` at partition edge ``f`` (cycle 3's register in the top)
is registered at ``f + 1`` and leaves on ``lk_out_*`` after edge ``f + 22``.
A lookup sampled at edge ``z`` is taken only if ``srst_n`` was sampled high at
edge ``z - 1``.

Walk positions
~~~~~~~~~~~~~~

A walk (``lk_in_state`` 1) reads its level-1 record at key position
``lk_in_pos``, and every internal record moves the position on by its skip and
stride, as the specification's section on node records gives. The position
has no upper bound. A walk that enters near the end of the key passes 63, and
it can also pass 127, the largest value of ``lk_in_pos``. Walks that the root
stage starts never pass 127, but the partition's pins accept any position.
Every walk gives the reference model's result, in which the position is an
unbounded integer:

========================  ======================  ===========================================
key position ``p``        bit read                guard bit that differs from it
========================  ======================  ===========================================
0 to 63                   ``aligned_key[63-p]``   sets the mismatch position if it is the first
64 and above              0                       ignored
========================  ======================  ===========================================

A position past 127 reads 0 like any other position past the key, and never
starts again from the top of the key. A guard difference past the key is
ignored because the leaf check's common-prefix length counts key bits only.

Write chain
~~~~~~~~~~~

A beat on ``chain_in`` at partition edge ``f`` is registered at ``f + 1`` and
leaves on ``chain_out`` after that edge with the copy mask shifted right. Every
valid beat is passed on in this way, whatever this copy does with it. A beat
is for this copy when its mask bit 0 is set. A beat sampled at edge ``z`` is
taken only if ``srst_n`` was sampled high at edge ``z - 1``, and it acts only
if ``srst_n`` was also sampled high at edge ``z``.

Bits 79:0 of ``chain_out`` are meaningful only while ``chain_out[80]`` is
high. While it is low they hold the last beat that was passed on, and they
change only at an edge after which ``chain_out[80]`` is high, or at an edge
``z`` after an edge ``z - 1`` that sampled ``srst_n`` low. A reset loads them
from ``chain_in`` whatever its valid bit, so their value after a reset is
undefined until the next beat. The next hop must sample them only with the
valid bit, as every partition does.

The staging register holds the low half of the next word. A half-0 beat for
this copy fills it and a half-1 beat for this copy empties it. Beats for other
copies leave it. A reset empties it too, at the edge after the first edge
that samples ``srst_n`` low, and drops a pending word, which may or may not
have been written.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - half-1 beat for this copy
     - outcome
   * - a half-0 beat has acted since the last half-1 beat and since the last
       reset
     - The word is completed with the unit and address of the half-1 beat and
       the data of the last half-0 beat. The unit and address of the half-0
       beats are not used. ``wr_pending`` is high from edge ``f + 2`` until
       the edge of the word's last write. A word for unit 7 is dropped and
       ``wr_pending`` stays low.
   * - no half-0 beat since the last half-1 beat
     - Ignored.
   * - no half-0 beat since reset
     - Ignored.
   * - the half-0 beat came before a reset
     - Ignored, because the reset emptied the staging register.

An ignored half-1 beat writes nothing and leaves ``wr_pending`` and a pending
word as they are, so it may come at any time. Every word therefore needs its
own half-0 beat after the last half-1 beat and the last reset. A half-0 beat
may come at any time, also while a word is pending. A half-1 beat that
completes a word may come only while ``wr_pending`` is low.

Where requests meet
-------------------

The table below gives the outcome wherever two requests can meet on one word,
one memory or one register, and says where the order is free. A lookup is
*before* a command if its result has left the result ports before the
command's write of COMMAND starts, and *after* it if its request is sampled
once ``STATUS.BUSY`` has been seen low after the command.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a lookup and a write of a word that it reads
     - A lookup before the command reads the old word and a lookup after it the
       new one. In between, each lookup sees the whole old or the whole new
       word, and which one is free. The copies of different streams are written
       in different cycles, so two streams can disagree until BUSY falls.
   * - two commands in a row
     - Applied in issue order. The second is accepted only once BUSY is low,
       which is 27 cycles after the last copy of the first word was written. A
       COMMAND write while BUSY is set ends with ERROR, issues nothing and
       changes no table. COMMAND still reads back the value written, as after
       any write.
   * - a root write, then reuse of the level-1 words that it unlinked
     - Every lookup that read the old root entry has finished its last read
       before the next command can write anything, so it sees the old subtree
       whole. Software must write the root entry first and reuse the words after
       it.
   * - a write while a stream requests in every cycle
     - Not allowed. While BUSY is set each stream must leave one idle cycle in
       every 128. If a copy is still pending 256 cycles after the capture,
       STATUS.TIMEOUT is set, and the write lands at the first free cycle.
   * - ``rst_n`` alone
     - Lookups in flight are dropped with no result. If ``rst_n`` is first
       sampled low at edge ``r``, the result of the request sampled at edge
       ``r - 27`` is still presented from ``r`` to ``r + 1``, and no later
       one. A request in the first cycle after release is accepted and
       answered 27 cycles later. A word in progress may have reached some
       copies only. RESET_SEEN is set, IN_RESET is high while the reset lasts,
       and a COMMAND in that time ends with ERROR. The AHB side goes on
       working.
   * - ``hresetn`` alone
     - Lookups and a word that the engine has captured go on. A COMMAND that was
       waiting for capture may or may not be applied, and software must write it
       again. The payload registers keep their values. A transfer in the first
       cycle after release is served. RESET_SEEN is set.
   * - both resets together
     - As each alone. After both are released, the first COMMAND is accepted
       once IN_RESET has been seen low (within two ``clk`` cycles and three
       ``hclk`` cycles of the edge that samples ``rst_n`` high).
   * - a lookup in the first cycle after ``rst_n`` is released
     - Accepted and answered from the tables as they stand.
   * - a write of DATA or COMMAND while the previous acknowledge is high
     - Held with wait states until it falls, then served.
