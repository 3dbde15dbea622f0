ECO stage runs
==============

Both levels of Witherite-LPM pass through an ECO stage between detailed
routing and finishing (``droute``, ``eco``, ``final``). The stage times the
routed database in the functional and the scan shift mode at the slow and the
fast corner, on parasitics extracted from the routed wires. It mends what is
left under the level's margins (``setup_margin`` and ``hold_margin``, 5 ps
each), every pin over 90% of its slew or capacitance limit (``limit_margin``,
10%) and every fanout violation. Setup misses get faster threshold flavours or
larger cells on their worst paths, hold misses get delay cells
(``BUFx2_ASAP7_75t_R``) in front of their endpoints, and a net over its fanout
limit is split over new buffers. A slew or load over its share gets a larger
driver. Where the load's slew is over twice the driver's, or a driver grown in
an earlier round still leaves it over, the wire itself is too long, and a
repeater goes in front of the load on the middle of the routed wire. No macro,
partition or pin moves. The changed nets are routed again incrementally, extracted and timed
again in both modes, for up to three rounds. When nothing misses, the stage
copies the routed database and DEF unchanged.

You run it as ``make build/lpm_trie/eco/lpm_trie.odb`` or
``make build/lpm_top/eco/lpm_top.odb``, and the final stage of each level
starts from its result. Each run leaves ``changes.csv`` (one row for each
change, with its endpoint, mode, corner and slack before and after) and
``summary.txt`` in the stage folder, and the sessions' scripts, logs and
reports in ``sessions/``. A row of a slew, capacitance or fanout change also
names its net.

The constraints carry the sign-off's 25 ps of setup and 8 ps of hold
uncertainty and its 5% derates (10% on the SRAM models), so the margins come
on top of those. Every figure below rests in part on the fakeram models and
is an estimate. Slack is in ps.

Results
-------

====  ==================================================  =================  =================  ==================================
run   input                                               before             after              result
====  ==================================================  =================  =================  ==================================
1     routed partition, under make                        setup +61.8,       unchanged          nothing to fix, output equals the
                                                          hold +10.9                            routed database byte for byte
2     routed top, under make                              setup +40.5,       unchanged          nothing to fix, output equals the
                                                          hold +5.3                             routed database byte for byte
3     partition with 32 ps more hold uncertainty at       hold -19.2         hold +5.2          4 delay cells in one round
      one register
4     top with one hold buffer taken out                  hold -10.7         hold +5.9          2 delay cells in one round
5     partition with 150 ps more hold uncertainty at the  hold -124.7        hold -101.3        13 delay cells in three rounds,
      register of least setup slack                                                             one endpoint left and reported
6     partition with 75 ps more setup uncertainty at      setup -13.2,       setup +6.8,        7 threshold swaps and 57 fanout
      one register and a fanout limit of 20               115 limit misses   58 limit misses    splits in three rounds
7     partition with a capacitance limit of 6 fF on       1,119 limit        --                 legalization failed, exit 1,
      every net                                           misses                                nothing saved
8     routed partition of the release build, held to      5 pins over 90%,   worst 89.6%,       4 larger cells and 3 repeaters in
      90% of the slew limit                               worst 110.8%       setup +55.6        two rounds
9     routed top on the new partition views, before the   31 pins over 90%,  worst 79.9%,       one larger driver
      scan enable repair at global routing                worst 93.0%        setup +78.4
====  ==================================================  =================  =================  ==================================

Each run took 5 to 20 s with 4 threads. The routed partition has about 9,000
nets and the top about 11,000, and an incremental route of a few nets takes
under a second.

Injected hold fault in the partition
------------------------------------

Run 3 started from a copy of the routed partition and a copy of its
functional constraints with one line added, which raises the hold uncertainty
at one register of the fourth trie level from 8 to 40 ps::

    set_clock_uncertainty -hold 40 [get_pins {u_level4.read_key[1]$_DFF_P_/CLK}]

Both data inputs of that register then missed hold at the fast corner. The
stage read these endpoints and their setup slack, which had room for several
delay cells::

    eco: before: setup 61.8 ps, hold -19.2 ps, 0 setup, 2 hold and 0 limit violations, 2 endpoints and pins under the margins
    eco: BUFx2_ASAP7_75t_R delays 26.3 to 46.7 ps at slow
    eco: BUFx2_ASAP7_75t_R delays 14.0 to 25.8 ps at fast

