Hold cells counted by stage
===========================

The requirements hold the hold buffers under 10% of the cell area.
``layout-targets`` counted only the cells named ``hold<N>``, the timing
repair's name, while three other stages insert cells for hold: the ECO stage
(``eco_hold<N>``), the top's global placement (``scan_hold_<s>_<c>_<N>`` on
each partition scan input) and the recover stage, which puts a removed buffer
back as ``restored<N>`` when its removal breaks timing. The power breakdown
counted ``hold<N>`` and ``eco_hold*`` as hold buffers and the cells on the
chains into the partitions' scan inputs in its scan row, so the two reports
disagreed.

Both now read one set of names, ``checks/hold_cells.py``. A restored buffer
is a hold cell when the buffer that it stands for is one, and the recover
stage lists each restored buffer with the buffer of the global route that it
puts back (``restored.tsv`` beside its database). The list changes no cell:
run again with the list, the top's recover stage wrote a DEF equal by digest
to the one before (``041080194867fc08``), and both final DEFs stayed equal
to release 2.2's (``40aade15`` and ``d3778b64``).

Release 2.2's layout
--------------------

``layout-targets`` on release 2.2's layout, rebuilt from committed files:

===========  ==================  =========  ===========  ==============  ==========  =========
level        repair ``hold<N>``  ECO        scan input   recover         share       before
===========  ==================  =========  ===========  ==============  ==========  =========
top          895, 79.0 um2       0          0            4, 0.3 um2      5.91%       5.89%
partition    526, 43.9 um2       0          0            0               3.09%       3.09%
all levels   --                  --         --           --              3.63%       3.63%
===========  ==================  =========  ===========  ==============  ==========  =========

The share is the hold cells' area over the logic cell area (1,342.0 um2 at
the top and 1,418.7 um2 a partition copy, four copies). The layout holds
no ECO hold cell, because neither level's ECO stage inserted one in release
2.2's second run (the partition's upsized one ``scan_en`` buffer for seven
slew misses, and the top's found nothing under its margins). It holds no ``scan_hold`` cell
either: the log of the top's global placement names a buffer on each of the
eight scan input nets, but the stage's DEF holds no cell of that name, only
the nets, each from the input port's buffer to the partition pin. Hold on
those inputs is met by the timing repair's buffers.

The top's recover stage put back 45 buffers, which stand for 4 ``hold<N>``,
33 ``load_slew<N>`` and 8 ``rebuffer<N>``. In the power breakdown the
restored repair buffers now sit in the repair row, where they were counted
as combinational logic before, and the hold row takes the restored hold
buffers and the hold cells on the scan input chains. Total power is
unchanged. At the top, full load:

=========================  ===============  ===============
row, top's own cells       before (mW)      after (mW)
=========================  ===============  ===============
combinational logic        1.131            1.106
hold buffers               0.380            0.380
repair buffers             0.974            0.998
=========================  ===============  ===============

Undos that restore nothing
--------------------------

The recover stage's undo puts a removed buffer back in front of the loads
that it had. Where those loads were all removed buffers themselves, none is
left, and the stage inserts nothing, while it counts the change as undone.
It now notes each such undo: 8 in the top's func session and 24 in its
shift session. The func session's are all ``load_slew`` buffers, the shift
session's 17 ``load_slew``, 6 ``rebuffer`` and one ``hold`` buffer
(``hold2804``). The removals stay in the layout. Sign-off
judges the routed result, which met timing, so they cost nothing here, but
the stage's own check is not exact. The README lists it.

Failing inputs
--------------

Each new failure was seen on a damaged copy of the rebuilt top
(``checks/README.rst``): the top's repair buffers renamed ``eco_hold<N>``
or ``scan_hold_0_0_<N>`` (top share 13.40%, FAIL), the top without
``restored.tsv`` (``restored5998`` not named, FAIL, in both checks), and a
``restored.tsv`` with spaces for tabs (line 2 does not parse, FAIL).
