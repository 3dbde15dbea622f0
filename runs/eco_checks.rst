Checks of the metal change on its trial
=======================================

Release 1.2 adds ``STATUS.ERROR_SEEN`` to the top of release 1.1 in metal
alone, on six spares of the ``ahb`` cluster (``eco/error_seen.eco``). The
three checks of the change were run on the files of the release 1.1 build and
on a trial of the changed top: the routed DEF of the metal change on the 1.1
database (sha256 ``0d24531dae6a6a1f...``), merged to GDS with
``flow/top/merge_gds.py`` and the 1.1 partition GDS as the top's own rule
does. The trial GDS has the date-free digest ``8c1867c604fc42b4...``. Each
check ran by hand and through its make target with the inputs given on the
command line, on four threads at most. The targets were not run on
``build/lpm_top/base/`` and ``build/lpm_top/final/``, which this checkout has
not built, and the sign-off command was not run.

Spare cells
-----------

On the partition DEF of 1.1 and the trial top with ``--patch
eco/error_seen.eco``, both levels pass with 0 misses. The 1.1 top passes too,
with nothing used. The rows of the ``ahb`` cluster and the totals read
(placed/used/left)::

  level     cluster         inv      buf    nand2     nor2    aoi22    oai22     ao22     flop         all
  lpm_top   ahb           2/1/1    2/0/2    2/0/2    2/2/0    1/1/0    1/0/1    1/1/0    2/1/1      13/6/7
  lpm_top   total       20/1/19  20/0/20  20/0/20  20/2/18   10/1/9  10/0/10   10/1/9  20/1/19   130/6/124
  all       total       36/1/35  36/0/36  36/0/36  36/2/34  18/1/17  18/0/18  18/1/17  36/1/35   234/6/228

Every other cluster leaves all of its 13 spares. The change ties
``spare_ahb_aoi22_0/B2`` to ``spare_ahb_high``, its own cluster's tie net,
which the check accepts. Without the patch the trial fails with 22 misses,
one for each spare pin that the change moved. The same six names in ``spare_used``
of a copy of the settings, without the patch, pass as well.

Mask changes
------------

The trial against the 1.1 top GDS, with ``M8 V8 M9`` fixed, passes in 44 s
and changes twelve masks, none of them fixed or base::

  layer          gds   removed         um2     added         um2  kind
  M2            20/0        14      0.0494        41      0.5785  routing
  V1            21/0        13      0.0042        20      0.0065  routing
  V2            25/0        20      0.0065        56      0.0181  routing
  M3            30/0        12      0.4926        64      2.1434  routing
  V3            35/0         4      0.0017        79      0.0341  routing
  M4            40/0         5      0.1159        40      2.9657  routing
  V4            45/0         6      0.0035         0      0.0000  routing
  M5            50/0         5      0.0203         0      0.0000  routing
  V5            55/0         4      0.0031         0      0.0000  routing
  M6            60/0         4      1.1983         0      0.0000  routing
  V6            65/0         4      0.0041         0      0.0000  routing
  M7            70/0         2      0.0567         0      0.0000  routing

The change routes its nets on M2 to M4, and the wires that it takes off the
old nets also come off M5 to M7. No placed instance moved and no cell
differs. With ``--flat`` the whole top was flattened in 40 um tiles on four
threads, and the table was the same in 331 s.

The top GDS merged again from the 1.1 DEF in this checkout has another plain
digest than the release's, because of its write dates. Against the release's
GDS, no layer differs.

The first version of the check took the highest metal that any standard cell
draws as the cells' own. The kit's flops, clock gate, XOR, XNOR and full
adder cells draw V1 and M2 inside, so M2 and V1 were base layers, and the trial
failed on them although no cell changed. The routing layers now begin at the
cells' pin metal (V1 above M1), and the cell comparison covers what is drawn
inside the cells.

Release digests
---------------

