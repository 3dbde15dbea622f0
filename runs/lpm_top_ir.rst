Top level static drop
=====================

The drop of both levels is judged by ``make spread-ir`` (``checks/README.rst``).
Sign-off's own ir check stays open as a fault of the command, because it feeds
a hardened partition's whole current in at the middle of each of its supply
straps. On the layout of release 1.1, the whole sign-off run of the top in
the release's ``make signoff`` (``runs/release.rst``, ``runs/signoff/1.2/lpm_top.txt``)
reads::

  fail drop/VDD: 6.3063 % (at most 2), 44.1 mV at u_trie3 (237.716, 287.682)
  fail drop/VSS: 6.541 % (at most 2), 45.8 mV at u_trie3 (237.908, 287.675)
  note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 336 points of power.sources

``make spread-ir`` in the same run reads 1.272% on VDD and
1.295% on VSS at the top, and 1.650% and 1.633% with
the partition's own drop added. On the layout of release 1.0 the command read
6.3281% and 6.5593%, and ``make spread-ir`` 1.265%, 1.292%, 1.638% and
1.642%. Every figure here rests on the fakeram models and is an estimate.

Sign-off's block model
----------------------

The command's script (``ir/VDD.tcl`` in the run's folder) gives every instance
its power and leaves the network to OpenROAD's solver. A hardened partition is
one instance, at the 76.49 mW of its own sign-off run, or 109.27 mA at 0.7 V.
The solver puts that current on one node near the centre of the block and ties
the node to the middle of each of the block's supply pin shapes. The
partition's pins are its 23 M5 straps a rail, each the full height of the
block, so every strap is tied at mid height and nowhere else.

The run's current files (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``)
list every wire piece and cut with its current, but not the ties. The
solver's own network shows them. The run's script was run once more by hand,
in a scratch folder, with ``write_pg_spice -net VDD`` (and ``VSS``) after its
``analyze_power_grid``. It read 6.31% and 6.54% again, and its voltage and
current files were equal byte for byte to the run's. ``write_pg_spice`` wrote
the whole resistor network and then stopped with ``Error: map::at`` before
the sources and sinks, which no figure here needs. The VDD netlist holds
1,105,435 resistors, the solver's 646,614 and 458,821 ties of 1 mohm. Among
them are exactly 23 ties from each partition's block node to one node on
each of its straps, all at y = 91.93 to 91.94 um in the partition's own view,
the middle of straps that run from 0.25 to 183.62 um. No cut lands on a tie
node. Those of ``u_trie3`` read::

  R729124 ITermNode_M1_237716_287682 Node_M5_183294_287686 R=1.000000e-03
  R729125 ITermNode_M1_237716_287682 Node_M5_188694_287686 R=1.000000e-03
  ...
  R729146 ITermNode_M1_237716_287682 Node_M5_291246_287679 R=1.000000e-03

At 5.8 mA a tie drops 5.8 uV, so the figure does not depend on their value.
A tie's current is the sum of the two strap pieces that meet at its node, and
the 23 add up to the partition's current within 2 uA. The figures of
``u_trie3``, the worst partition on both rails, are:

===============================================  ===================  ===================
figure (release 1.1 layout, ``u_trie3``)         VDD                  VSS
===============================================  ===================  ===================
block node                                       (237.716, 287.682)   (237.908, 287.675)
ties, each to the middle of one M5 strap         23, at y = 287.68    23, at y = 287.68
current per tie                                  4.04 to 5.75 mA      4.45 to 5.57 mA
current of all ties                              109.27 mA            109.27 mA
stacks onto the partition's straps               782                  782
current in their M5 to M6 cuts                   112.0 mA             112.4 mA
the 23 stacks of the M8 strap beside the ties    59.6 mA (53%)        57.0 mA (51%)
the 23 stacks of the next M8 strap               25.9 mA (23%)        28.7 mA (26%)
the other 736 stacks                             26.5 mA (24%)        26.6 mA (24%)
drop at the block node                           44.14 mV, 6.31%      45.79 mV, 6.54%
===============================================  ===================  ===================

The other three partitions read within 2.2 mV (VDD) and 1.5 mV (VSS) of
``u_trie3``. The cut current exceeds the partition's own by about 3 mA, which
runs down one stack and back up another. So the whole current leaves by the
23 ties, and three quarters of it comes down the 46 stacks beside them. In the
partition's own run the same current leaves its VDD straps through V4 cuts
along their full height.

On VDD the nearest stacks stand 1.16 um above the ties and 3.92 um below them
(on VSS 1.32 um below and 3.77 um above). On these two pieces each 0.12 um
strap (0.463 ohm a square) carries up to 3.9 mA and 1.8 mA, which drop 11.7
to 17.5 mV and 21.7 to 27.6 mV on VDD, and 14.8 to 18.7 mV and 22.2 to 27.6 mV
on VSS. These few um of strap thus hold a quarter to two thirds of the drop
at the block node, and the stacks and the mesh that feeds them the rest. The
drops along the pieces are their currents times their resistance in the
netlist, since the solver gives no voltage at a wire node. The top's own
cells read up to 12.84 mV (1.83%) on VDD and 11.73 mV (1.68%) on VSS, at row
ends in the west strip beside the ties of ``u_trie0``.

