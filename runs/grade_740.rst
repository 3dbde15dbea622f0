Speed grade 2.0 at 740 ps
=========================

Trial of release 1.2's RTL
--------------------------

Release 1.2's RTL (unchanged from commit ``d155e8e``) was synthesized and
laid out at 740 ps with the flow of commit ``9a1ba7c``: ``clk`` at 740 ps in
both functional SDCs and design files, every other constraint as in 1.2, and
the outlines still derived from the netlist. The partition came out 0.054 um
wider than release 1.2's (110.214 um), which the fixed outline of 2.0 removes.
Both levels ran to GDS (``make finish-trie views-trie finish-top``, 8 layout
threads), then the sign-off command's timing checks on each level
(``signoff run --only timing``) and the project's ``flat-timing``,
``clock-targets`` and ``layout-targets``.

Synthesis gave 6,829 partition cells (6,702 at 833 ps) and 6,038 top cells
(6,047 at 833 ps).

Placement is timed with ideal clocks before any timing repair, with the scan
flops, the clock gates, 5% OCV and 25 ps of uncertainty. No path group fails.

=========  =====  ======================================================  ======
level      group  worst endpoint at placement                             slack
=========  =====  ======================================================  ======
lpm_trie   clk    ``u_level1.out_index[8]`` from ``node_record[25]``      +4.6
lpm_top    clk    ``u_root0.lookup_index[5]``                             +69.0
lpm_top    hclk   ``ahb_hresp`` from ``hresetn``                          +97.0
=========  =====  ======================================================  ======

The node read cycle, from the node SRAM's clock through the record select
into ``node_record``, had +79.3 ps at placement (``u_level2`` bit 18). That
figure rests on the fakeram model's typical view with the 10% derate, so it
is an estimate, and an SS read slower than typical would take from it.

The partition's worst path is the level stage's child index: the node
register's skip field shifts the key window, the stride field shifts it
again, and the extract is added to the child pointer (``rtl/lpm_trie_level.sv``).
The guard compare, which the plan expected to bind, reads +22 ps more. After
the clock tree and the repair at global route, the layout stages read:

=========  ============  ============  ============  ===============
level      clock tree    global route  final         final hold (FF)
=========  ============  ============  ============  ===============
lpm_trie   +34.1         +25.3         +27.2         +8.9
lpm_top    +30.0         +59.8         +61.6         +7.5
=========  ============  ============  ============  ===============

Sign-off timing and flat timing of the same layouts, in ps:

==================================  ======  =========  ==========
run                                 setup   hold FF    hold SS
==================================  ======  =========  ==========
lpm_trie sign-off, func             +30.0   +8.2       +8.7
lpm_top sign-off, func              +48.7   +6.9       +22.5
lpm_top sign-off, shift             +309.2  +4.7       +14.8
flat timing, func                   +25.8   +6.8       +22.5
flat timing, shift                  +304.2  +2.6       +17.5
==================================  ======  =========  ==========

The partition's worst sign-off path moved to level 3 (``node_window`` to
``out_index[8]``), the same child index path. The top's worst are the request
inputs (``req3_valid`` to ``u_enable3.flight_count``, +48.7 ps), within their
375 ps budget. The partition alone keeps 30.0 ps, against the 7 ps that flat
timing needs (4.2 ps were lost flat in this run, 6.3 ps in release 1.2).

At the partition's pins, timed on the routed partition at SS with the 450 ps
budgets of release 1.2: the worst input (``chain_in[73]``) keeps +91.2 ps and
the worst output (``chain_out[73]``) +56.0 ps.

The other targets held: SLVT 5.23% of cells, hold buffers 1.36% of cell area,
93.60% of flops behind clock gates, partition utilization 52.81%, insertion
delay 393.0 ps and skew 49.5 ps at SS, tap spread 2.9 ps. Of the top's 521
station and chain-origin flops and 104 return flops, 34 came out with a
different cell from release 1.2's: 27 stronger or on a faster Vt, 7 weaker
(the repair of both runs resized them). Finding S4 of the grade's review
bars that for the flops that launch into a partition.