It put two delay cells in front of each pin, cleared 23 fill cells beside
them, placed the new cells with every other cell locked, filled the gaps again
and routed the six touched nets. Its record::

    round,cell,change,check,endpoint,mode,corner,slack_before,slack_after,unit,reason
    1,eco_hold1959 eco_hold1960,add 2 x BUFx2_ASAP7_75t_R,hold,u_level4.read_key[1]$_DFF_P_/SI,func,fast,-19.19,5.21,ps,"hold -19.2 ps, under the 5 ps margin"
    1,eco_hold1961 eco_hold1962,add 2 x BUFx2_ASAP7_75t_R,hold,u_level4.read_key[1]$_DFF_P_/D,func,fast,-14.22,8.78,ps,"hold -14.2 ps, under the 5 ps margin"

and its summary::

    eco: 2 changes in 1 round, from setup 61.8 ps, hold -19.2 ps, 0 setup, 2 hold and 0 limit violations to setup 61.8 ps, hold 5.2 ps, 0 setup, 0 hold and 0 limit violations; 0 endpoints and pins stay under the margins

===================================  ==========  ===========  ==========  ===========
endpoint, functional mode            hold fast   hold slow    setup slow  setup fast
===================================  ==========  ===========  ==========  ===========
``.../SI`` before                    -19.2       +19.5        +659.8      +740.0
``.../SI`` after                     +5.2        +73.8        +607.1      +713.1
``.../D`` before                     -14.2       +27.5        +642.1      +731.0
``.../D`` after                      +8.8        +77.5        +590.5      +705.6
===================================  ==========  ===========  ==========  ===========

Against the routed partition's DEF, the result differs only by the four
delay cells, 23 fill cells replaced by 25 others in the same gaps, and the
wires of the two nets that the cells split (``_01999_`` and ``_06669_``) and
of the four new nets. No other net's wiring changed, no cell moved, and the
macros and pins are as routed. The final stage ran on the result with the
committed constraints and read setup +61.8 and hold +11.1, as it does on the
routed partition itself.

Hold buffer taken out at the top
--------------------------------

Run 4 took the routed top and removed the hold buffer ``hold3223`` in front
of ``u_ahb.command_word[27]$_DFFE_PP_/SI``, the first register of scan chain
10 behind ``scan_in[10]``, and routed the joined net again. That endpoint then
missed hold by 10.7 ps at the fast corner and 5.5 ps at the slow one, in both
modes. The stage put two delay cells back and routed three nets::

    1,eco_hold5188 eco_hold5189,add 2 x BUFx2_ASAP7_75t_R,hold,u_ahb.command_word[27]$_DFFE_PP_/SI,func,fast,-10.71,11.97,ps,"hold -10.7 ps, under the 5 ps margin"

The worst hold slack of the top came back to +5.9 ps, and no block or pin
moved.

Slew margin on the release partition
------------------------------------

Run 8 started from the routed partition of the release build
(``build/slewwork/droute_base``), whose corridor nets leave five load pins
over 288 ps, 90% of the 320 ps limit::

    eco: before: setup 56.3 ps, hold 11.7 ps, 0 setup, 0 hold and 5 limit margin misses, 5 endpoints and pins under the margins
    eco: 7 changes to 7 cells in 2 rounds, from setup 56.3 ps, hold 11.7 ps, 0 setup, 0 hold and 5 limit margin misses to setup 55.6 ps, hold 11.7 ps, 0 setup, 0 hold and 0 limit margin misses; 0 endpoints and pins stay under the margins

Its record (slack against 288 ps)::

    round,cell,change,check,endpoint,net,mode,corner,slack_before,slack_after
    1,u_level3.g_walk.read_window[19]$_DFF_P_,upsize SDFHx3_ASAP7_75t_R to SDFHx4_ASAP7_75t_R,max_slew,load_slew1722/A,_00696_,shift,slow,-66.68,24.23
    1,load_slew1713,upsize BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R,max_slew,load_slew1714/A,net1680,shift,slow,-45.22,-125.71
    1,load_slew1726,upsize BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R,max_slew,load_slew1727/A,net1693,shift,slow,-28.58,-14.08
    1,load_slew1725,upsize BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R,max_slew,u_level1.out_state[1]$_DFF_P_/SI,net1692,shift,slow,-15.86,1.32
    1,eco_repeater1877,add a repeater BUFx6f_ASAP7_75t_R,max_slew,u_write.beat[0]$_DFF_P_/SI,net1718,shift,slow,-3.84,186.05
    2,eco_repeater1878,add a repeater BUFx6f_ASAP7_75t_R,max_slew,load_slew1714/A,net1680,shift,slow,-125.71,135.60
    2,eco_repeater1879,add a repeater BUFx6f_ASAP7_75t_R,max_slew,load_slew1727/A,net1693,func,slow,-14.08,159.03

