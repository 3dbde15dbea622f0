Bench and model checks of the revision field (release 2.1)
==========================================================

Release 2.1 gives STATUS a read-only revision field. Bits 31:24 hold the base
release in BCD (0x20) and bits 23:16 the metal revision (0x01), so every
STATUS read returns 0x2001 in bits 31:16. The bench and the register model are
release 2.0's locked files, and their changes stand in
``eco/revision_field/tb.patch`` and ``eco/revision_field/model.patch``, which
``make eco1-sources`` applies to the copies in ``build/lpm_top_eco1/src/``.
You run the patched bench with ``make bench-eco1`` and the model tests with
``make model-test-eco1``.

Checks
------

==========================================  ===============  =============================================
check                                       runs             demand
==========================================  ===============  =============================================
every STATUS read that ends OKAY            all              0x2001 in bits 31:16, bits 15:5 clear and
                                                             ERROR_SEEN as the bench's reference
whole-word STATUS comparisons of 2.0        all              the 2.0 word with 0x2001 in bits 31:16
STATUS writes of 0xffff0000, 0xdffe0000     all              field kept after each write, ERROR_SEEN kept
and 0xdffe0016 after an ERROR of 0x018,                      by the first two and cleared by the third
each read back in the next transfer
24 back-to-back STATUS reads across an      lookup_reset     field in every read, IN_RESET set inside
``rst_n`` of 16 cycles, at four offsets                      the reads and clear at both ends
12 back-to-back STATUS reads cut by an      ahb_reset        field before the reset and in the first
``hresetn`` of 8 cycles, at four offsets                     cycle after it, that read taken in that
                                                             cycle with RESET_SEEN set
STATUS read in the first cycle after        ahb_reset,       field
``hresetn`` during a command                random
==========================================  ===============  =============================================

Every 2.0 check stays, and 0x018 is still an ERROR case in the register checks
and in the error_seen run.

Runs
----

Every run below used Verilator 5.046, the bench's own build options and
``clk`` at 0.74 ns from the top's design file, with the patches of this
record's commit. The passing run is ``make bench-eco1`` (logs in
``build/lpm_top_eco1/sim/``), which passes all 13 runs. The release 2.0 row
takes ``rtl/`` as it stands. The other rows come from trial copies of the
patched ``lpm_ahb_slave.sv`` under ``build/trials/``, each with one change.
The copies are not committed.

=====================  ============================================  ===============================
RTL                    change                                        failing runs
=====================  ============================================  ===============================
revision field patch   none                                          none
release 2.0            field reads 0                                 all 13
metal revision 0x00    bit 16 clear                                  all 13
base release 0x21      bit 24 set                                    all 13
writable               field held in a flop that every STATUS write  all 13
                       loads, reset to 0x2001 by ``hresetn``
gated by IN_RESET      field reads 0 while IN_RESET is set           lookup_reset, error_seen
late after hresetn     field reads 0 for three ``hclk`` cycles       ahb_reset, error_seen, random
                       after ``hresetn``
=====================  ============================================  ===============================

With the 2.0 RTL every run stops in the register checks at its start, on the
read monitor and the new comparisons (updates run):

.. code-block:: text

       25.369 ns  BENCH FAIL STATUS reads 0x00000002 in hclk cycle 13, expected bits 31:16 0x2001, bits 15:5 clear and ERROR_SEEN 0 (last ERROR response ended in cycle -1, last clear in -1)
       28.369 ns  BENCH FAIL STATUS reads 0x00000002 after reset, expected the revision field and RESET_SEEN alone
       60.369 ns  BENCH FAIL STATUS write of 0xffff0000: STATUS reads 0x00000010 with response 0 after 0 wait states, expected 0x20010010

The writable copy fails on the write checks (updates run):

.. code-block:: text

       60.369 ns  BENCH FAIL STATUS write of 0xffff0000: STATUS reads 0xffff0010 with response 0 after 0 wait states, expected 0x20010010
       60.369 ns  BENCH FAIL STATUS write of 0xdffe0000: STATUS reads 0xdffe0010 with response 0 after 0 wait states, expected 0x20010010
       60.369 ns  BENCH FAIL STATUS write of 0xdffe0016: STATUS reads 0xdffe0000 with response 0 after 0 wait states, expected 0x20010000

The IN_RESET copy fails on the reads across ``rst_n`` (lookup_reset run), and
the late copy on the first read after ``hresetn`` (ahb_reset run):

.. code-block:: text

   125728.369 ns  BENCH FAIL STATUS read 1 around rst_n gives 0x00000008, expected bits 31:16 0x2001
   106098.369 ns  BENCH FAIL STATUS reads 0x00000002 in the first cycle after hresetn, expected bits 31:16 0x2001

The bench ends a run after ten failures, so with the 2.0 RTL and the writable
copy the reset checks are never reached. A second trial copy of the patched
bench with that stop raised was run on four of the copies. With the 2.0 RTL,
96 reads across ``rst_n`` and 44 reads across ``hresetn`` fail. With the late
copy, 4 reads across ``hresetn`` fail (one in each trial, the first after the
reset), and with the IN_RESET copy 24 reads across ``rst_n`` fail.

The 2.0 bench against the two RTL versions gives the change in verdicts:

=====================  ==============  =============
RTL                    2.0 bench       patched bench
=====================  ==============  =============
release 2.0            13 PASS         13 FAIL
revision field patch   13 FAIL         13 PASS
=====================  ==============  =============

The 2.0 bench fails the new RTL at its first STATUS read, on
``STATUS reads 0x20010002 in hclk cycle 13, expected ERROR_SEEN 0 and bits
31:5 clear``.

Model tests
-----------

``make model-test-eco1`` passes 54 tests. The patched tests run against the
2.0 model fail 8 and pass 46. The failures are the three existing STATUS tests
that now expect the field (after ``hresetn``, through a lookup-domain reset,
and with every low bit set), the new test of the field through both resets,
and the four STATUS writes with bits 31:16 set. A trial model whose field is
loaded by STATUS writes fails 7, all but the reset test, which writes nothing.
The two tests of a read and a write of 0x018 pass on every model, since that
address still ends with ERROR.

Not checked
-----------

* The read data of an ERROR response. The interface guide leaves it free, so
  no check judges the field there.
* A STATUS read while ``hresetn`` is low, because no transfer is accepted in
  that time. The field is judged before the reset and in the first cycle
  after it.
* The four-state simulation, the netlists, and the sign-off command's bench,
  coverage and mutants on the patched copies. None of them was run.
* The error_seen run is not among the sign-off runs of the top's design file,
  so there the IN_RESET copy is caught by lookup_reset alone.