``eco/release_1.1.digests`` was written from the 1.1 build, whose GDS have
the plain digests of the release's ``views/MANIFEST`` (``e8902859...`` for
the top and ``f17eb034...`` for the partition). All eight files pass against
it, and so does the top GDS merged again from the 1.1 DEF, on its date-free
digest (``72f6c0ee70441acd...``) although its plain digest differs.

Failing inputs
--------------

Each check failed on bad inputs made in ``build/checks/badcases/``.

A copy of the trial DEF with ``spare_ahb_aoi22_0/B2`` moved from
``spare_ahb_high`` to ``spare_engine_high``::

  spare-cells: lpm_top: 6 spares taken by eco/error_seen.eco
  spare-cells: lpm_top: spare_ahb_aoi22_0/B2, used by a fix, is on spare_engine_high of cluster engine
  spare-cells: lpm_top: 130 spares (6 used by fixes) and 20 ties, 1 misses: FAIL

The patch with ``spare_ahb_nor2_2`` for ``spare_ahb_nor2_1`` and
``INVx1_ASAP7_75t_R`` for the master of ``spare_ahb_inv_0``::

  spare-cells: lpm_top: spare_ahb_inv_0 is INVx1_ASAP7_75t_R in build/checks/badcases/error_seen_wrong_cells.eco but INVx2_ASAP7_75t_R in the layout
  spare-cells: lpm_top: spare_ahb_nor2_2 in build/checks/badcases/error_seen_wrong_cells.eco is no spare of lpm_top
  spare-cells: lpm_top: spare_ahb_nor2_1/A is on net392, not tied high by spare_ahb_high

A copy of the trial GDS with a 2 x 2 um box on M8, which an M8 strap covers
in part::

  mask-changes: M8            80/0         0      0.0000         2      0.8000  fixed
  mask-changes: M8 is a fixed layer and differs
  mask-changes: 13 of 46 layers differ, fixed layers M8 V8 M9, 0 placed instances and 0 cells differ, 61 s: FAIL

A copy with ``spare_root2_buf_1`` one site (0.054 um) east::

  mask-changes: M1            19/0        11      0.0125         8      0.0129  base
  mask-changes: BOUNDARY     100/0         1      0.0146         0      0.0000  base
  mask-changes: spare_root2_buf_1 was BUFx2_ASAP7_75t_R at r0 *1 709992,561600, is BUFx2_ASAP7_75t_R at r0 *1 710208,561600
  mask-changes: 25 of 46 layers differ, fixed layers M8 V8 M9, 1 placed instances and 0 cells differ, 52 s: FAIL

A copy with a 0.5 x 0.024 um shape added on M3 inside ``lpm_trie`` (four
parts added on M3 in the flat top, 0.048 um2). The four partitions were
flattened whole, which took 236 s and 4.8 GB::

  mask-changes: cell lpm_trie: M3 differs
  mask-changes: 12 of 46 layers differ, fixed layers M8 V8 M9, 0 placed instances and 1 cells differ, 234 s: FAIL

The trial's GDS and DEF as the 1.1 top, the slow Liberty view with its
``comment`` changed, a missing fast view and a name that the record lacks::

  release-digest: lpm_top/lpm_top.gds: gds 8c1867c604fc42b4 from build/trial/lpm_top.gds, record 72f6c0ee70441acd: FAIL
  release-digest: lpm_top/lpm_top.def: file 0d24531dae6a6a1f from .../eco/p2/lpm_top.def, record 621df87a16135967: FAIL
  release-digest: lpm_trie/lpm_trie_slow.lib: file af59a2a303d45c22 from build/checks/badcases/lpm_trie_slow.lib, record 54cb1021b242f19e: FAIL
  release-digest: lpm_trie/lpm_trie_fast.lib: build/checks/badcases/none.lib is missing: FAIL
  release-digest: lpm_trie/lpm_trie.v: not in the record: FAIL
  release-digest: 5 files, 5 differ or are missing: FAIL
