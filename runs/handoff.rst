Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) builds the views of both levels into
``build/handoff/<level>/`` and reads each one back. ``make handoff-views``
copies the text views and ``build/handoff/MANIFEST`` into ``views/``, and the
``[[rebuilt]]`` entries of both sign-off configurations hold the committed
copies equal to a fresh build. The parasitics of each level are extracted
from its routed DEF, as sign-off extracts them, and every timing model is
written from them.

Checks
------

==========================  ====================================================================
view                        read back by
==========================  ====================================================================
LEF, Liberty                the router, one corner a session: pins agree, one clock-to-output arc
partition Liberty           the routed top timed flat and through the views, at SS and FF in
                            both modes: each port group's clock-to-output, setup and hold agree
                            within 3 ps or differ on the safe side
SDC, netlist, SPEF          plain STA with no sign-off helper: every loaded net has parasitics,
                            and every endpoint's setup and hold slack at each corner equals that
                            of the project's own constraints in the same timer within 1 ps
scan chain table            traced from the final database: no fork, loop or mixed clock, and
                            every scan flop on a chain
manifest                    every view present and not empty
==========================  ====================================================================

The layout tool reads the worst slack of the written SDC a few ps apart from
the plain timer, because it prices coupling capacitance differently on the
clock arrivals, so that comparison is judged at 10 ps and on the worst slack
alone.

Partition views against flat timing
-----------------------------------

The top signs off with each partition copy taken by its timing view. The
comparison times the routed top twice in each mode at SS and FF, each in a
session of its own (``flow/handoff/boundary_timing.tcl``). The flat session
links the hand-off netlists of both levels and reads both hand-off SPEFs,
with the partition's SRAM derates as in the flat timing check. The view
session reads the top's netlist and SPEF with the partition's hand-off
Liberty. Both read the top's hand-off SDC, in which every port budget counts
from a named top register. The project's own constraints pick the register
at the mean clock arrival. Once the partition's registers are hidden in a
view, that is another register, and the port budgets moved by 9 ps.

For every pin of every copy, the session records the worst setup and hold
slack through it, and the arrival at the copy's ``clk`` pin.
``flow/handoff/compare_boundary.py`` turns the difference of the two slacks
into a margin of the view over flat timing, with the view's own clock pin
arrival taken out. The margin is positive where the view is the safer: a
later output on the late clock-to-output arc, an earlier one on the early
arc, and a larger setup or hold requirement. It writes the least margin of
each port group and check to ``build/handoffwork/lpm_top/boundary/boundary.txt``
and fails where one is below -3 ps, where a pin is timed in one session only,
or where a clock pin arrives more than 3 ps apart. A hop of the write chain
from one copy to the next is one path, so its margin covers the output arc of
one copy and the input arc of the next.

The figures below are the least margins in ps at the rebuilt top
(``build/lpm_top/final``, built on the new views). Before is the same top
timed on the views written before the fix, copied into ``build/oldviews``
(``make handoff HANDOFF_VIEW_FAULT=build/oldviews``). Shift mode gives the
same figures within 0.01 ps, apart from the scan enable, which functional
mode holds at 0.

=================  =====================  ==========  ==========  ==========  ==========
port group         check                  before SS   before FF   after SS    after FF
=================  =====================  ==========  ==========  ==========  ==========
lookup in          setup                  +2.50       +2.51       +0.18       +0.23
lookup in          hold                   -4.38       -5.16       -0.39       -0.49
lookup out         clock-to-output late   -4.30       -5.14       -0.20       -0.37
lookup out         clock-to-output early  +2.48       +2.76       -0.18       +0.16
write chain in     setup                  -1.03       -0.76       +0.22       +0.30
write chain in     hold                   -3.40       -3.81       -0.74       -0.55
write chain out    clock-to-output late   -1.79       -1.67       -0.35       -0.52
write chain out    clock-to-output early  -0.35       -0.33       -0.00       +0.36
wr_pending         clock-to-output late   -4.21       -4.17       -0.22       -0.42
wr_pending         clock-to-output early  +3.43       +3.55       +0.23       +0.44
srst_n             setup                  +2.46       +2.50       +0.18       +0.23
srst_n             hold                   -3.37       -3.35       -0.35       -0.44
scan in            setup                  +2.44       +2.59       +0.18       +0.24
scan in            hold                   -3.85       -4.36       -0.37       -0.46
scan out           clock-to-output late   -3.66       -4.32       -0.22       -0.37
scan out           clock-to-output early  +2.58       +2.80       +0.12       +0.30
scan enable        setup (shift)          -4.53       -15.39      +13.02      +5.08
scan enable        hold (shift)           -8.74       -3.09       -10.58      -5.07
=================  =====================  ==========  ==========  ==========  ==========

The clock pins of the four copies arrive 0.26 to 0.57 ps later in the view
sessions than flat.

Cause
~~~~~

