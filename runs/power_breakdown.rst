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
The script therefore also refuses activity older than either netlist::

    power-breakdown: activity .../workload.saif is older than .../lpm_top/final/lpm_top.v, so it is not that netlist's, FAIL

What was not measured
---------------------

* SRAM power, since the models state one figure per macro.
* Hold at FF and SS on the buffers that the hold and repair levers would
  remove, and their slew and load margins. Those reaches are upper bounds.
* What a smaller drive or an added clock gate would save. Downsizing and the
  register enables give what the cells draw, and the enables do not count the
  leaf buffers that a gate would also stop.
* The root arrays' clock lead in the top, which no lever target names.
* The 2.2 base's own STATUS value and its sign-off, which are judged
  elsewhere.