Not run in the trial: DRC, LVS, power, drop and the benches on the netlists.

Changes before the 2.0 layouts
------------------------------

The plan in the specification's section "Speed grade 2.0" and the review of
it (S1 to S4, G1 to G3 in the design review) led to these changes, none of
them in the RTL:

* The outlines, both levels' pins and the bump map are settings equal to
  release 1.2's (``make floorplan-compare``).
* The scan stage gives the top's 625 boundary flops release 1.2's cells and
  the clock tree stage holds them there (``make boundary-flops``).
* ``chain_out`` has a minimum output delay of -22 ps, so the partition holds
  each chain pin 30 ps after its clock.
* The spare clusters stand where the signals that a fix reads have pins
  (``runs/spare_reach.rst``).
* The partition's global route puts corridor repeaters on the nets across
  the macro block again after each slew repair.
* The project's drop estimate takes the SRAM powers at 1.35 GHz, and the
  power check holds its runs to the 740 ps clock.

The first build with all of them stopped in the partition's ECO stage. Its
global route had left five slew misses (up to 432 ps against 320 ps) on
nets whose repair buffers stood at the two ends of the macro block, along
the south and north rows, and the ECO's resized flop
(``u_write.write_address[5]``, to ``SDFHx4``) found no legal site beside its
locked neighbours (DPL-0033). With the corridor step run again after the
slew repair the partition built through, although that second pass found no
net to buffer, so the change of the run's path may have cleared the miss as
much as the step itself. The ECO stage then mended the one routed slew miss
by a stronger buffer.

Layout stages of the 2.0 build, 8 layout threads, in ps (setup at SS, hold
at FF, the stage's own extraction):

=========  =========  ==========  ============  =============  =================
level      placement  clock tree  global route  final          final hold (FF)
=========  =========  ==========  ============  =============  =================
lpm_trie   -13.9      +24.7       +30.2         +32.8          +8.2
lpm_top    +64.8      +27.7       +43.9         +52.6          +6.4
=========  =========  ==========  ============  =============  =================

The partition's placement reads -13.9 ps with ideal clocks and before any
repair, within the 37 ps (5% of the period) that the plan allows before
routing. Synthesis gave 6,829 partition cells and 6,085 top cells (the top
netlist follows the partition's timing views). The partition's utilization
is 52.90% in the fixed outline.

Sign-off of the 2.0 layouts
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of the layouts
above (inputs of commit ``c07b5b3``) ran the whole sign-off command on each
level, the own checks and the reports. The release build of the same commit
in a fresh checkout repeats them (``runs/release.rst``).

====================================  ========  =========  =============
run                                   setup     hold FF    ``period_ns``
====================================  ========  =========  =============
lpm_trie sign-off, SIGNOFF PASS       +36.4     +8.1       0.74
lpm_top sign-off, SIGNOFF OPEN (ir)   +57.0     +3.2       0.74
flat timing, func                     +31.4     +5.6       --
flat timing, shift                    +290.5    +5.6       --
====================================  ========  =========  =============

The partition keeps 36.4 ps alone, and flat timing 31.4 ps, so 5.0 ps were
lost flat, within the 7 ps that the plan reserves. Every own check passed
except ``spare-reach`` (31 misses, ``runs/spare_reach.rst``):
``boundary-flops`` found the 625 boundary flops at release 1.2's cells,
``floorplan-compare`` both abstracts and the bump file equal to 1.2's,
``power-ratio`` 8.74% at 740 ps, ``spread-ir`` 1.415% and 1.441% at the top
and 1.784% and 1.866% with the partition added at the 1.35 GHz SRAM powers,
SLVT 5.29% and hold buffers 1.20%. The top's ir check reads 6.68% and 6.93%,
the fault of the command that ``signoff/pending`` gives. The first run of
``make pending-figures`` failed on it, since the pending reason still quoted
release 1.2's figures; the reason now quotes these.
