Trial flip of revision field bit 16 on the base of release 2.2
==============================================================

The base of release 2.2 keeps each STATUS field bit on a tie pair of its own,
with the bit net held to M2 and below, so that a later metal revision turns a
bit on the lower masks alone (design review, finding P4). This trial flips
bit 16 on the routed base, from 0x2200 to 0x2201, to show that it does. The
trial is never released: it has no views and stays out of ``make signoff``.

Every figure here but those of the last section comes from the development
build of commit 45114a0. The
base top was built there with ``make finish-top route-top`` (routed DEF
sha256 ``1c981af1ee6b4c47``, GDS ``1a243aba863aa6ab``), and the trial with
the targets named below (DEF ``c5379a7b5b0cb6f2``, GDS ``40c1fb537dce79e2``).
The rebuilt partition equals release 2.0's record on all four files
(``make partition-2.0-digests``).

Field check of the base
-----------------------

``make field-check`` runs ``checks/revision_field.py`` on the routed DEF. For
each bit it finds the bit net on exactly one tie of its own pair and on its
reader, every wire and via on M1, V1 and M2, a wire or via of the net on that
tie's pin as the cell LEF places it, and the other tie abutting in the same
row with the open net alone on its pin. The value is read from the tie that
the wiring reaches. On the base all 16 bits pass::

    revision-field: bit 16: tie-low, value 0, pin to pin 0.162 um, wiring M1 V1 M2 0.486 um, M1 within the pins, readers _06599_/C2: PASS
    revision-field: bit 25: tie-high, value 1, pin to pin 0.162 um, wiring M1 V1 M2 0.270 um, M1 within the pins, readers _06671_/B1: PASS
    revision-field: field bits 31:16 read 0x2200 from the wiring, expected 0x2200
    revision-field: 16 bits, 0 missed: PASS

The M1 of every bit net is the pad of its V1 vias, inside the pins. The check
was seen failing on copies of the base DEF in ``build/field``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - bit 25 joined to its tie-low, its wire end moved onto the tie-low
       pin (``wrong_tie.def``)
     - exit 2, ``bit 25: tie-low, value 0 ... FAIL``, ``reads 0, expected 1``,
       field 0x2000
   * - bit 16's M2 wire on M3 (``wire_m3.def``)
     - exit 2, ``bit net wired on M3, above M2`` and ``bit net wiring does not
       join _06599_/C2 to its tie``
   * - bit 25's pins swapped in the net list alone, wiring kept
     - exit 2, ``bit net names the tie-low but its wiring reaches the
       tie-high``
   * - the trial DEF with ``FIELD_EXPECT=0x2200``
     - exit 2, ``bit 16: ... reads 1, expected 0``, field 0x2201

The first two copies were made as below, and the third with the first
command less its last expression::

    sed -e '/- u_ahb.u_revision25.bit_net /s/u_tie_high H/u_tie_low L/' \
        -e '/- u_ahb.u_revision25.open_net /s/u_tie_low L/u_tie_high H/' \
        -e 's/( 1809 203733 )/( 1971 203733 )/' build/lpm_top/final/lpm_top.def > build/field/wrong_tie.def
    sed 's/+ ROUTED M2 ( 1809 202419 )/+ ROUTED M3 ( 1809 202419 )/' build/lpm_top/final/lpm_top.def > build/field/wire_m3.def
    make field-check FIELD_DEF=build/field/wrong_tie.def

Change and layout
-----------------

``eco/field_trial/flip_bit16.eco`` joins the tie-high's pin H to the bit net
and the tie-low's pin L to the open net. ``make field-trial`` runs the
metal-change stage on ``build/lpm_top/final/lpm_top.odb`` with the changed
nets held to M2-M2, into ``build/lpm_top_trial/final``, and merges its GDS as
the base's::

    metal eco: 2 of them lost a pin and are routed anew: u_ahb.u_revision16.bit_net u_ahb.u_revision16.open_net
    metal eco: the router's check finds 0 violations
    metal eco: net u_ahb.u_revision16.bit_net   2 pins     0.67 um
    metal eco: net u_ahb.u_revision16.open_net   1 pins     0.00 um

The new bit net runs on M2 from a V1 via on the tie-high's pin, over the
tie-low, to the reader's via, 0.162 um longer than before. The open net has a
single pin and no wire.

Masks, frozen check and equivalence
-----------------------------------