Every view read the partition's clock tree 3 to 4 ps early, so its outputs
left early and its inputs were captured early. The views were timed on an
extraction of the routed database as it is read back, which lacks the
router's patches (140,333 pieces of metal and 137,978 coupling capacitors,
against 140,775 and 139,520 from the routed DEF that flat timing and
sign-off extract). Each wire of the clock tree then carries 0.2 to 1.2 ps
less delay, 2.8 ps in all to ``u_backtrack2.out_valid`` at SS. The table
gives the late clock arrival of four boundary registers of ``u_trie0``
behind its ``clk`` pin in ps. The partition is timed alone on each
extraction at the tap's clock slew (25 ps at SS, 12.6 ps at FF), and flat
timing of the routed top is counted from the copy's ``clk`` pin.

============================  =======  =======  =======  =======  =======  =======
register                      SS db    SS DEF   SS flat  FF db    FF DEF   FF flat
============================  =======  =======  =======  =======  =======  =======
``u_backtrack2.out_valid``    183.45   186.27   186.50   114.11   116.98   117.24
``stage_valid[0]``            181.26   184.64   184.88   113.15   116.51   116.76
``u_write.beat[3]``           179.42   182.26   182.49   116.51   119.45   119.71
``u_level1.out_index[9]``     187.04   190.68   190.92   119.77   123.90   124.15
============================  =======  =======  =======  =======  =======  =======

The clock slew at the tap, the clock path of the arcs, the derates and the
clock uncertainty do not explain it. The views' tables cover the tap's slew
(25 ps at SS), their arcs start at ``clk`` as flat paths do, and the 5%
derates and the uncertainty are the same in the view session and in flat
timing. The latest partition registers of the H-tree record agreed with flat
timing at SS while the arcs were 4 ps off, because the view's clock tree path
is the latest clock pin, an SRAM's, without derate, while flat timing counts
derated flops.

Fix
~~~

``make views-trie`` extracts the routed DEF into ``build/lpm_trie/views/lpm_trie.spef``
with ``checks/extract.tcl``, and each corner's session reads it before
``write_timing_model``. The hand-off extracts each level's DEF
(``flow/handoff/parasitics.tcl``) and writes its timing models from that
SPEF, so its partition models stay equal to the views that the top is built
on. The top was then rebuilt on the new views (``make finish-top``).

Open
~~~~

The scan enable still reads 10.6 ps (SS) and 5.1 ps (FF) more hold slack in
shift mode through the views than flat. Its pin drives a 28.5 fF wire to the
two root buffers of the enable tree, because the port buffering leaves out an
input held by case analysis. The view lumps that wire into a 29.5 fF pin
capacitance, which slows the top's driver by 13 ps where flat timing sees the
wire's resistance. A trial with a buffer at the pin (3.2 fF pin) gave -0.52
and -0.54 ps for that hold, and every other group within 0.7 ps, on a
rebuilt partition and top. The hold slack on that path is over 550 ps, and
the enable changes only with the clocks stopped.

The port buffer is now part of the flow (``flow/trie/detail_place.tcl``). On
the build with spare cells and moved straps, setup repair after the clock
tree rebuffered the pin's net with two ``rebuffer`` cells and took the port
buffer out again, and ``make handoff`` failed on that hold in shift mode::

  shift  slow    scan enable   hold   4   -4.99  u_trie2/scan_en   FAIL
  shift  fast    scan enable   hold   4   -4.74  u_trie2/scan_en   FAIL

The pin's net is now dont_touch once the buffer is in, and the rebuilt
partition and top read -0.39 ps (SS) and -0.48 ps (FF) there, with every
group check within 3 ps.

Failing inputs
--------------

Each check was seen to fail on a bad input. You can repeat the first three
with the make variables of ``flow/handoff.mk``.
``HANDOFF_SDC_FAULT="lpm_trie func wr_pending -20"`` times a copy of the
written SDC with that port's -max output delay 20 ps looser.
``HANDOFF_VIEW_FAULT=typical`` gives the boundary comparison the typical
partition model at every corner, and ``HANDOFF_VIEW_FAULT=build/oldviews``
the models in that folder.

===========================================================  =========================================
bad input                                                    result
===========================================================  =========================================
written partition SDC, ``wr_pending`` -max delay 20 ps       2 endpoints differ (slow max
looser than its budget                                       ``wr_pending`` 175.85 against 155.85 ps),
                                                             FAIL, while the worst slack is the same
the typical partition model at SS and FF                     40 group checks past 3 ps, FAIL
the views written before the fix                             32 group checks past 3 ps, FAIL
a LEF with one pin taken out                                 pins disagree, FAIL
a Liberty with its clock-to-output arcs made combinational   no clock arc, FAIL
an SDC with an unknown port or reference pin                 the session names objects that do not
                                                             exist, FAIL
a chain table with a short or missing partition chain        FAIL
an empty netlist, a missing view                             FAIL
===========================================================  =========================================

Weaknesses
----------

The comparison judges a pin by its worst path, so a pin with several paths
is checked on one of them. A view that is optimistic on a path that is not
the worst through its pin goes unseen. The comparison runs at SS and FF only.

``write_sdc`` keeps one reference register for each port budget, while the
project's constraints take the register at the mean arrival of each corner.
On this top the two agree within 0.22 ps. On the trial build they were
1.75 ps apart at SS on 906 endpoints, which fails the 1 ps check. It also
drops the comments that give each exception its reason, so the written SDC
carries the exceptions without them. The project's own constraints keep the
reasons.
