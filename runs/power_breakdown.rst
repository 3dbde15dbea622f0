Power breakdown of the release 2.2 base
=======================================

The base of release 2.2 is release 2.0's layout flow run on the RTL with the
revision field's cells. Its standard-cell power sets the targets of the power
recovery (Witherite-LPM architecture, section "Release 2.2: power recovery of
the 1.35 GHz grade"). ``make power-breakdown`` measures it on the routed
partition and top, with the extraction of each routed DEF and the bench's
sustained (``workload``) and ``idle`` runs, and writes
``build/checks/power_breakdown/report.txt`` with the same figures in
``figures.json``. It reads the activity where ``make power-ratio`` leaves it
and makes none, so you run that check first. Every figure below is an estimate, because it rests on the
SRAM models' pin loads and read data and on the kit's typical view (its SS and
FF views where a line says so). SRAM power is left out, because the models
give one figure per macro.

What ran
--------

``make signoff`` ran ``make power-breakdown`` in the base's run of
``ef4df48`` from a fresh checkout (``runs/release.rst``), after
``power-ratio`` had simulated both windows on that build's netlists. Its
report equals, line for line, the one that the script's development build
wrote from the same netlists, extractions and activity, whose digests
follow, so the figures below are those of the base's run. The partition is
release 2.0's, and its netlist and extraction are equal by digest to
release 2.0's.

========================================  ======================
input                                     sha256, first digits
========================================  ======================
partition netlist ``lpm_trie.v``          ``88bd4d3b9fdf32cc``
top netlist ``lpm_top.v``                 ``f58abae2c1247a8b``
partition extraction ``lpm_trie.spef``    ``834a3edd950b9271``
top extraction ``lpm_top.spef``           ``4d1d5cdd05025cec``
activity ``workload.saif``                ``8de72603b45698a8``
activity ``idle.saif``                    ``c57fad1dcae749e0``
========================================  ======================

The digests are the same in both builds, the activity included. In the
development build, whose first activity came from release 2.0's netlists and
was older than the base, the bench's two windows were simulated on the base's
netlists with the checks' own power rules (``BENCH PASS`` in both, full load
from 108,314.9 to 110,514.2 ns, idle from 106,118.2 to 108,338.2 ns, 4
threads). The breakdown then ran six power sessions (typical, SS and FF, each
with both windows) and three timing sessions (``func`` and ``shift`` at SS,
``func`` at FF), one after the other on 4 threads each, in 2 min 20 s. Every
session reads both levels flat, as the flat timing check does. Activity was
read on 100.0% of the 163,079 pins in every power session.

How the cells are classed
-------------------------

Each cell is classed by its name within its level and by its master, from
the patterns that the flow's scripts and the repair commands give. The
report lists every pattern with its count, and every cell matched one.

====================================  ====================================================
class                                 cells found by
====================================  ====================================================
H-tree buffers                        ``clock_entry``, ``clock_centre``, ``clock_west``,
                                      ``clock_east``, ``clock_core_tap``
clock tree buffers                    ``clkbuf_*``, ``clock_root*``, ``clock_tap_*``,
                                      ``sram_clock_buffer*``, ``clock_core_delay_*``,
                                      ``clock_balance_*``
clock gates                           the clock gate cells (``ICGx2``)
hold buffers                          ``hold<N>``, ``eco_hold*``
repair buffers                        ``rebuffer``, ``load_slew``, ``fanout``,
                                      ``max_length``, ``split``, ``wire``, ``eco_*``
port buffers                          ``input<N>``, ``output<N>``
scan enable tree                      a walk through buffers from ``scan_en`` at each level
scan input chains                     a walk back through buffers from each partition's
                                      ``scan_in`` pins
corridor repeaters                    ``corridor<N>``
spare cells, revision field           ``spare_*``, ``u_ahb.u_revision*``
sequential, combinational             registers named from the RTL, synthesized
                                      ``_<N>_`` gates and the repair's ``remap<N>`` gates
====================================  ====================================================

