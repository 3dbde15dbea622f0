Vt recovery runs
================

The ``vt`` stage of each level runs between ``eco`` and ``final``. It swaps
cells to a slower Vt of the same footprint, SLVT to LVT first and then LVT to
RVT, on the routed layout. The func session extracts the ECO's DEF with the
kit's rules as sign-off does, reads the result once per corner, marks the
recovery walk's exclusions dont_touch and ranks the cells of each Vt by the
leakage that a swap saves per ps of setup slack that it spends. A swap stands
while the cell keeps 10 ps of setup at SS (54 ps in the cones of the SRAM
pins), its drivers keep theirs, and no slew or load goes over 90% of its
limit. The stage stops once the level's leakage at TT and at SS is 10% under
its target. A second session in the shift mode takes back any swap that the
shift mode does not allow and writes the database and DEF.

You run it with ``make build/lpm_trie/vt/lpm_trie.odb`` or
``make build/lpm_top/vt/lpm_top.odb``. ``make vt-dry-trie`` and
``make vt-dry-top`` run the func session on the global route's database and
parasitics and write only the report, so that you can judge the lever before
routing. Each run leaves ``vt_func.txt`` and ``vt_shift.txt`` (or the dry
run's ``vt_func.txt``) in the stage folder, with the exclusion sets, the
swaps by Vt step and master, the leakage, the timing of the mode before and
after, the worst setup path of each SRAM pin group and the swapped cells on
SRAM paths.

The stage reads leakage with report_power on the TT and SS libraries without
the bench's activity. On the base that reading is 4.175 uW (TT) and 36.25 uW
(SS) for the partition against the breakdown's 4.13 and 38.14, and 21.10 and
146.48 uW for the top's own cells against 23.48 and 158.79. The stops are
scaled by those ratios in each level's settings. Every figure below rests in
part on the fakeram models and is an estimate.

Runs of 10b1252 and 0d92117
---------------------------

Both levels were built with make from the base's routed build. The run of
0d92117 changed only the report, made the same swaps and adds the SLVT share
before the swaps. The new
settings redo every layout stage of the partition, and the top is laid out
again on the recovered partition's views, so the top's before figures are
those of that new layout, not of the base's signed one. Slack is in ps at SS
for setup, with endpoints counted below 25, 50 and 100 ps in ``func``.

.. list-table:: Leakage of one level's own cells, stage reading (estimate)
   :header-rows: 1

   * - level
     - TT before
     - TT after
     - TT stop
     - SS before
     - SS after
     - SS stop
   * - partition
     - 4.175 uW
     - 2.331 uW
     - 2.505 uW
     - 36.25 uW
     - 24.61 uW
     - 21.76 uW
   * - top
     - 22.21 uW
     - 11.26 uW
     - 12.66 uW
     - 154.73 uW
     - 87.86 uW
     - 87.89 uW

.. list-table:: Timing on the sign-off extraction of the ECO's DEF (estimate)
   :header-rows: 1

   * - level, mode
     - setup SS
     - hold FF
     - hold SS
     - below 25/50/100
   * - partition ``func``
     - +31.35 to +10.26
     - +7.88 to +10.34
     - +12.53 to +12.53
     - 0/42/167 to 41/122/280
   * - partition ``shift``
     - +8575.9 to +8560.0
     - +7.88 to +10.34
     - +12.53 to +12.53
     - 0/0/0
   * - top ``func``
     - +42.74 to +10.64
     - +6.00 to +6.00
     - +24.45 to +24.72
     - 0/3/264 to 14/27/300
   * - top ``shift``
     - +295.58 to +295.58
     - +6.00 to +6.00
     - +24.45 to +24.79
     - 0/0/0

The partition swapped 449 cells (90 SLVT to LVT, 87 SLVT to RVT, 272 LVT to
RVT), which took its SLVT share from 250 of 8,247 logic cells (3.0%) to 73
(0.9%). The top swapped 703 cells, all SLVT to LVT, and reached its stop
within the first step, its SLVT share going from 1,255 of 10,926 (11.5%) to
552 (5.1%). The shift session took back nothing at either level, and the func
session took back one partition swap for slew or load. The exclusions were:

.. list-table:: Exclusion sets
   :header-rows: 1

   * - set
     - partition
     - top
   * - clock network
     - 86
     - 193
   * - clock gates
     - absent
     - 8
   * - ``scan_en`` tree
     - 302
     - 332
   * - scan input chains
     - 4
     - 30
   * - boundary flops
     - 218
     - 625
   * - revision field
     - absent
     - 48
   * - spares
     - 122
     - 150
   * - corridor repeaters
     - 50
     - absent

The partition misses its SS stop. Every cell with room was tried, and 72 SLVT
and 230 LVT cells were refused because the swap took their own path under
the 10 ps guard. Its 24.61 uW at SS reads about 25.9 uW on the breakdown's
scale, above the 25.43 uW target, while TT is met. The rest of the SS leakage
sits in the refused cells and in the LVT clock buffers, which belong to the
clock lever. The partition's func endpoints within 25 ps of zero went from 0
to 41.

The SRAM cones hold 987 cells in the partition and 801 at the top. Of the
swapped cells 42 and 40 lie in them, the least slack being +70.0 ps
(``load_slew1598``, on ``write_address[2]`` into ``u_level1.u_node`` at
``addr_in``) and +123.3 ps (``rebuffer2491``, into ``u_root2`` at
``addr_in``).

The final stages then read +11.3 ps setup and +11.7 ps hold (FF) at the
partition and +11.7 ps and +6.4 ps at the top on their own extraction.
``limit-margin`` passed on both levels in both modes, and flat timing passed
with func setup +10.3 ps at SS and hold +3.5 ps at FF. That hold path runs
from ``req2_key[5]`` into ``u_root2`` through RVT repair and hold buffers,
none of them swapped.

The dry runs on the global route came out close to the routed runs: the partition 428
swaps, 2.392 uW TT and 25.04 uW SS, setup +29.32 to +10.11 ps; the top 708
swaps, 11.26 uW TT and 87.85 uW SS, setup +40.66 to +10.25 ps.

The extraction took 1 to 2 s, the func session 32 to 43 s (partition) and
26 to 31 s (top), the shift session 7 to 9 s, and each dry run 34 s.

Not run: sign-off, the power breakdown with the bench's activity on the
recovered layouts, equivalence of the final netlists and the other own
checks. The leakage on the breakdown's scale is the stage reading divided by
the base's ratio, not a measurement.
