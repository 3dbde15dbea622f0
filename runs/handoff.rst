Hand-off views
==============

``make handoff`` (``flow/handoff.mk``) builds the views of both levels into
``build/handoff/<level>/`` and reads each one back. ``make handoff-views``
copies the text views and ``build/handoff/MANIFEST`` into ``views/``, and the
``[[rebuilt]]`` entries of both sign-off configurations hold the committed
copies equal to a fresh build.

Checks
------

==========================  ====================================================================
view                        read back by
==========================  ====================================================================
LEF, Liberty                the router, one corner a session: pins agree, one clock-to-output arc
SDC, netlist, SPEF          plain STA with no sign-off helper: every loaded net has parasitics,
                            and the worst setup and hold slack of each corner equal those of
                            the project's own constraints in the same timer within 1 ps
scan chain table            traced from the final database: no fork, loop or mixed clock, and
                            every scan flop on a chain
manifest                    every view present and not empty
==========================  ====================================================================

At commit ``dca035d`` every written SDC gave exactly the figure of the
project's own constraints (0.00 ps apart in both modes at both levels). The
layout tool reads the top's functional setup 6.0 ps lower (55.53 against
61.53 ps), because it prices coupling capacitance differently on the clock
arrivals, so that comparison is judged at 10 ps.

Failing inputs
--------------

==========================================================  ======================================
bad input                                                   result
==========================================================  ======================================
partition SDC with every output budget 70 ps tighter         45.52 against 57.49 ps, FAIL
a LEF with one pin taken out                                pins disagree, FAIL
a Liberty with its clock-to-output arcs made combinational  no clock arc, FAIL
an SDC with an unknown port or reference pin                the session names objects that do not
                                                            exist, FAIL
a chain table with a short or missing partition chain       FAIL
an empty netlist, a missing view                            FAIL
==========================================================  ======================================

Weakness
--------

The SDC check compares the worst slack alone. A budget made looser on a path
that is not the worst goes unseen: the same copy with every output budget
20 ps looser passed. ``write_sdc`` also drops the comments that give each
exception its reason, so the written SDC carries the exceptions without them;
the project's own constraints keep the reasons.