The model also ignores where the partition draws. The straps that stand on the
macros' supply pins (16.582 and 75.658 um on VDD in the partition's view)
carry 4.44 to 4.70 mA each to their ties in the top's model, about the mean of
4.75 mA, while the partition's own analysis gives them about 2 mA
(``runs/lpm_trie_ir.rst``).

The release 1.0 layout read the same within 0.4 mA a figure (current per tie
4.06 to 5.77 mA on VDD, 59.8 mA down the stacks beside the ties, 44.3 mV at
the block node). The partition's current fell by 0.35 mA with its power
(76.74 to 76.49 mW), and the drop with it. So the fault does not depend on
the layout.

``make spread-ir`` stands in for the check. It replaces each partition by sinks
along its straps, each drawing the current that the partition's own analysis
draws through its vias there, on the same network, powers and bump points.

Grid of the release
-------------------

The grid below was chosen on the routed top of ``739b262``, where sign-off's
timing and layout groups (``--only timing,layout``) read 5.5061% on VDD and
5.7149% on VSS in the ir check. That run also gave the powers that the trials
below use (300.2 mW in all).

This record replaces the one of commit ``1263d41``. Its figures of 2.369%
(VDD) and 1.705% (VSS) came from a scratch analysis made before the M5 to M8
stacks were held to seven rows, so they were out of date when they landed.
``make spread-ir`` on the landed layout of ``1263d41`` reads 2.761% and 2.106%,
the figures that the README and the pending list gave then.

The landed grid ran its M8 pairs at a uniform 10.8 um pitch over the whole die.
Over the partitions each 0.12 um strap (3.9 ohm per um) then ran 10.8 um between
two crossings, and 7.2 um past the last one at each end. The straps over the
256x128 macro columns carry up to 11 mA, which drops about 3.4 mV midway between
crossings and about 6 mV at the stub ends. The bumps were centred on the die
with the rails alternating by column in every row, so each rail's outer column
stood 33.5 um from one die edge, and the east partitions' macro columns lay 17
to 33 um from the nearest VDD bump column.

Trials
------

