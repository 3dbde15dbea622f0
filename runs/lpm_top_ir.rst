Top level static drop
=====================

The drop of both levels is judged by ``make spread-ir`` (``checks/README.rst``).
Sign-off's own ir check stays open as a fault of the command, because it ties a
hardened partition's whole current to the middle of each supply strap. On the
routed top of commit ``739b262`` it reads::

  fail drop/VDD: 5.5061 % (at most 2), 38.5 mV at u_trie3 (237.294, 287.682)
  fail drop/VSS: 5.7149 % (at most 2), 40 mV at u_trie3 (237.486, 287.676)
  note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 336 points of power.sources

That run is ``signoff run signoff/lpm_top.toml --only timing,layout`` on the
layout that ``make finish-top`` built at ``739b262``. It also gave the powers
that the spread analysis below uses (300.2 mW in all). Every figure rests on
the fakeram models and is an estimate.

This record replaces the one of commit ``1263d41``. Its figures of 2.369%
(VDD) and 1.705% (VSS) came from a scratch analysis made before the M5 to M8
stacks were held to seven rows, so they were out of date when they landed.
``make spread-ir`` on the landed layout of ``1263d41`` reads 2.761% and 2.106%,
the figures that the README and the pending list gave then.

Cause
-----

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

Not run
-------

The clean run ran the top's whole sign-off, DRC and LVS included, on the
final layout (``runs/signoff/lpm_top.txt``). The analysis assumes each
fakeram's current even along its supply pins.
