Top level static drop
=====================

Sign-off's ir check fails on the routed top at about three times the top's
share of 2.0% per rail::

  fail drop/VDD: 6.182 % (at most 2), 43.3 mV at u_trie2 (237.294, 91.973)
  fail drop/VSS: 6.2079 % (at most 2), 43.5 mV at u_trie3 (237.486, 287.676)
  note: static, with ideal supplies: VDD at the 312 points of power.sources; VSS at the 336 points of power.sources

The total is 300 mW. Each partition counts at its own run's 62.96 mW, the root
arrays at their Liberty power plus the stated 8 mW, and the top's cells at
16 mW. Every figure rests on the fakeram models and is an estimate.

Cause
-----

The partition enters the analysis as one instance with one power. OpenROAD's
solver makes one node for its supply terminal and ties that node by 1 mohm to
one node at the centre of each pin shape. The partition's supply pins are its
21 M5 straps per rail, which run its full height, so its whole 90 mA enters
each strap at mid height. The network that sign-off's own script builds, written
out as SPICE (``write_pg_spice``), holds exactly these 21 ties for ``u_trie2``::

  R729075 ITermNode_M1_237294_91973 Node_M5_183294_91970 R=1.000000e-03
  R729076 ITermNode_M1_237294_91973 Node_M5_188694_91970 R=1.000000e-03
  ...
  R729095 ITermNode_M1_237294_91973 Node_M5_291294_91977 R=1.000000e-03

The current file agrees. Of the 97 mA counted in the M5 to M6 cuts over
``u_trie2``, 67 mA takes the five rows of cuts under the M8 strap at
y = 93.2 um, and about 14 mA the row below it. The other 315 of the
partition's 357 stacks a rail share the remaining 16 mA. The 43 mV is then the M5 strap from
mid height to that stack (about 1.2 um of a 0.12 um strap carrying 4 mA), the
stacks of that one row, and the mesh around them. The top's cells read up to
11.6 mV because these rows overload the mesh near them, and 7.3 mV once the
current is spread.

Nothing in the layout is at fault. Every crossing of an M8 strap with a
partition strap has its stack (2142 V7 cuts a rail over each partition, the
same on all four), and every bump point lies on a strap of its rail. The only
lever on this model is how the abstract cuts its straps into rectangles, and
that makes it optimistic. Cut into 1.08 um pieces in memory, the straps read
0.84% (VDD) and 0.74% (VSS), because then 3570 pieces a partition are all tied
to one node, an ideal plane across the partition. That was therefore not done,
and the abstract is unchanged. The sign-off figure goes on the pending list as
a fault of the command's block model.

Own analysis
------------

``make spread-ir`` (``flow/top/top.mk``, ``flow/top/spread_ir.py``,
``flow/top/spread_ir.tcl``) stands in for the ir check. It runs the same
OpenROAD solver on the routed DEF with the same resistances, powers and bump
points, and replaces each block's terminal by sinks along its pins, one for
each 0.54 um piece. The partition is solved first with its macros spread along
their M4 pins, and fed at its straps as sign-off does. The top then gives each
piece of each partition strap the current that the partition draws through its
vias onto that piece. The root arrays are spread by length. Sinks made in the
database alone crash the solver, so they are written as a LEF and read in, and
no Liberty is read, because the solver then prices the cells that it holds on
top of the given powers (that read 11.4% at some spine cells).

On the same model the layout tool's own solver reads 1.48% (VDD) and 0.91%
(VSS) where OpenROAD reads 1.73% and 1.00%, so the analysis runs in
``openroad`` from the DEF, as sign-off does.

==========================================================  ====================================  ====================================
analysis                                                    VDD                                   VSS
==========================================================  ====================================  ====================================
sign-off ir, block at one node                              6.182%, 43.3 mV, u_trie2 mid height   6.208%, 43.5 mV, u_trie3 mid height
same, straps cut into 1.08 um pieces (ideal plane)          0.84%                                 0.74%
own analysis, partition spread by strap length              1.732%, 12.12 mV                      1.000%, 7.00 mV
own analysis, partition as it draws (``spread-ir-top``)     2.369%, 16.58 mV, u_trie2 (280.494,   1.705%, 11.94 mV, u_trie0 (63.642,
                                                            1.111)                                379.083)
partition, macros spread (``spread-ir-trie``)               0.380%, 2.66 mV                       0.402%, 2.81 mV
partition, sign-off ir                                      0.38%, 2.66 mV                        0.40%, 2.81 mV
both levels added                                           2.75%                                 2.11%
bad input: bumps of the west half only                      23.84%, FAIL                          19.03%, FAIL
==========================================================  ====================================  ====================================

The last row shows the check failing on a bad input, as it must. The run that
counts ends::

  spread-ir: VDD worst drop 16.58 mV, 2.369% (at most 2%), at u_trie2 (280.494, 1.111): FAIL
  spread-ir: VSS worst drop 11.94 mV, 1.705% (at most 2%), at u_trie0 (63.642, 379.083): PASS

What still fails
----------------

With the current where the partition draws it, VDD misses the top's share.
The six 256x128 macros carry 49 of the partition's 63 mW, and each macro's
current enters the three or four straps over it, up to 11 mA a strap. In
``u_trie2`` and ``u_trie3`` the west macro column lies against the die's east
edge, 17 to 33 um from the nearest VDD bump column (x = 258.5 um). The bumps
are centred on the die with the rails alternating, so each rail's outer column
stands 8.5 um from one edge and 33.5 um from the other. Along a strap over
that column the drop rises by 3 mV between M8 crossings 10.8 um apart, and by
5 mV more at the strap end, 7.2 um beyond the last VDD crossing. Uniform
spreading hides all three effects.

Two changes were tried on a copy of the grid (``pdngen`` again on the final
database, which reproduces the flow's figures exactly) and neither was kept:

=================================================================  ========  ========
trial                                                              VDD       VSS
=================================================================  ========  ========
bump rows staggered, so each rail reaches both edges in turn       2.147%    1.565%
M8 pitch 10.698 um, outer pairs at the die's south and north edge  2.667%    2.298%
=================================================================  ========  ========

The second moves the stubs to the partitions' inner ends at the middle
channel. A fix needs M8 crossings near both ends of every partition strap for
both rails, or wider partition straps (``strap_width`` in the partition's
settings), together with the staggered bumps, and a rebuild of the level that
changes.

Not run
-------

Sign-off's timing and layout groups were not run again, since no layout
changed. Neither level was rebuilt. The own analysis takes the powers of the
last sign-off runs (``build/signoff/lpm_top.ir`` and a copy of
``build/signoff/lpm_trie``), assumes each fakeram's current even along its
pins, and leaves out the sharing between partition straps through the rails
in the top's run.
