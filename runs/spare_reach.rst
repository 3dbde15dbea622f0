Spare clusters within reach
===========================

Release 1.2's ``ERROR_SEEN`` change took nine masks (M2 to M5, V1 to V5)
where five would have done, because every net that carries ``hwdata[4]``
near the ``ahb`` cluster ran on M5 and above. ``make spare-reach`` now lists,
for every cluster of both levels, the signals that a fix there is likely to
read (``spare_reads``) and the nearest wire or pin of each on M4 or below.
The reach is 10.8 um from the cluster's box.

Cause
-----

The spare step placed each cluster at the median place of the cells that it
serves, which can be far from the stage's valid and state flops. On release
1.2's start layout (the 1.1 top rebuilt) the check gives::

  spare-reach: lpm_top: ahb      ahb_hwdata[4]: 3 nets, nearest M4 and below M4 at 14.03 um (net45), M5 and above at 2.24 um (net45): FAIL

On the 2.0 trial layout (release 1.2's RTL at 740 ps, flow at ``b28a7e2``),
86 of 141 signals were within reach, and the ``write`` and ``input`` clusters
of the partition met 1 of 10 between them.

Fix
---

The spare step now anchors each cluster at the pin of a listed signal (its
nets, and those of the buffers and inverters that they drive) that brings
the most listed signals within the reach, the smallest sum of distances
breaking a tie. The cells then take the nearest free sites as before. A
first run took the centre of a partition instance as the place of its pins,
which put the ``root`` clusters over the partitions, and the top's ECO stage
stopped on the slew of ``spare_root0_low`` (356 ps against 288). The run
below takes each pin's own box. Routing the nets on a layer range was not
tried, because the misses that remain are signals whose pins lie farther
apart than twice the reach, which no layer range brings closer.

Results
-------

Signals within reach, by cluster. The 2.0 columns are ``make spare-reach`` on
the trial layout before and after the fix, 1.2 is its start layout of the top
and its own partition, and the last column is the release 2.0 layout
(``runs/spare_reach.txt``, 110 of 141 within reach).

=========  ===========  ========  ==========  =========  ========
level      cluster      1.2       2.0 before  2.0 after  release
=========  ===========  ========  ==========  =========  ========
partition  ``level1``   8 of 10   9 of 10     8 of 10    7 of 10
partition  ``level2``   3 of 10   10 of 10    10 of 10   10 of 10
partition  ``level3``   3 of 10   3 of 10     7 of 10    7 of 10
partition  ``level4``   5 of 5    5 of 5      5 of 5     5 of 5
partition  ``leaf``     10 of 10  9 of 10     10 of 10   10 of 10
partition  ``write``    0 of 7    1 of 7      5 of 7     4 of 7
partition  ``input``    0 of 3    0 of 3      3 of 3     3 of 3
partition  ``output``   0 of 2    2 of 2      2 of 2     2 of 2
top        ``engine``   3 of 13   3 of 13     9 of 13    9 of 13
top        ``ahb``      23 of 39  31 of 39    36 of 39   36 of 39
top        ``root0``    2 of 5    2 of 5      2 of 5     3 of 5
top        ``root1``    0 of 5    1 of 5      2 of 5     2 of 5
top        ``root2``    0 of 5    1 of 5      2 of 5     2 of 5
top        ``root3``    2 of 5    2 of 5      2 of 5     2 of 5
top        ``return0``  1 of 3    1 of 3      2 of 3     2 of 3
top        ``return1``  2 of 3    2 of 3      2 of 3     2 of 3
top        ``return2``  2 of 3    3 of 3      1 of 3     2 of 3
top        ``return3``  0 of 3    1 of 3      2 of 3     2 of 3
=========  ===========  ========  ==========  =========  ========

``hwdata[4]`` is within reach of the ``ahb`` cluster on the 2.0 layout both
before (M4 at 4.46 um) and after (M4 at 2.17 um). The check still fails with
31 misses. The ``root`` and ``return`` valids sit 60 to 170 um from the
rest of their stage along the spine, ``access_index`` is 12 to 13 um from
the ``ahb`` anchor that the 36 other signals chose, and ``root_pending`` is
about 19 um from the ``engine`` cluster. A fix there still needs a longer
branch or the upper masks.

Timing and congestion, from the stage logs (worst slack in ps, setup at SS
and hold with both corners). Both levels were rebuilt, so the top's netlist
also follows the partition's new timing views.

==========================  ======  =====
figure                      before  after
==========================  ======  =====
top global route, setup     59.8    55.8
top global route, hold      6.4     6.4
top routed, setup           61.6    67.5
top routed, hold            7.5     5.9
partition global route      25.3    45.3
partition final, setup      27.2    47.1
partition final, hold       8.9     10.9
global route overflow       0       0
==========================  ======  =====

The top's global route lost 4.0 ps of setup and its routed hold 1.6 ps. The
partition gained 20 ps, more than the move of eight small clusters explains,
so that figure is mostly placement noise. Flat timing, sign-off, the other
own checks and the drop were not run on the new layout.
