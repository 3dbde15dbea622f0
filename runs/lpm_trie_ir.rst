Partition static drop with its own bench
========================================

The partition's sign-off bench became its own port-level bench
(``tb/trie_tb.sv``) at commit ``9c3aa70``. Its workload fills every table and
then sends a lookup in every cycle, so sign-off's power check reads 76.6 mW for
the partition, where the top's bench gave 63.0 mW. On the landed layout the
partition then missed its 0.5% share. The clean run of ``4d12efa``
(``make signoff`` from a fresh checkout) ended::

  fail drop/VDD: 0.59143 % (at most 0.5), 4.14 mV at sram_clock_buffer1598 (78.408, 83.7)
  fail drop/VSS: 0.77714 % (at most 0.5), 5.44 mV at load_slew1849 (77.49, 183.33)
  SIGNOFF FAIL lpm_trie (not signed off): 27 passed; failed: ir

Every figure here rests on the fakeram models and the stated macro powers,
and is an estimate.

Cause
-----

Both worst nodes lie in clusters of buffers and clock buffers against the
pins of a macro column, in the row pieces that start at the halo. The regular
strap pairs stand every 5.4 um from the core's edge, so in the east logic
channel the first pair is 4.4 um from the row start (77.15 um against a pair
at 81.51 um) and in the west channel 4.0 um. The rails of those row pieces
are 0.018 um wide, and the current of a dozen buffers at the pins runs along
them to that pair.

Trials
------

Each trial rebuilt the grid with ``pdngen`` on a copy of the routed partition
and ran the partition's spread analysis (the same solver and model as the
sign-off check, which it matched to the digit) at the powers of the failing
run, 76.6 mW.

===================================================================  ========  ========  ============================
trial                                                                VDD       VSS       after rebuilding the layout
===================================================================  ========  ========  ============================
landed grid, 21 pairs at 5.4 um                                      0.591%    0.777%    --
a pair 0.3 um clear of the halo beside every macro column (4 pairs)  0.252%    0.250%    setup +47.0 ps, 18 slew misses
a pair 2.5 um clear of the halo where no regular pair is near (2)    0.318%    0.395%    setup +61.7 ps, 3 slew misses
the same, repair with a 20% slew and load margin                     --        --        setup +56.3 ps, 2 slew misses
===================================================================  ========  ========  ============================

A pair right at the halo stands in front of the macro pins, whose M4 wires
then cannot change layer before its via column, and the rebuilt layout left
18 slew misses. At 2.5 um the pins keep their escape, and the regular pattern
already has a pair within reach of the other two channel ends. Repair at
global routing now keeps a 20% slew and load margin, because the routed wires
came out longer than the global route foresaw. The ECO stage mends the two
slews that remain (3 changes in 2 rounds), so the routed database it hands on
has none.

Result
------

The partition was rebuilt with the last design at ``1bdce27``. Sign-off's
timing and layout groups (``--only timing,layout``) on it read::

  PASS  ir           2 of 2 items passed
  figures: ... power_mw=76.735 ... setup_slack_ns=0.061318 hold_slack_ns=0.011263

and the spread analysis of that run reads 0.373% on VDD and 0.350% on VSS.
The top, rebuilt on the new partition, reads 1.265% and 1.292% at the top and
1.638% and 1.642% with the partition added. The clean run that counts is in
``runs/signoff/``, and ``runs/ir/drop_report.txt`` holds its figures.

Straps over the macro edges
---------------------------

In the clean run of ``a646233`` the VDD strap at x = 16.90 um, on the east
edge of the west macro column (``u_level3`` and ``u_level4``), carried no
current. The regular pattern starts 0.3 um from the core's edge and repeats
every 5.4 um, so its pair at 16.71 um lands on the column's edge. The
column spans 0.27 to 16.99 um and its M4 supply pins end 0.048 um inside the
edge, at 16.942 um. The VSS strap of that pair (16.71 to 16.83 um) lies on the
pins, but the VDD strap (16.902 to 17.022 um) overlaps them by 0.04 um, too
little for a V4 cut, and lies in the halo for the rest, where no row and no
rail runs. The routed DEF holds 24 V4 cuts on it, all on the rails of the
15 um corridor between the macro rows (y = 85.86 to 98.28 um), against 242 on
each of its neighbours at 6.16 and 11.56 um. The cells of that corridor draw
from the straps beside it, and the sign-off run's current file gives the 24
cuts 12 nA in all.

The middle column's east edge has the same fault. Its pins end at 76.018 um,
and the pair at 76.11 um lies wholly in the halo, with 24 cuts and 0.24 mA on
each rail.

The grid script now lays out the regular pairs one at a time. A pair that
overlaps a macro or its halo, and does not lie wholly on that macro's supply
pins, is moved onto them. Two pairs move, and the pin count stays at 23 a
rail:

=====================  ============  ===========  ===============  ===============
pair                   before        after        VDD V4 cuts      VDD current
=====================  ============  ===========  ===============  ===============
west column, east end  16.71 um      16.63 um     24 to 242        12 nA to 1.91 mA
middle column, east    76.11 um      75.706 um    24 to 242        0.24 to 2.03 mA
=====================  ============  ===========  ===============  ===============

The VSS strap of the middle column's pair went from 24 cuts and 0.24 mA to 244 cuts and
2.13 mA. The moved straps take their share of the macros' current off the
straps beside them (11.56 um fell from 12.24 to 10.63 mA). In the spread
analysis the worst drop at the supply pins of the four macros beside the moved
pairs fell from 0.88 to 0.37 mV on VDD, and on VSS at the middle column from
0.83 to 0.35 mV. The M5 above the west column's signal pins, which the old
VDD strap covered, is now free.

The partition was rebuilt (``make route-trie views-trie finish-trie``), and
sign-off's ir check on it (``signoff run signoff/lpm_trie.toml --only ir``,
folder ``build/so_ir_trie``) reads::

  PASS  ir           2 of 2 items passed
  drop/VDD: 0.33257 % (at most 0.5), 2.33 mV at sram_clock_buffer1593 (40.932, 99.9)
  drop/VSS: 0.38157 % (at most 0.5), 2.67 mV at sram_clock_buffer1593 (40.932, 99.63)

``make spread-ir-trie`` on that run's powers gives the same 0.333% and 0.382%.
Both worst nodes now lie at one SRAM clock buffer in the west channel, beside
the halo of the middle column just north of the corridor, 2.6 um from the VSS
strap at 38.37 um. The grid there is unchanged, and the worst node moved with
the rebuilt placement, so the rise on VSS comes from the placement and not
from the grid.

Sign-off's timing, layout and deck groups (``--only timing,layout,decks``,
folder ``build/so_lay_trie``) pass every check that they ran:

==================================  =======================  =======================
figure                              clean run of a646233     after the move
==================================  =======================  =======================
ir, VDD (sign-off)                  0.373%, 2.61 mV          0.333%, 2.33 mV
ir, VSS (sign-off)                  0.350%, 2.45 mV          0.382%, 2.67 mV
power                               76.74 mW                 76.64 mW
setup, SS                           +61.3 ps                 +49.9 ps
hold, FF                            +11.3 ps                 +9.9 ps
worst slew, SS (limit 320 ps)       319 ps                   299 ps
router violations, DRC, LVS         0, pass, pass            0, pass, pass
cell area                           1,395.1 um2              1,370.9 um2
global route overflow               2 tracks                 2 tracks
==================================  =======================  =======================

The moved straps are supply pins, so the partition's abstract changed, and the
top must be rebuilt on it (``runs/lpm_top_ir.rst``). The committed hand-off
views were not renewed, and neither the partition's whole sign-off nor the
top's sign-off was run on the new layout.

M4 spacing at the moved pairs
-----------------------------

The first whole sign-off of the top on the moved straps (``make signoff`` in
the working tree, on commit ``3fea81e``'s spare cells) failed ``drc`` on one
rule::

  fail rule/M4.S.2: 104 of 'Min. horizontal spacing between M4 : 40nm' at
  (26.01, 197.24) in lpm_top, (26.04, 197.24) in lpm_top, (26.01, 182.42) in
  lpm_top and 101 more; stock blocks have none

Every marker lies in a partition copy at x = 16.94 to 16.97 um or 76.01 to
76.04 um of the partition, the east ends of the macros' supply pins under
the moved VDD straps. The macros in those columns are mirrored, so their
signal pins lie on that edge, 0.024 um past the supply pins' ends. A V4 cut
at the very end of a supply pin has an M4 enclosure that comes within 0.024
to 0.032 um of them, against the 0.04 um of M4.S.2. The partition's own
whole run had passed ``drc``: its windows did not fall on those pins, and
the top's did.

The moved pairs now stand 0.24 um inside the pins' ends
(``macro_pin_strap_inset`` in ``flow/trie/settings.tcl``): VSS at 16.39 and
75.466 um, VDD at 16.582 and 75.658 um. The kit's own KLayout deck, run by
hand with its M4 and V4 rules alone on the whole partition GDS, gives:

==============  ======================  ======================
rule            pairs on the pin ends   pairs 0.24 um inside
==============  ======================  ======================
M4.S.2          232 edges               0
M4.S.3          240 edges (234 at the   4 (none at the straps)
                pin ends)
==============  ======================  ======================

Its other M4 markers (M4.S.5, 440 to 448 edges spread over the placement,
and two in a via definition) are the same with both grids. The whole
sign-off of both levels on the rebuilt layout is in the release record
(``runs/release.rst``).