``make field-trial-masks`` compares the trial's GDS with the base's, with M3
to M9 and V2 to V8 fixed (``build/lpm_top_trial/masks.txt``)::

    layer          gds   removed         um2     added         um2  kind
    M2            20/0         0      0.0000         2      0.0034  routing
    V1            21/0         1      0.0003         1      0.0003  routing
    Changed masks: M2 V1.
    Result: PASS

Only M2 and V1 change. M1 is unchanged because the via pads lie inside the
tie pins.

``make field-trial-frozen`` runs ``signoff run signoff/lpm_top_trial.toml
--only frozen``, whose ``[frozen]`` table keeps the base layers, placement,
ports, pins, pin order, outline and clock tree of the base DEF, with M3 and
up and V2 and up frozen::

    PASS  frozen       21 of 21 items passed, 144 s

It measures ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 1, the bit net. The goals are
judged by the command's goals check, which a separate run with ``--only
frozen,goals`` (``build/signoff/trial_goals``) passed on all five of the
trial's goals. The same run fails on the two goals of the locked limits
(``bench_lookups_per_cycle``, ``die_area_um2``), whose figures a frozen check
does not measure.

``make equivalence-field-trial`` proves the trial's netlist against a copy of
the RTL with ``eco/field_trial/rtl.patch`` applied (``METAL_REVISION`` 0x01,
``build/lpm_top_trial/src``), with the partition compared at its pins as for
the base top, and then against the base RTL::

    -- field_trial: EQUIVALENT (exit 0)
    -- field_trial_base: NOT-EQUIVALENT (exit 1)

Against the base RTL the checker finds the difference at ``ahb_hrdata[16]``.

The command's routing check on the trial DEF (``signoff run
signoff/lpm_top_trial.toml --only routing``, ``build/signoff/trial_routing``)
finds no marker, open or short::

    PASS  routing      6 of 6 items passed, 265 s

``make field-trial-check`` reads the trial's wiring::

    revision-field: bit 16: tie-high, value 1, pin to pin 0.162 um, wiring M1 V1 M2 0.648 um, M1 within the pins, readers _06599_/C2: PASS
    revision-field: field bits 31:16 read 0x2201 from the wiring, expected 0x2201
    revision-field: 16 bits, 0 missed: PASS

Before and after
----------------

==========================  ==========  ==========
figure                      base        trial
==========================  ==========  ==========
bit 16 tie                  tie-low     tie-high
field bits 31:16            0x2200      0x2201
bit 16 net wire             0.486 um    0.648 um
bit 16 net layers           M1 V1 M2    M1 V1 M2
masks changed               none        M2 V1
cells added or moved        none        0
nets routed again           none        1
router check violations     0           0
setup (layout's own, SS)    +39.3 ps    +39.3 ps
hold (layout's own, FF)     +7.5 ps     +7.5 ps
==========================  ==========  ==========

Not run
-------

The trial was not signed off: apart from the frozen, goals and routing
checks above, no check of the command (timing, DRC, LVS, bench) was run on
it, and the bench was not run on the trial's RTL copy.
Its timing is the metal-change stage's own report. Only bit 16 was flipped.
The other bits' masks are inferred from the same geometry, since every tie
pair has its two pins 0.162 um apart and every bit net's M1 lies within its
pins.

Repeated on release 2.2
-----------------------

The same trial was made on each released layout: first in the build of the
release's first run, of ``ff5d45b``, and again in the build of its second
run, of ``0c0ff9a``, after ``make signoff`` (``make field-trial
field-trial-masks field-trial-frozen field-trial-check
equivalence-field-trial``). The readers of release 2.2 are turned so that
each bit pin stands next to its ties, and every bit net runs on M1 and M2,
0.162 to 0.378 um long. The second run's trial reads:

.. code-block:: text

   mask-changes: M2            20/0         0      0.0000         1      0.0029  routing
   mask-changes: V1            21/0         1      0.0003         1      0.0003  routing
   mask-changes: 2 of 46 layers differ, fixed layers M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8, 0 placed instances and 0 cells differ, 46 s: PASS
   PASS  frozen       21 of 21 items passed, 90 s
   revision-field: bit 16: tie-high, value 1, pin to pin 0.162 um, wiring M1 V1 M2 0.324 um, M1 within the pins, readers _06413_/C2: PASS
   revision-field: field bits 31:16 read 0x2201 from the wiring, expected 0x2201
   -- field_trial: EQUIVALENT (exit 0)
   -- field_trial_base: NOT-EQUIVALENT (exit 1)

The first run's trial read the same masks, the frozen check with 21 items
and 0x2201, with the reader ``_06448_/C2``.

As on the base, the trial was not signed off beyond these checks, and only
bit 16 was flipped.
