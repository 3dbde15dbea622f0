Slew and load margin of the routed layouts
==========================================

The partition is placed four times in each subsystem and 32 times on the
chip, and the top's wires and straps that pass over it add load that its own
extraction does not see. Both levels therefore keep the routed worst slew and
capacitance at the slow corner within 90% of their limits, in both modes. The
limits are those of sign-off's electrical check: Liberty's
``max_transition`` (320 ps on the kit's cells at SS, and 160 ps on the
partition view's ``scan_en``) and ``max_capacitance``, since the constraints
set no ``set_max_transition``.

``flow/limit_report.tcl`` gives these figures. It reads one mode of a routed
database in the layout tool, with the SPEF named by ``LIMIT_SPEF`` or else with
the flow's ``extract_for_timing``, ranks every pin by its share of its own
limit at each corner, and lists each pin over ``LIMIT_SHARE`` (0.9). The
timer ranks pins by slack, which for loads mixes limits of 23 to 1,475 fF, so
the script reads every pin. It stops with an error when the SPEF cannot be
read or a line of the timer's report is not understood.

Cause in the partition
----------------------

The clean run's partition met its limits only just::

    limits: shift slow max_slew worst load_slew1727/A 318.7 of 320 (99.6%), 5 pins over 90%

=====================================  ==============  ========  ==========================
pin over 90% (routed, SS)              slew (ps)       share     net, routed length
=====================================  ==============  ========  ==========================
``load_slew1727/A``                    318.7           99.6%     ``net1693``, 219 um
``load_slew1714/A`` (shift mode)       316.1           98.8%     ``net1680``, 235 um
``load_slew1722/A``                    306.5           95.8%     ``_00696_``, 208 um
``u_level1.out_state[1]$_DFF_P_/SI``   302.2           94.4%     ``net1692``, 222 um
``u_write.beat[0]$_DFF_P_/SI``         294.0           91.9%     ``net1718``, 226 um
=====================================  ==============  ========  ==========================

Each of these nets runs from the east logic channel (x = 77.7 um) to the west
one (x = 40 um) at the north or south edge of the partition. The middle and
east macro columns close M1 to M4 from x = 42.55 to 76.07 um, so every such
wire goes down its channel to the corridor (y = 84.3 to 99.4 um), across, and
up the other channel, about 220 um for 37 um of straight distance. Repair at
global routing buffered these nets along the straight line over the macros,
and legalization put the buffers at the two ends: ``load_slew1726`` stands at
(77.6, 182.8) um and its load ``load_slew1727`` at (41.1, 183.1) um, with the
whole 219 um (29 fF) between them. The slew at the far end of such a wire
comes from the wire's own resistance, so a larger driver gains little. The
clean run's ECO stage took ``load_slew1713`` from ``BUFx2`` to ``BUFx4f`` and
reached 316 ps.

The global route's estimate was not too short. It gave 443.7 ps at
``load_slew1727/A`` where the router built 318.7 ps. But the repair ran before
the incremental route that laid the new buffers' nets, and the estimate after
that route still showed 14 pins over 320 ps that no step repaired. The
shorter detailed routes brought them just under the limit.

Fix in the partition
--------------------

``flow/trie/global_route.tcl`` now finds the corridor and the macro block by
query from the node macros, and before ``repair_design`` it puts a repeater
(``corridor_buffer``, ``BUFx4f_ASAP7_75t_R``) in the middle of the corridor on
every net between the two channels whose loads see more than 80% of the slew
limit (the repair's own 20% margin) on the global routes. The run placed 28::

    corridor: y 84.29 to 99.38 um, macro block x 42.55 to 76.07 um
    corridor: corridor1730 on _00696_ before 2 loads
    corridor: 28 repeaters, 30868 pins checked

No half of such a net is longer than 163 um, and the worst slew at a
repeater's input or loads is 197.6 ps (``corridor1719/A``). ``repair_design``
then found 10 slew violations in place of 37 and added 10 buffers in place of
51, and the estimate after the last incremental route shows no violation. The
routed partition has no pin over 74%::

    limits: shift slow max_slew worst scan_enable_2_0_buffer/A 235.6 of 320 (73.6%), 0 pins over 90%
    limits: shift slow max_capacitance worst rebuffer178/Y 43.41 of 92.16 (47.1%), 0 pins over 90%

Cause and fix at the top
------------------------

Built on the new partition views with the old top scripts, the routed top had
31 pins over 90%, all ``SE`` inputs of ``u_root1`` on one net (``net637``,
``BUFx2`` with 31 loads)::

    limits: shift slow max_slew worst u_root1.entry_key[43]$_DFF_P_/SE 297.6 of 320 (93.0%), 31 pins over 90%

In a later run the same net routed to 343 ps where the global route had given
345 ps, so the estimate was right. The top's layout stages time the
functional mode, whose constraints hold ``scan_en`` at 0, so the scan enable
tree had no slew or load check in any repair and came out by chance. With a
20% margin at global routing the same net reached 80.8% in one run and 107.3%
in another. ``flow/top/global_route.tcl`` now lifts that case analysis while
``repair_design`` runs, which gives those loads ``BUFx5`` drivers at 52 ps on
the global routes. A
slew margin at the top is not needed after that, and the repair keeps none.

ECO stage
---------

The ECO stage now holds the same margin as its last step (``limit_margin``,
10%, in each level's settings). It lists every pin over 90% of its slew or
capacitance limit, sizes the driver, and puts a repeater on the middle of the
routed wire where the load's slew is over twice the driver's or where a driver
that grew in an earlier round still leaves it over. Each change is recorded
with its net in ``changes.csv`` and the stage's log. On the clean run's routed
partition it mended all five pins in two rounds with four larger cells and
three repeaters, and left the worst at 286.7 ps (89.6%). On the top with the
old scripts it mended the 31 pins by taking ``rebuffer636`` from ``BUFx2`` to
``BUFx3``. Both are in the record of the ECO stage runs. On both final layouts
it finds nothing to mend.

Results
-------

Slew and load are the worst share of the limit at SS over both modes, from
``flow/limit_report.tcl`` on the final database. Timing is sign-off's
(``signoff run ... --only slack,electrical``), setup at SS and hold at FF.

==============================  ======================  ======================  ======================  ======================
figure                          partition, clean run    partition, this run     top, clean run          top, this run
==============================  ======================  ======================  ======================  ======================
worst slew                      318.7 ps, 99.6%         235.6 ps, 73.6%         257.1 ps, 80.3%         67.3 of 160 ps, 42.0%
worst slew, sign-off            319.0 ps                216.5 ps                252.3 ps                67.3 of 160 ps
pins over 90%                   5                       0                       0                       0
worst load                      47.0 of 92.2 fF, 51.0%  43.4 of 92.2 fF, 47.1%  32.6 of 92.2 fF, 35.4%  16.6 of 92.2 fF, 18.0%
setup slack                     +61.3 ps                +62.5 ps                +61.8 ps                +64.9 ps
hold slack                      +11.3 ps                +11.2 ps                +6.5 ps                 +4.7 ps
cells, cell area                8,139, 1,395.1 um2      8,126, 1,393.1 um2      10,264, 1,463.5 um2     10,324, 1,482.2 um2
repair at global routing        51 buffers              28 repeaters and 10     not kept                1,925 buffers
                                                        buffers
ECO changes                     3 (2 cells)             none                    none                    none
==============================  ======================  ======================  ======================  ======================

The clean run is the release build as it stood (sign-off in
``build/signoff/lpm_trie`` and ``build/signoff/lpm_top``). This run's sign-off
is in ``build/so_slew_trie_final`` and ``build/so_slew_top``, and its layouts
in ``build/lpm_trie`` and ``build/lpm_top``. The top's hold slack at FF fell
from +6.5 to +4.7 ps, on ``scan_in[2]`` to ``u_trie1/scan_in[0]``.

Other top runs
--------------

Before the case analysis was found, a slew margin at the top's global routing
was tried. ``repair_timing`` at the top acts only below 0 ps of slack, so each
change of the repair moved the top's worst setup path (``u_root1.entry[18]``
to ``lookup_index``, with 46 ps of skew against it) by tens of picoseconds. Routed slew is before the ECO stage, and timing is
sign-off's where a run has one (``build/so_slew_top_m20``,
``build/so_slew_top_m5`` and ``build/so_slew_top``) and else the layout
tool's after the ECO stage.

=========================================  ==============  ==============  ==============
top run                                    routed slew     setup (ps)      hold (ps)
=========================================  ==============  ==============  ==============
no margin, new partition views             93.0%           +78.4 (tool)    +7.4 (tool)
20% slew and load margin                   80.8%           +25.9 (tool)    +7.3 (tool)
20% slew margin                            107.3%          +32.8           +3.0
5% slew margin                             85.4%           +80.5           +5.6
scan enable case lifted, no margin         42.0%           +64.9           +4.7
=========================================  ==============  ==============  ==============

Not checked
-----------

Only the slack and electrical groups of sign-off were run on this layout, and
not the layout, deck, power or flat timing checks. The 90% margin stands for
the top's wires over the partition, but no extraction with those wires was
made. No routed layout has shown a load over 52% of its limit, so the ECO's
capacitance repair has not run on a real miss. One ECO upsize from ``BUFx2``
to ``BUFx3`` raised the slew on its 230 um net from 333 to 414 ps after the
net was routed again, which was not explained, and a repeater mended it in
the next round.