The repeaters were put in the corridor, at (49.1, 89.3), (58.7, 98.9) and
(59.8, 97.3) um, halfway along their nets' routes and not over the macros,
and legalized within 0.9 um of those places. The
larger ``load_slew1713`` made its net worse once the net was routed again, and
the repeater of round 2 mended it. The worst slew of the result is 286.7 ps at
``u_level1.out_state[1]$_DFF_P_/SI``. A first version of the stage sized every
driver in round 1, and the larger flop's scan input put the net before it over
its share, so the round made the layout worse, and the stage stopped with
exit status 1 and saved nothing.

Run 9 is the top's own stage under make, built on the new partition views
before its global routing repaired the scan enable tree. One ``BUFx2`` drove
31 scan enable pins of ``u_root1`` at up to 297.6 ps. The stage took
``rebuffer636`` to ``BUFx3`` and the worst slew of that net to 200.4 ps
(62.6%). The
record has a row for each of the 31 pins, and the summary counts one cell.

Misses that stay
----------------

In run 5 the register ``u_level1.out_index[8]$_DFF_P_``, whose input has the
partition's least setup slack (+61.8 ps), was given 150 ps more hold
uncertainty. Its scan input had the setup slack for delay cells and reached
+16.1 ps after 12 of them over three rounds. Its data input had room for one
cell only, which took its setup slack to +36.0 ps, so the stage stopped there
and reported it::

    eco: left: hold -101.3 ps at u_level1.out_index[8]$_DFF_P_/D in mode func at fast, hold -101.3 ps, under the 5 ps margin, and no setup room for a delay cell

The stage then ends with exit status 0, because the layout is better than it
came. It exits with 1 when its first round makes the layout worse (a new
violation, or a lower worst slack under 0), when the router leaves a
violation, or when a session fails. A later round that makes the layout worse
is dropped, and the round before it stands.

In run 6 the setup miss was mended by threshold swaps from LVT to SLVT on the
worst path, each tried with the timer on the real wires and kept only where
it gained slack on its own paths without losing any at the endpoint. Two
tries were taken back::

    eco: round1: threshold swap AO32x1_ASAP7_75t_L to AO32x1_ASAP7_75t_SL at _09873_ gained 7.80 ps on its own paths and -0.12 ps at u_level1.out_index[8]$_DFF_P_/D, so it was taken back
    eco: round3: upsize OA332x1_ASAP7_75t_SL to OA332x2_ASAP7_75t_SL at _09932_ gained -4.08 ps on its own paths and -4.08 ps at u_level1.out_index[8]$_DFF_P_/D, so it was taken back

The 58 fanout misses left are clock tree leaves, which the stage does not
change, and each is reported with that reason.

Checks seen to fail
-------------------

Run 7 planned 905 larger drivers and 10 net splits at once. The placer could
not fit them between the locked cells (52 overlaps were left), and the stage
stopped before routing and saved nothing::

    eco: round1: the changes could not be made, placed or routed, log build/ecowork/inject4/out/sessions/round1_apply.log

After routing, the stage extracts the layout with no allowance for faults.
With the wire of one net (``_01999_``) taken off, that extraction stopped on
the open net and kept no parasitics, which would stop the stage in the same
way.

The top's settings set no ``setup_margin``, and the top's stage stops on that
(``eco: flow/top/settings.tcl sets no setup_margin``). Runs 2 and 4 read a
copy of those settings with ``set setup_margin 5`` added.

Not checked
-----------

Sign-off was not run on any result of the stage, so the figures here are the
layout tool's and not sign-off's. Runs 3 to 7 ran on copies with faults put in
by hand, and only runs 1 and 2 are on the routed layouts as make builds them.
A rerouted net that breaks an antenna rule would pass unseen, because the
kit's technology LEF has no antenna rules. Larger cells have not yet mended a
setup miss (the one upsize tried lost slack). Slew repair ran on real misses
in runs 8 and 9, but capacitance repair only in run 7, whose changes did not
fit, because no routed layout has shown a load over 52% of its limit.