Each trial rebuilt the grid with ``pdngen`` on a copy of the routed top of
``1263d41`` (which gives that layout's own figures exactly), wrote the bump
points for it and ran ``spread-ir-top`` with the powers of the landed sign-off
run. The partition's own drop (0.380% and 0.402%) is the same in every trial.

=============================================================  ========  ========
trial, top only                                                VDD       VSS
=============================================================  ========  ========
landed grid: uniform 10.8 um M8, rails alternate by column     2.761%    2.106%
M8 pairs at both ends of every partition row, 10.8 um at most  2.198%    1.933%
the same, with staggered bump rows                             1.916%    1.900%
M8 pairs at both ends, 5.4 um at most, bumps by column         1.181%    1.026%
M8 pairs at both ends, 5.4 um at most, staggered bump rows     1.011%    1.022%
=============================================================  ========  ========

The last design was kept. The end pairs remove the stubs, the shorter pitch
quarters the drop along the straps between crossings and halves the current
through each stack of seven V5 cuts (1.7 ohm), and the stagger brings a bump
column of each rail within 12.5 um of every strap in every other row. The bump
pitch stays at 50 um for each rail in both directions, and the outline is
unchanged. Wider partition straps were not needed: at a 5.4 um pitch the drop
along a 0.12 um strap is under 1 mV, so the partition and its sign-off stay as
they are.

Result
------

``make finish-top`` rebuilt the top from its floorplan with the new grid, and
``make spread-ir`` ran on it with the powers of the sign-off run above::

  spread-ir: VDD worst drop 7.09 mV, 1.013% (at most 2%), at u_trie1 (112.434, 183.381): PASS
  spread-ir: VDD both levels 9.74 mV, 1.392% (at most 2.5%), the level below 2.66 mV: PASS
  spread-ir: VSS worst drop 7.17 mV, 1.024% (at most 2%), at u_trie0 (112.242, 196.274): PASS
  spread-ir: VSS both levels 9.98 mV, 1.426% (at most 2.5%), the level below 2.81 mV: PASS

=============================  ================  ================
figure                         before (1263d41)  after (739b262)
=============================  ================  ================
top, VDD                       2.761%            1.013%
top, VSS                       2.106%            1.024%
both levels, VDD               3.141%            1.392%
both levels, VSS               2.508%            1.426%
partition, VDD / VSS           0.380% / 0.402%   0.380% / 0.402%
sign-off ir (block at a node)  7.6% per rail     5.51% / 5.71%
M8 pairs                       35                69
VDD / VSS feed points          312 / 336         300 / 336
top setup, SS (sign-off)       +82.7 ps          +30.1 ps
top hold, FF (sign-off)        +3.4 ps           +5.1 ps
=============================  ================  ================

The worst nodes lie at the partition straps' inner ends, beside the middle
channel, on the straps nearest the spine. ``runs/ir/drop_report.txt``
(``make drop-report``) gives each level's worst drop per rail, their sum, and
the 20 worst nodes of each rail at both levels with the block and layer of
each. The first five VDD nodes of the top::

  rank  drop_mV  drop_pct  block  layer  x_um  y_um  instance
  1 7.088 1.013 u_trie1 M5 112.434 183.381 spread_u_trie1_VDD_680
  2 6.969 0.996 u_trie1 M5 112.434 182.841 spread_u_trie1_VDD_679
  3 6.919 0.988 u_trie1 M5 112.434 138.619 spread_u_trie1_VDD_597
  4 6.917 0.988 u_trie2 M5 280.494 15.132 spread_u_trie2_VDD_6148
  5 6.913 0.988 u_trie3 M5 280.494 232.404 spread_u_trie3_VDD_6188

The drop maps are ``runs/ir/lpm_top_VDD.png`` and ``runs/ir/lpm_top_VSS.png``
(red at the top's 2.0% share, blue at no drop, each pixel the worst node under
it), and ``runs/ir/lpm_trie_VDD.png`` and ``runs/ir/lpm_trie_VSS.png`` (red at
the partition's 0.5%). The dark spots in the top's maps are the staggered bumps.

The sum check was seen to fail on a bad input: the judge on the same results
with a 1.2% limit on both levels reads ``VDD both levels ... 1.392% (at most
1.2%) ... FAIL`` and exits 1.

The partition was given strap pairs beside two macro columns afterwards
(``runs/lpm_trie_ir.rst``), and its own bench now gives it 76.7 mW. The clean
``make signoff`` of commit ``a646233`` from a fresh checkout, which counts,
reads (``runs/ir/drop_report.txt``)::

  VDD   top            8.85      1.265       2.00  PASS     u_trie1    M5      112.434   183.381
  VDD   partition      2.61      0.373       0.50  PASS     lpm_trie   M1       77.436   183.060
  VDD   sum           11.46      1.638       2.50  PASS
  VSS   top            9.04      1.292       2.00  PASS     u_trie0    M5      112.242   196.274
  VSS   partition      2.45      0.350       0.50  PASS     lpm_trie   M1       99.900    41.850
  VSS   sum           11.50      1.642       2.50  PASS

and the command's own ir check at the top reads 6.33% and 6.56%, which stays
listed as a fault of its block model. The figures of the table above came
before the partition's change and are overtaken by these.

Other effects
-------------

The new stacks close about 60% of the M6 tracks over the partitions, which
about 100 top nets cross on M6 and M7, and the top routed with no violation. Setup at the top fell
from +82.7 ps to +30.1 ps in this run, and reads +61.8 ps in the clean run. The worst path is now ``req1_valid`` to
``u_enable1.flight_count[3]``, an input path to the free clock whose reference
register sits on stream 0's gated tree, 60 ps later than the capturing flop.
The placement and trees moved with the rebuild, and the path still meets.

Partition straps on the macro pins
----------------------------------

Two strap pairs of the partition were later moved onto the macros' supply pins
(``runs/lpm_trie_ir.rst``). The top's grid finds the partition's pins by query,
so ``make finish-top`` rebuilt the top on the new abstract, with its stacks on
the moved straps. The ECO stage found nothing to fix (setup +43.7 ps, hold
+5.5 ps in the flow's reports). ``make spread-ir`` then ran with the partition's
run ``build/so_lay_trie`` and the top's powers of ``build/so_ir_top``::

  spread-ir: VDD worst drop 8.89 mV, 1.271% (at most 2%), at u_trie1 (112.434, 183.381): PASS
  spread-ir: VDD both levels 11.22 mV, 1.603% (at most 2.5%), the level below 2.33 mV: PASS
  spread-ir: VSS worst drop 9.02 mV, 1.288% (at most 2%), at u_trie0 (112.242, 196.274): PASS
  spread-ir: VSS both levels 11.69 mV, 1.670% (at most 2.5%), the level below 2.67 mV: PASS

====================  ==================  ======================  ==================
figure                release 1.0         partition straps moved  release 1.1
====================  ==================  ======================  ==================
top, VDD / VSS        1.265% / 1.292%     1.271% / 1.288%         1.272% / 1.295%
partition, VDD / VSS  0.373% / 0.350%     0.333% / 0.382%         0.377% / 0.338%
both levels, VDD      1.638%              1.603%                  1.650%
both levels, VSS      1.642%              1.670%                  1.633%
====================  ==================  ======================  ==================

The middle column is the trial above. Release 1.1 adds the 0.24 um inset of
the moved pairs, the spare cells and the rebuilt placement of both levels,
and its figures come from the release run (``runs/release.rst``), whose
report and maps ``runs/ir/`` now holds. The partition's worst nodes move with
its placement, so its two rails trade places between the trial and the
release.

Not run
-------

The release run ran the top's whole sign-off, DRC and LVS included, on the
final layout (``runs/signoff/1.2/lpm_top.txt``), and its ir check reads 6.31% and
6.54%. The analysis assumes each fakeram's current even along its supply
pins.