A walk from ``clk``, ``hclk`` and each partition's ``clk`` through buffers,
inverters and clock gates finds 515 cells, the same cells as the three clock
classes. The scan enable tree and the scan input chains are found by
walking, because the repair puts buffers of its own names into both (314
repair buffers on the top's ``scan_en`` tree). The layout has no cell named
``scan_hold_*``, and only the nets of that name remain (``scan_hold_0_0_514``
runs from the port buffer ``input358`` to a hold buffer). The 31 buffers on
the chains into the partitions' scan inputs therefore stand in for them and
are kept out of every lever.

The clock pins of the registers are estimated from a second report in each
typical session, in which every other pin of every register is held at its own
duty without toggles, so that only the clock edges draw. That internal power
is moved from the registers to the clock network. The clock pins' capacitance
is already in the switching of the tree cells that drive them, the SRAM clock
pins' included. The SRAM clock pins' own internal power is the model's
(130.86 of 130.95 mW of macro internal power at full load) and stays out.

Power at the typical corner
---------------------------

The partition column is one copy (the mean of the four, which lie within
8.523 and 8.556 mW), the top column the top's own cells, and the last column
the top with four partitions.

.. list-table:: Standard-cell power at TT, full load, mW (estimate)
   :header-rows: 1

   * - row
     - partition
     - top
     - all
   * - H-tree buffers
     - 0
     - 0.149
     - 0.149
   * - clock tree buffers
     - 2.230
     - 2.735
     - 11.654
   * - clock gates
     - 0
     - 0.028
     - 0.028
   * - register clock pins
     - 3.799
     - 3.187
     - 18.381
   * - clock network
     - 6.028
     - 6.099
     - 30.212
   * - registers, other than clock pins
     - 1.780
     - 1.776
     - 8.895
   * - combinational logic
     - 0.536
     - 0.873
     - 3.019
   * - hold buffers
     - 0.008
     - 0.350
     - 0.383
   * - repair buffers
     - 0.054
     - 2.235
     - 2.450
   * - port buffers
     - 0.100
     - 0.197
     - 0.596
   * - scan enable tree, scan input chains, corridor repeaters
     - 0.004
     - 0.001
     - 0.018
   * - spare cells
     - 0.026
     - 0.031
     - 0.136
   * - revision field (32 ties)
     - 0
     - 0.000
     - 0.000
   * - total
     - 8.537
     - 11.561
     - 45.710

The clock network draws 66% of the full-load power, and the registers' clock
pins alone 40%. Internal power is 31.77 mW of the total and switching 13.90
mW. The idle window draws 4.018 mW, almost all of it in the top (the
partitions' tap gates are closed, 0.005 mW a copy): 1.917 mW in the top's
clock network, of which 0.149 mW is the H-tree that always runs, and 1.006 mW
in its repair buffers.

.. list-table:: Leakage and idle ratio by corner (estimate)
   :header-rows: 1

   * - corner
     - leakage, partition (uW)
     - leakage, top (uW)
     - leakage, all (uW)
     - full load, all (mW)
     - idle, all (mW)
     - idle over full load
   * - TT, 0.7 V, 25 C
     - 4.13
     - 23.48
     - 40.01
     - 45.710
     - 4.018
     - 8.79%
   * - SS, 0.63 V, 100 C
     - 38.14
     - 158.79
     - 311.36
     - 36.734
     - 3.539
     - 9.63%
   * - FF, 0.77 V, 0 C
     - 2.54
     - 14.82
     - 24.96
     - 58.973
     - 5.133
     - 8.70%

The idle ratio keeps the requirements' 15% at every corner, with the same
activity and parasitics at each. At TT the top's own idle ratio is 34.6%,
because its clock tree and the engine run in idle.

The SLVT cells hold most of the leakage. In the partition 250 SLVT cells
(3.0%) draw 2.11 of its 4.13 uW, and in the top 1,363 SLVT cells (12.9%) draw
21.04 of its 23.48 uW. The report gives the cells and their leakage by Vt and
drive.

Slack at SS
-----------

.. list-table:: Setup slack of the endpoints at SS, flat (estimate)
   :header-rows: 1

   * - mode
     - endpoints
     - worst (ps)
     - below 25 ps
     - below 50 ps
     - below 100 ps
   * - ``func``
     - 28,321
     - +31.4 (partition), +37.2 (top)
     - 0
     - 47 (40 in the partitions)
     - 585
   * - ``shift``
     - 40,484
     - +310.4
     - 0
     - 0
     - 0

Registers that load while they hold
-----------------------------------

.. list-table:: Register groups at full load (estimate)
   :header-rows: 1

   * - group
     - flops
     - held
     - output toggles per cycle
     - clock pins, full load (mW)
     - clock pins, idle (mW)
   * - partition ``u_write`` (write chain)
     - 291 a copy
     - 291
     - 0
     - 1.911 (four copies)
     - 0
   * - top ``u_engine``
     - 259
     - 250
     - 0.0002
     - 0.426
     - 0.426
   * - top ``u_ahb`` (``hclk``)
     - 179
     - 179
     - 0
     - 0.108
     - 0.108
   * - top ``u_enable``
     - 32
     - 32
     - 0
     - 0.053
     - 0.053
   * - partition ``u_level``
     - 1,574 a copy
     - 77
     - 0.161
     - 9.525 (four copies)
     - 0

A held flop is clocked in every cycle of its clock and its output never
toggles in the full-load window. The write chain holds through the whole
sustained run, since no table write falls in it, and the engine and the slave
hold in both windows.

SRAM clock lead and partition spread
------------------------------------

These are the base figures that the clock lever must keep (design review, P3).
They come from the flat ``func`` sessions with the sign-off derates, from the
middle of each pin's early and late arrival, and are the same in all four
copies.

.. list-table:: SRAM clock lead and partition spread, routed (estimate)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - SRAM clock lead over the copy's mean register arrival
     - 36.4 to 49.9 ps
     - 21.3 to 33.9 ps
   * - partition register spread
     - 30.1 ps
     - 18.1 ps

The lead is least at ``u_level2.u_node.u_macro`` and most at
``u_level1.u_node.u_macro``. The partition's clock tree stage reported 34.5
to 52.5 ps (SS) and 18.5 to 34.9 ps (FF) on its placement estimate.

The root arrays at the top have almost no lead. The breakdown of commit
``5716de8`` on the base rebuilt from ``ef4df48`` (below) measures each array's
clock pin against the mean arrival at the top's 2,003 own registers of
``clk``, in the same way, leaving out the slave's registers on ``hclk``.
A negative lead is an array clocked after that mean.

.. list-table:: Root array clock lead at the top, routed (estimate)
   :header-rows: 1

   * - array
     - SS (ps)
     - FF (ps)
   * - ``u_root0.u_array.u_macro``
     - -5.0
     - -2.7
   * - ``u_root1.u_array.u_macro``
     - +0.2
     - -0.9
   * - ``u_root2.u_array.u_macro``
     - +8.5
     - +6.3
   * - ``u_root3.u_array.u_macro``
     - -0.8
     - -1.8
   * - mean arrival at the top's registers
     - 343.6
     - 215.4

Reach of the levers
-------------------

Each lever's reach is what the cells that it may touch draw, at most. No lever
counts the clock gates, the boundary flops, the field's cells, the spares,
the scan input chains, the corridor repeaters or the ``scan_en`` tree, and
only the clock lever counts the clock tree. The Vt lever's leakage is the fall
if every cell that it may touch went to RVT at the same drive, from the
libraries' mean leakage of each pair of cells.

.. list-table:: Lever reach at TT against each level's own total (estimate)
   :header-rows: 1

   * - lever
     - partition leakage (of 4.13 uW)
     - partition full load (of 8.537 mW)
     - top leakage (of 23.48 uW)
     - top full load (of 11.561 mW)
   * - Vt recovery (LVT and SLVT cells with 10 ps or more at SS, both modes)
     - 2.51 uW (61%), 675 cells
     - 0.178 mW (2.1%)
     - 16.97 uW (72%), 2,342 cells
     - 1.736 mW (15.0%)
   * - hold buffer removal
     - 0.02 uW (0.4%)
     - 0.008 mW (0.1%)
     - 0.07 uW (0.3%)
     - 0.350 mW (3.0%)
   * - repair buffer removal
     - 0.30 uW (7.2%)
     - 0.054 mW (0.6%)
     - 9.69 uW (41%)
     - 2.235 mW (19.3%)
   * - downsizing (above the smallest usable drive, 10 ps or more)
     - 0.74 uW (18%)
     - 0.210 mW (2.5%)
     - 2.35 uW (10%)
     - 0.400 mW (3.5%)
   * - clock network (H-tree and tree buffers)
     - 0.41 uW (9.8%)
     - 2.230 mW (26.1%)
     - 4.07 uW (17%)
     - 2.884 mW (24.9%)
   * - register enables (clock pins of held flops)
     - none
     - 0.680 mW (8.0%)
     - none
     - 0.497 mW (4.3%)

Over all levels the Vt lever can take leakage down by 26.99 of 40.01 uW at
TT, 179.6 of 311.4 uW at SS and 16.7 of 25.0 uW at FF. The plan's third
(13.3 uW at TT) is therefore reachable by Vt recovery alone at each level,
with the SLVT cells first: the partition needs 1.38 uW of its 2.51 uW reach,
the top 7.8 of its 16.97 uW. Since no endpoint is within 25 ps at SS, the
guard rarely stops a cell, but the swaps on one path add up, so the stage must
time each swap.

The plan's tenth of full load (4.57 mW over all levels) cannot come from
leakage, which is 0.09% of full-load power at TT. In the partition (0.854 mW
a copy) only the register enables (0.680 mW, of which 0.478 mW is the write
chain) and the clock tree (2.230 mW, with the SRAM lead and the 30 ps spread
fixed) reach that far. The Vt, hold and repair levers there reach at most
2.8%. In the top (1.156 mW) the repair buffers (2.235 mW), the clock tree
(2.884 mW) and the register enables (0.497 mW, mostly the engine) can each
give a share. The engine's enable would also take 0.426 mW (10.6%) off the
idle power, which the full-load recovery would otherwise raise in ratio.

Release 2.0 and the base
------------------------

The same script was run on release 2.0's routed layouts and release 2.1's
activity (top netlist ``09e2814ae88c52e5``, the same partition), which differ
from the base in the top alone.

===================================  ===========  =========
figure (estimate)                    release 2.0  2.2 base
===================================  ===========  =========
full load, all (mW, TT)              45.976       45.710
idle over full load (TT)             8.74%        8.79%
leakage, all (uW, TT)                38.76        40.01
leakage, all (uW, SS)                303.18       311.36
leakage, top (uW, TT)                22.22        23.48
top SLVT and LVT cells               1,306, 988   1,363, 1,212
top hold buffers                     561          712
top repair buffers                   2,986        2,841
``func`` endpoints below 50 ps (SS)  40           47
``func`` endpoints below 100 ps      458          585
Vt lever's leakage reach (uW, TT)    24.50        26.99
===================================  ===========  =========

The base rebuilt from its commit
--------------------------------

``make power-base`` repeats this breakdown from any later commit. It unpacks
``ef4df48`` with ``git archive`` into ``build/base22/source``, runs that
commit's own make there for both routed levels and the two extractions into
``build/base22/build``, and holds the four files to ``checks/base22.digests``.
That file gives the full sha256 of each input in the table above, from the
base's build of ``ef4df48``, and was checked against the table's first digits
when it was written. In the development build of ``3adcebc`` every stage of
both levels ran from synthesis, at 4 threads instead of the flow's 8, in
331 s, and the digests agreed::

    power-base: lpm_trie/final/lpm_trie.v 88bd4d3b9fdf32ccdd7e45aaec58e68326b74e25f154979fed8cdce79e2d9e91 equal
    power-base: lpm_top/final/lpm_top.v f58abae2c1247a8b8726e0dd1e4f68ba609f69e103738d43385dd2eac3c7d706 equal
    power-base: checks/parasitics/lpm_trie.spef 834a3edd950b9271909084c60ace05a0206d0060472c4f7f0836c1e2adad8453 equal
    power-base: checks/parasitics/lpm_top.spef 4d1d5cdd05025cec407a031a29f8cd6b2caaa8854eb3133118540e00d2d58011 equal
    power-base: every layout file equal to the record

The bench's two windows were then simulated on the rebuilt netlists with the
power rules of ``3adcebc``, at 4 threads, in 949 s (workload) and 769 s
(idle), with ``BENCH PASS`` and the windows given above. Both activity files
equal the base's by sha256, and each carries its netlist record. The
breakdown of ``5716de8`` on that layout and activity
(``build/base22/power_breakdown/``, 9 sessions in 2 min 13 s) gives the
report of the base's run line for line, apart from its header and the new
root array lead.

Head at ``5716de8`` still holds the base's layout, so its own flow was run in
the development build at 4 threads (4 min 25 s). Its netlists and
extractions have the same four digests, so the base's activity passed head's
netlist check, and ``make power-breakdown`` on head's layout wrote
``figures.json`` equal byte for byte to the base's. ``make power-ratio`` then
simulated head's own windows (765 s and 515 s, 8.79%, PASS), whose activity
again equals the base's by sha256, and ``make power-breakdown`` of
``28b166c`` with that activity gave the same ``figures.json``.
``make power-compare`` read both and wrote
``build/checks/power_compare/report.txt`` with every change at 0.0% and 6 of
its 15 targets met, the targets of the recovered layout:

.. list-table:: Recovery targets judged on head's build of the base (estimate)
   :header-rows: 1

   * - figure
     - partition (one copy)
     - top's own cells
     - all
   * - leakage, TT
     - 4.13 uW, miss
     - 23.48 uW, miss
     - 40.01 uW, miss
   * - leakage, SS
     - 38.14 uW, miss
     - 158.79 uW, miss
     - 311.36 uW, miss
   * - full load, TT
     - 8.537 mW, miss
     - 11.561 mW, miss
     - 45.710 mW, miss
   * - idle, TT
     - 0.005 mW, pass
     - 3.999 mW, pass
     - 4.018 mW, pass
   * - idle over full load, TT, SS and FF
     -
     -
     - 8.79%, 9.63% and 8.70%, pass

A missed target does not fail the comparison. It fails only on a missing or
unreadable ``figures.json``.

Seen failing
------------

Each of these runs on the base stopped before the report, with exit 2 from
make:

``make power-breakdown FAST_LIBS=".../asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib .../asap7sc7p5t_SEQ_XVT_FF_nldm_220123.lib"``::

    power-breakdown: library .../asap7sc7p5t_SEQ_XVT_FF_nldm_220123.lib of the fast corner is missing, FAIL

``make power-breakdown BREAKDOWN_LIBS_slow=``::

    power-breakdown: no cell libraries for the slow corner, FAIL

``make power-breakdown BREAKDOWN_ACTIVITY=<empty folder>``::

    power-breakdown: activity .../workload.saif of the workload window is missing, FAIL

``make power-breakdown BREAKDOWN_ACTIVITY=<copy with the activity of u_trie1 to u_trie3 cut out>``::

    power-breakdown: .../workload.saif gives activity on 40.7% of the pins, less than 95%, FAIL

Release 2.0's activity annotated 95.7% of the base's pins, because most names
carry over between layouts, so the least share alone would let it through.
The base's run refused it by date, as activity older than either netlist::

    power-breakdown: activity .../workload.saif is older than .../lpm_top/final/lpm_top.v, so it is not that netlist's, FAIL

A date does not tie activity to a netlist. Release 2.0's two activity files
were copied into ``build/guard/release20/`` and touched after the rebuilt
base's netlists had been written (``make power-base``, above). The date guard
of ``5f60600`` (``make power-breakdown-inputs`` in that commit's tree, on
the copy and the rebuilt netlists) let them through with exit 0::

    power-breakdown: libraries of typical slow fast and activity of workload idle found

The activity is now tied to its netlists by content. When ``power-ratio``
simulates a window, it writes ``WINDOW.netlists`` beside the activity, with
the sha256 of the partition's and the top's final netlists and one digest over
the bench's files and SRAM models. The breakdown and ``power-ratio`` refuse
activity whose record is missing or differs from the netlists they measure.
The same touched copy now stops ``make power-breakdown-inputs``, the
breakdown's first step, with exit 2::

    power-breakdown: activity .../guard/release20/workload.saif has no netlist record .../guard/release20/workload.netlists, so its netlists are unknown, FAIL

The base's own activity, with its record, stops that step in the same way
when it is measured on copies of release 2.0's netlists::

    power-breakdown: activity build/base22/checks/power/workload.saif was simulated on lpm_top.v f58abae2c1247a8b, not on build/guard/release20/netlists/lpm_top.v 09e2814ae88c52e5, FAIL

``make power-base-layout BASE22_DIGESTS=<copy with the last digit of the top netlist's digest changed>``
stopped after the base's make, which found nothing to rebuild, with exit 2::

    power-base: lpm_top/final/lpm_top.v rebuilt f58abae2c1247a8b8726e0dd1e4f68ba609f69e103738d43385dd2eac3c7d706, recorded f58abae2c1247a8b8726e0dd1e4f68ba609f69e103738d43385dd2eac3c7d707, FAIL

``make power-compare`` stopped with exit 2 on a missing and on a cut
``figures.json``::

    power-compare: build/checks/power_breakdown_missing/figures.json is missing, so its breakdown did not run, FAIL
    power-compare: cannot read build/guard/cut/figures.json: Expecting ',' delimiter: line 259 column 3 (char 4000), FAIL

What was not measured
---------------------

* SRAM power, since the models state one figure per macro.
* Hold at FF and SS on the buffers that the hold and repair levers would
  remove, and their slew and load margins. Those reaches are upper bounds.
* What a smaller drive or an added clock gate would save. Downsizing and the
  register enables give what the cells draw, and the enables do not count the
  leaf buffers that a gate would also stop.
* The 2.2 base's own STATUS value and its sign-off, which are judged
  elsewhere.
