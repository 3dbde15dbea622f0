Releases
========

Release 2.2
-----------

Release 2.2 is the layout of commit ``0c0ff9a``: the 2.2 base with the
write path's register gates in the RTL and the power recovery's flow (the
clock trees behind the gates, the SRAM lead held as routed, the top's tree on
LVT and its launching registers balanced group by group, the recover stage
at the top, the ECO stage on the extraction of the routed DEF and the Vt
stage at both levels with the partition's port drivers kept out), described
in ``runs/recovery_22.rst``. Its hand-off views are those of ``views/``,
written by ``make handoff`` at ``e535043`` and ``c2e7710`` with their
manifest. This run's ``make handoff`` and the command's ``rebuilt`` check
found them equal to its own build. It is the release's second run: the first, of
``ff5d45b`` (below), missed ``limit-margin`` and put the chain origin outside
its window, and these fixes of the flow followed from it:

=============  ================================================================================
commit         change and what it gained
=============  ================================================================================
``11b4798``    The partition's port drivers (229 a copy) are a set that no lever touches. The
               first run's Vt stage had moved 36 of them from LVT to RVT against the
               partition's 4 fF port load, and one of them drove ``load_slew3636/A`` at the top
               to 92.3% of its slew limit. Partition leakage at SS rises 0.69 uW.
``4914659``    The ECO stage extracts the routed DEF before it starts and after each round,
               as the Vt stage, the checks and sign-off do. Its own session's extraction of
               the database read the net into ``u_trie2/chain_in[11]`` at 261 ps of slew at
               SS where the DEF's gives 291 ps (91.1%, found on a development build with the
               port drivers fixed), so it mended no limit miss; it read hold about 6 ps kinder.
``e535043``    The top's tree stage balances the registers that launch into a partition
               group by group: two ``BUFx4`` ahead of ``u_engine.u_beat_gate`` put the chain
               origin 25 to 50 ps behind the partition's registers at SS, and two free
               single registers more than 20 ps ahead get a buffer each.
``c2e7710``    The hand-off constraints' derate lines on lib cells are sorted. The pattern
               that picked them had never matched a line (a bracket in double quotes), and a
               fresh build wrote the partition's two SRAM derates in the other order, which
               failed ``rebuilt`` in a start of the run from ``95120c5``, which was stopped
               there and made again from a fresh checkout of ``0c0ff9a``.
=============  ================================================================================

The run was made in a fresh checkout of ``0c0ff9a`` with an empty
``build/``, on 8 layout threads: ``make signoff SIGNOFF_FLAGS=--record``,
from 21:09 to 22:44 (95 minutes). It built both levels to GDS and the
hand-off views of both (equal to those committed), rebuilt the base from
``ef4df48`` beside them (``make power-base``: netlists, extractions and both
windows' activity equal to the base's record by digest), read 0x2200 from
the routed field (16 bits on M1 and M2), ran the whole sign-off run of each
level, the pending figures, equivalence of both final netlists
(EQUIVALENT), the own checks, the reports, the power breakdown, the field
diff and the comparison with the base. It ended "some step failed" on
``spare-reach`` alone (28 listed misses). Its final DEFs equal, byte for
byte, those of the development build on which the fixes were judged.

The command's release runs were made in the same checkout at ``4705594``,
which adds only the record of the whole runs (``runs/signoff.csv``), on the
build that ``make signoff`` had left:

=============  ======================================  ==================================================
level          run                                     verdict
=============  ======================================  ==================================================
lpm_trie       whole run of ``0c0ff9a``                SIGNOFF PASS, 29 checks pass
lpm_trie       release run at ``4705594``              SIGNOFF PASS, 30 checks pass
lpm_top        whole run of ``0c0ff9a``                SIGNOFF OPEN on ``ir`` alone, 30 checks pass
lpm_top        release run at ``4705594``              SIGNOFF FAIL on ``ir`` alone, 31 checks pass
=============  ======================================  ==================================================

A release run honours no pending row, so the top's ends FAIL on the ir check,
the command's fault that the pending list gives, and the top is released OPEN
on that fault alone, as in every earlier release. The whole run tried the
row again: it reads 6.6466% and 6.894%, as before. The top's release run
reads::

  FAIL  ir           0 of 2 items passed, 465 s
          fail drop/VDD: 6.6466 % (at most 2), 46.5 mV at u_trie3 (237.716, 287.682) [open: tool: ...]
          fail drop/VSS: 6.894 % (at most 2), 48.3 mV at u_trie3 (237.908, 287.675) [open: tool: ...]
  SIGNOFF FAIL lpm_top (not signed off): 31 passed; failed: ir; not applicable: frozen, antenna

Against the base and the first run:

=====================================  =====================  =====================  =====================
figure                                 2.2 base               first run              release 2.2
=====================================  =====================  =====================  =====================
setup at SS, partition, top, flat      +36.4, +44.9, +31.4    +16.1, +30.8, +6.7     +16.1, +28.2, +10.1
hold at FF, partition, top, flat       +8.1, +6.5, +6.6       +8.0, +4.1, +4.8       +8.0, +7.0, +5.7
insertion delay, skew at SS (ps)       388.5, 37.8            406.2, 72.8            424.6, 74.0
partition SRAM lead at SS, FF (ps)     36.4-49.9, 21.3-33.9   40.1-48.2, 23.6-32.1   40.1-48.2, 23.6-32.1
partition register spread at SS, FF    30.1, 18.1 ps          24.8, 11.7 ps          24.8, 11.7 ps
chain origin against ``u_trie0``       -14.9 to -7.2 ps       -31.0 to -27.5 ps      +8.2 to +32.8 ps
boundary groups outside their window   21                     34                     28
SLVT share, hold buffers               5.43%, 1.33%           2.48%, 3.22%           2.27%, 3.63%
flops behind clock gates               93.60%                 95.46%                 95.46%
worst slew share (``limit-margin``)    --                     92.3% (FAIL)           87.5%
full load, idle (mW, TT, estimate)     45.710, 4.018          41.952, 3.129          41.970, 3.286
leakage TT, SS (uW, estimate)          40.01, 311.36          23.26, 207.83          22.16, 201.47
power targets met                      --                     11 of 15               12 of 15
spread drop, both levels VDD, VSS      1.786%, 1.870%         1.818%, 1.897%         1.817%, 1.898%
=====================================  =====================  =====================  =====================

The records are ``runs/signoff/lpm_trie.txt`` and ``lpm_top.txt`` (the release
runs), ``lpm_trie_whole.txt`` and ``lpm_top_whole.txt`` (the whole runs, now
those of the rebuild at ``7ec078b`` below, whose verdicts and figures are the
same), ``runs/power_compare_22.txt`` (the rebuild's, with the restored
buffers in their rows) and ``runs/gate_timing_22.txt``, with the other
reports under ``runs/`` and the layout pictures. The trial flip of field
bit 16 was repeated in this run's build after ``make signoff``: masks M2 and
V1 alone, frozen PASS, the field check reading 0x2201, and the trial
netlist EQUIVALENT to the trial's RTL copy and NOT-EQUIVALENT to the
release RTL (``runs/field_trial.rst``). The DRC draws (``make
drc-draws``'s seeds in the same build, with the release runs' own draws)
all pass with no violation: the partition's four read 46 of its 228
windows each and 100 between them, the top's two 228 of its 1,140 each and
352 between them (``runs/drc_draws.txt``). CI (``bash .ci/run``,
empty HOME and ``build/``) passed in 1,598 s on ``333fb8c``, beside this run
and the base's rebuild, and in 1,390 s on ``3caa47e``, beside the top's
release run, the DRC draws and the trial, and in 1,281 s on ``db87605``
with nothing else running.

Rebuild of release 2.2 at ``7ec078b``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 was rebuilt on a new machine, with the same tool versions, from
a fresh checkout of ``7ec078b`` with an empty ``build/``: ``make signoff
SIGNOFF_FLAGS=--record`` on 8 layout threads, from 08:25 to 09:19 (54
minutes). That commit changes no layout input of 2.2. It counts every hold
cell in ``layout-targets`` and the power breakdown, has the recover stage
list the buffers that it puts back, and corrects the documents
(``runs/hold_cells.rst``). The run rebuilt both levels equal by digest to
the release run of ``0c0ff9a`` (``lpm_trie.def`` ``40aade15``,
``lpm_top.def`` ``d3778b64``) and the hand-off views equal to ``views/``.
The base's rebuild from ``ef4df48`` matched its record, and the field read
0x2200. ``lpm_trie`` ended SIGNOFF PASS with 29 checks and ``lpm_top``
SIGNOFF OPEN on ir alone with 30, which reads 6.6466% and 6.894% again when
tried once more. Both final netlists are EQUIVALENT, every own check passes
but ``spare-reach`` (28 misses), and ``runs/signoff.csv`` came out
unchanged. The reports under ``runs/`` equal the release run's but for
their headers. ``layout-targets`` now gives the hold share with every hold
cell counted, 3.63% over all levels (top 5.91%, partition 3.09%), and the
power comparison moves the restored repair buffers from the combinational
to the repair row, with every total unchanged.

The command's release runs, the DRC draws and the field trial were not
repeated, since the layout is the same. CI (``bash .ci/run``, empty HOME and
``build/``) passed in 942 s on ``78e72d3``, with nothing else running. The verdict lines of this run are
``runs/signoff/lpm_trie_whole.txt`` and ``lpm_top_whole.txt``.

First run of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

The first run of release 2.2 was of commit ``ff5d45b``: the 2.2 base with the
write path's register gates in the RTL and the power recovery's flow (the
clock trees behind the gates, the SRAM lead held as routed, the top's tree on
LVT, the recover stage at the top and the Vt stage at both levels), described
in ``runs/recovery_22.rst``. Its hand-off views stood in ``views/`` with
the manifest of that run from ``231c840`` until ``95120c5`` replaced them,
and its records in ``runs/`` up to ``50a1033``.

The run was made in a fresh checkout of ``ff5d45b`` with an empty
``build/``, on 8 layout threads: ``make signoff SIGNOFF_FLAGS=--record``,
from 17:02 to 18:27 (85 minutes). It built both levels to GDS and the
hand-off views of both, rebuilt the base from ``ef4df48`` beside them
(``make power-base``: netlists, extractions and both windows' activity equal
to the base's record by digest), read 0x2200 from the routed field (16 bits
on M1 and M2), ran the whole sign-off run of each level, the pending
figures, equivalence of both final netlists (EQUIVALENT), the own checks,
the reports, the power breakdown, the field diff and the comparison with the
base. It ended "some step failed": both command runs, ``limit-margin`` (one
top pin at 92.3% of its slew limit, margin 90%) and ``spare-reach`` (32 listed
misses).

Both command runs failed ``rebuilt`` on the func and shift constraints
alone, because the plain timer, which now writes the hand-off constraints,
wrote its date and an unordered pair of SRAM derate lines into them. The
top's run also failed ``ir``, the command's fault whose row had been taken off
the pending list after a run of that check alone had passed, and ``levels``,
which follows the partition's verdict. Commit ``ad8f287`` writes the
constraints in a fixed order, ``5a33c05`` puts the ir row back, and
``b02a09f`` records the figures of these runs. From a fresh checkout of
``ca7f173`` with an empty ``build/``, both levels were built again (their
final DEFs equal ``ff5d45b``'s byte for byte), ``make handoff`` rebuilt views
equal to those committed, and the command's release run was made on each
level (``b02a09f`` carries the record that the release runs compare):

=============  ======================================  ==================================================
level          run                                     verdict
=============  ======================================  ==================================================
lpm_trie       whole run of ``ff5d45b``                SIGNOFF FAIL on ``rebuilt`` alone, 28 checks pass
lpm_trie       release run, checkout of ``ca7f173``    SIGNOFF PASS, 30 checks pass
lpm_top        whole run of ``ff5d45b``                SIGNOFF FAIL on ``rebuilt``, ``ir`` and ``levels``, 28 pass
lpm_top        release run, checkout of ``ca7f173``    SIGNOFF FAIL on ``ir`` alone, 31 checks pass
=============  ======================================  ==================================================

A release run honours no pending row, so the top's ends FAIL on the ir check,
the command's fault that the pending list gives, and the top is released OPEN
on that fault alone, as in every earlier release. Its run reads::

  FAIL  ir           0 of 2 items passed, 645 s
          fail drop/VDD: 6.6463 % (at most 2), 46.5 mV at u_trie3 (237.716, 287.682) [open: tool: ...]
          fail drop/VSS: 6.8939 % (at most 2), 48.3 mV at u_trie3 (237.908, 287.675) [open: tool: ...]
  SIGNOFF FAIL lpm_top (not signed off): 31 passed; failed: ir; not applicable: frozen, antenna

The GDS of the two builds differ only in the date fields of the library and
structure headers.

Against the base, the first run read:

=====================================  =====================  =====================
figure                                 2.2 base               first run
=====================================  =====================  =====================
setup at SS, partition, top, flat      +36.4, +44.9, +31.4    +16.1, +30.8, +6.7
hold at FF, partition, top, flat       +8.1, +6.5, +6.6       +8.0, +4.1, +4.8
insertion delay, skew at SS (ps)       388.5, 37.8            406.2, 72.8
partition SRAM lead at SS, FF (ps)     36.4-49.9, 21.3-33.9   40.1-48.2, 23.6-32.1
partition register spread at SS, FF    30.1, 18.1 ps          24.8, 11.7 ps
SLVT share, hold buffers               5.43%, 1.33%           2.48%, 3.22%
flops behind clock gates               93.60%                 95.46%
full load, idle (mW, TT, estimate)     45.710, 4.018          41.952, 3.129
leakage TT, SS (uW, estimate)          40.01, 311.36          23.26, 207.83
spread drop, both levels VDD, VSS      1.786%, 1.870%         1.818%, 1.897%
=====================================  =====================  =====================

Its records were ``runs/signoff/lpm_trie.txt`` and ``lpm_top.txt`` (the
release runs), ``lpm_trie_whole.txt`` and ``lpm_top_whole.txt`` (the whole
runs), ``runs/power_compare_22.txt`` and ``runs/gate_timing_22.txt`` as they
stand at ``50a1033``; the second run's replace them. The trial flip
of field bit 16 was repeated on this layout: masks M2 and V1 alone, frozen PASS, the field check reading 0x2201, and the trial netlist EQUIVALENT to the trial's RTL copy and NOT-EQUIVALENT to the release RTL (``runs/field_trial.rst``). The DRC draws (``make
drc-draws``'s seeds in the checkout of ``ca7f173``, with the release runs'
own draws) all pass with no violation: the partition's four read 46 of its
228 windows each, the top's two 228 of its 1,140 each
(``runs/drc_draws.txt``). CI passed in 1,355 s on ``36fd567`` and in 1,620 s on
``ec000a2``, each beside a whole or release run on the same machine.

Base of release 2.2 (not a release)
-----------------------------------

The base of release 2.2 is the layout of commit ``ef4df48``: both levels
built from their sources with release 2.0's flow and the revision field's
cells (``runs/base_22.rst``). It is a stage of development, never handed
off, and has no release run, no views and no DRC draws. Its records landed
in ``73e34e8``.

The run was made in a fresh checkout of ``ef4df48`` with an empty
``build/``, on 8 layout threads: ``make signoff SIGNOFF_FLAGS=--record``, 97
minutes. It built both levels to GDS, the partition's hand-off views, then
``make partition-2.0-digests`` (the partition's GDS, DEF, netlist and
abstract equal release 2.0's record) and ``make field-check`` (16 bits on
M1 and M2, 0x2200 read from the wiring), the whole sign-off run of each
level, the pending figures, equivalence of both final netlists (EQUIVALENT),
the own checks, the reports, the power breakdown and the field diff (3 of
19 files differ, as recorded). It ended "some step failed" on
``spare-reach`` alone, with its listed misses (32). The routed top's DEF
equals, byte for byte, the one of the development build in which the field
was placed, so the development figures of ``runs/base_22.rst``,
``runs/field_trial.rst`` and ``runs/power_breakdown.rst`` are those of this
layout.

=============  ============================  ==================================================
level          whole run                     verdict
=============  ============================  ==================================================
lpm_trie       SIGNOFF PASS, 29 checks pass  signed off, equal to release 2.0's by digest
lpm_top        SIGNOFF OPEN, 29 checks pass  ir alone open, a fault of the command's block model
=============  ============================  ==================================================

The top's run reads::

  OPEN  ir           0 of 2 items passed, 552 s
          fail drop/VDD: 6.684 % (at most 2), 46.8 mV at u_trie3 (237.716, 287.682) [open: tool: ...]
          fail drop/VSS: 6.9327 % (at most 2), 48.5 mV at u_trie3 (237.908, 287.675) [open: tool: ...]
  SIGNOFF OPEN lpm_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

Against release 2.1:

====================================  ===================  ===================
figure                                2.1                  2.2 base
====================================  ===================  ===================
setup, partition / top / flat (ps)    +36.4 / +57.0 /      +36.4 / +44.9 /
                                      +31.4                +31.4
hold, partition / top / flat (ps)     +8.1 / +3.2 / +5.6   +8.1 / +6.5 / +6.6
top cell area (um2)                   1,520.5              1,490.0
top cells, synthesized as counted     6,077                6,062
command's power, top                  373.74 mW            373.56 mW
idle over full load                   8.74%                8.79%
spread-ir top, VDD / VSS              1.415% / 1.441%      1.417% / 1.445%
spread-ir both levels, VDD / VSS      1.784% / 1.866%      1.786% / 1.870%
insertion delay SS / FF (ps)          384.2 / 241.8        388.5 / 247.4
spare-reach misses                    31                   32
====================================  ===================  ===================

The records are ``runs/signoff/lpm_trie.txt`` and ``lpm_top.txt`` (the whole
runs), ``runs/signoff/*_paths.txt``, ``runs/signoff.csv``, ``runs/spare_reach.txt``,
``runs/over_partition.txt``, ``runs/flat_timing_report.txt``,
``runs/htree_report.txt``, the drop maps (``runs/ir/``) and the layout
pictures. CI (``bash .ci/run``, empty HOME and ``build/``) passed in 1,164 s
on ``ef4df48`` and in 1,037 s on ``4435fa6``, the commit after the records.

Release 2.1
-----------

Release 2.1 is the layout of commit ``8939b09``: the release 2.0 partition
and ``lpm_top_eco1``, metal revision 1 of the 2.0 top with the revision field
of STATUS (``runs/eco1_revision.rst``). Its records landed in commits
``bf81a63`` and ``e8ff2fd`` (DRC draws). The commits between change records
and documents, and three make rules of reports (``28c63ec``, the 2.1 top's
worst paths, and ``8850279`` and ``f28383a``, below), none of which is an
input of a flow stage or of a sign-off check.

The release was made in a fresh checkout of ``8939b09`` with an empty
``build/``, on 8 layout threads:

#. ``make signoff SIGNOFF_FLAGS=--record``: both 2.0 levels from their
   sources to GDS, the patched copies, the synthesis of the patched RTL, the
   metal change, ``make handoff`` for the partition and both tops, then
   ``make release-2.0-digests`` (all eight files equal release 2.0's record),
   the revision's bump points, reach (no cut or read net above M4), nets
   (nine, none on a frozen layer), masks (V1 to M4 change, none above M4 and
   V3) and picture, the whole sign-off run of each configuration, the
   pending figures, equivalence of the three final netlists (EQUIVALENT),
   the own checks on the 2.1 top and the reports. It ended "some step
   failed" on three steps. ``spare-reach`` failed with its 31 listed misses.
   ``eco1-paths`` stopped with no rule for ``build/signoff//parasitics/SS.spef``,
   since its base stage took a variable that now follows the own checks' top
   and was not yet set where the revision's make file is read; commit
   ``8850279`` gives the 2.0 top's run its own variable. The H-tree report
   stopped with no rule for the 2.0 top's parasitics, which the own checks
   make only for the top they check, and the reports after it did not run;
   commit ``f28383a`` reports the H-tree on the 2.0 top, whose clock tree the
   2.1 top keeps, and runs the other reports whatever one of them gives.
   With both commits, ``make eco1-paths``, ``make htree-report
   CHECK_TOP=lpm_top`` and the other reports ran on the release build
   (worst changed path +89.1 ps).
#. ``make handoff`` once more, which found every view up to date.
#. The release runs, each into a folder of its own: ``signoff run
   signoff/lpm_trie.toml -j 8 --release --out build/signoff/lpm_trie.release``
   and the same for ``signoff/lpm_top_eco1.toml``.
#. ``make drc-draws`` beside the release runs (three more seeds of the
   partition's DRC and one of the 2.1 top's, each into its own folder) and
   its summary, ``runs/drc_draws.txt``. Every draw passed with no violation:
   the partition's four draws read 99 of its 228 windows between them, the
   2.1 top's two 350 of 1,140. The whole run's draw of the 2.1 top holds the
   windows at (4.5, 204.8), (5.6, 194.8), (5.4, 184.8) and (4.3, 224.8) um,
   over the ``ahb`` cluster and the changed wires.

=============  ============================  ==================================================
level          release run                   verdict
=============  ============================  ==================================================
lpm_trie       SIGNOFF PASS, 30 checks pass  released, signed off
lpm_top_eco1   SIGNOFF FAIL, 32 checks pass  released OPEN: ir alone fails, a fault of the
               and ir fails                  command's block model
=============  ============================  ==================================================

The 2.0 top, judged again by ``signoff/lpm_top.toml`` in the whole run,
ended SIGNOFF OPEN on ir alone with 29 checks passing, as in release 2.0.
The release run of the 2.1 top reads::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 6.6844 % (at most 2), 46.8 mV at u_trie3 (237.716, 287.682)
          fail drop/VSS: 6.9333 % (at most 2), 48.5 mV at u_trie3 (237.908, 287.675)
  SIGNOFF FAIL lpm_top_eco1 (not signed off): 32 passed; failed: ir; not applicable: antenna

Against release 2.0:

====================================  ===================  ===================
figure                                2.0                  2.1
====================================  ===================  ===================
setup, partition / top / flat (ps)    +36.4 / +57.0 /      +36.4 / +57.0 /
                                      +31.4                +31.4
hold, partition / top / flat (ps)     +8.1 / +3.2 / +5.6   +8.1 / +3.2 / +5.6
changed read-data paths, worst (ps)   --                   +89.1
cells added, removed, moved, resized  --                   0, 0, 0, 0
nets rerouted                         --                   9
masks changed                         --                   V1, M2, V2, M3, V3,
                                                           M4
spare cells used, top                 0 of 130             5 of 130
command's power, top                  373.73 mW            373.74 mW
idle over full load                   8.74%                8.74%
spread-ir, both levels                1.784% / 1.866%      1.784% / 1.866%
====================================  ===================  ===================

The records are ``runs/signoff/2.1/lpm_trie.txt``, ``lpm_top.txt`` and
``lpm_top_eco1.txt`` (the whole runs of ``make signoff``),
``runs/signoff/2.1/lpm_trie_release.txt`` and ``lpm_top_eco1_release.txt``
(the release runs), the worst paths of each whole run
(``runs/signoff/2.1/*_paths.txt``, moved there from ``runs/signoff/`` when
the base's run took their place),
``runs/signoff.csv`` (recorded by the whole runs), the revision's reports
(``runs/eco1_*.txt``) and picture, ``runs/drc_draws.txt``,
``views/MANIFEST`` (both tops' hand-off views of that build) and the drop
maps (``runs/ir/``). Release 2.0's release runs moved to
``runs/signoff/2.0/``.

Release 2.0
-----------

Release 2.0 is the layout of commit ``c07b5b3``, and its records landed in
commit ``860c30c`` (the run records first in ``609e55f``). The commits
between them change only records and documents, none of which is an input
of a flow stage or of a sign-off check. Release 2.0 is release 1.2's RTL laid out anew at 740 ps
(``runs/grade_740.rst``), with release 1.2's outlines, pins and bump map.

The release was made in a fresh checkout of ``c07b5b3`` with an empty
``build/``, on 8 layout threads:

#. ``make signoff SIGNOFF_FLAGS=--record``: both levels from their sources
   to GDS, ``make handoff``, the whole sign-off run of each level, the pending
   figures, equivalence of both final netlists, the own checks and the
   reports. It ended "some step failed" on one own check, ``spare-reach``
   (31 misses, listed in the README); every other step passed, the
   partition's SIGNOFF PASS and the top's SIGNOFF OPEN on ir among them.
   The layouts, their hand-off views and every figure of the own checks
   equal those of the working build of the same inputs.
#. ``make handoff`` once more, which found every view up to date.
#. The release runs. A first pair, started on the same build while the own
   checks of step 1 still ran, wrote into the whole runs' folders
   (``build/signoff/lpm_trie`` and ``lpm_top``) and emptied them. Both were
   stopped within a minute, and the whole runs were made again into their
   own folders with ``--record`` (SIGNOFF PASS and SIGNOFF OPEN on ir, with
   figures equal to step 1's), before the spread drop and the reports of
   step 1 read them. ``make timing-excerpt drop-report`` was then run again
   on them, and wrote the same reports. The release runs were then made
   into folders of their own: ``signoff run signoff/lpm_trie.toml -j 8
   --release --out build/signoff/lpm_trie.release``, and the same for the
   top.
#. ``make drc-draws`` beside the release runs (three more seeds of the
   partition's DRC and one of the top's, each into its own folder) and its
   summary, ``runs/drc_draws.txt``. Every draw passed with no violation: the
   partition's four draws read 99 of its 228 windows between them (46
   each), the top's two 350 of 1,140 (228 each).

=========  ============================  ==================================================
level      release run                   verdict
=========  ============================  ==================================================
lpm_trie   SIGNOFF PASS, 30 checks pass  released, signed off
lpm_top    SIGNOFF FAIL, 30 checks pass  released OPEN: ir alone fails, a fault of the
           and ir fails                  command's block model
=========  ============================  ==================================================

The release run of the top reads::

  FAIL  ir           0 of 2 items passed, 591 s
          fail drop/VDD: 6.6844 % (at most 2), 46.8 mV at u_trie3 (237.716, 287.682)
          fail drop/VSS: 6.9333 % (at most 2), 48.5 mV at u_trie3 (237.908, 287.675)
  SIGNOFF FAIL lpm_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

The command's ``period_ns`` figure reads 0.74 at both levels. Its power and
ir checks rest on the locked limits' 1.2 GHz SRAM powers, and ``make
spread-ir`` in the same run, at the 1.35 GHz powers, reads 1.415% (VDD) and
1.441% (VSS) at the top against 2.0%, and 1.784% and 1.866% with the
partition added against 2.5% (``runs/ir/drop_report.txt``). Every drop
figure rests on the fakeram models and is an estimate.

Against release 1.2:

====================================  ===================  ===================
figure                                1.2 (833 ps)         2.0 (740 ps)
====================================  ===================  ===================
setup, partition / top / flat (ps)    +48.9 / +86.3 /      +36.4 / +57.0 /
                                      +42.5                +31.4
hold, partition / top / flat (ps)     +8.7 / +8.1 / +9.8   +8.1 / +3.2 / +5.6
insertion delay / skew, SS            363.4 / 37.6 ps      384.2 / 42.4 ps
SLVT share / hold buffers             2.23% / 1.50%        5.29% / 1.20%
partition utilization                 52.73%               52.87%
spare cells used, top                 7 of 130             0 of 130
command's power, partition / top      76.49 / 354.37 mW    81.08 / 373.73 mW
idle over full load                   9.17%                8.74%
spread-ir, both levels                1.649% / 1.633%      1.784% / 1.866%
                                      (1.2 GHz SRAMs)      (1.35 GHz SRAMs)
====================================  ===================  ===================

The records are ``runs/signoff/lpm_trie.txt`` and ``lpm_top.txt`` (the whole
runs of ``make signoff``), ``runs/signoff/lpm_trie_release.txt`` and
``lpm_top_release.txt`` (the release runs), ``runs/signoff.csv`` (recorded by
the whole runs), ``runs/drc_draws.txt``, ``runs/spare_reach.txt``,
``views/MANIFEST`` (the hand-off views of that build, whose text views equal
those committed before the release build), the layout picture
(``doc/images/lpm_top.png``), the congestion map and routed pictures
(``runs/images/``) and the drop maps (``runs/ir/``). Release 1.2's records
moved to ``runs/signoff/1.2/``.

Release 1.2
-----------

Release 1.2 is the layout of commit ``d155e8e``, and its records landed in
commit ``365f524``. The commits between them change only
records and documents, none of which is an input of a flow stage or of a
sign-off check. Release 1.2 is release 1.1 with ``STATUS.ERROR_SEEN`` added
in the top's metal layers (``runs/eco_error_seen.rst``). The partition is 1.1's, and the top's
start is 1.1's layout, rebuilt from the 1.1 netlist that
``eco/lpm_top_1.1.v`` keeps.

A first release build, of commit ``32c977d``, ended with the top's whole run
at SIGNOFF FAIL on three checks::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/lpm_top/resynth/lpm_top.v
  ERROR equiv        0 of 1 items passed, 100 s
  ERROR gatesim      12 of 13 items passed, 497 s

The top's layout no longer comes from synthesis, so ``make signoff`` built
no netlist of the present RTL, which those checks compare with. The working
build had it from ``make synth-top``, which ``make signoff`` did not call.
Commit ``d155e8e`` makes it in ``make signoff``. Every other step of that build passed, the 27 other checks
of the top, the partition's SIGNOFF PASS and every own check among them.

The release was then made in a fresh checkout of ``d155e8e`` with an empty
``build/``, on 8 layout threads. Steps 2 to 4 began once both whole sign-off
runs of step 1 had ended, while its own checks still ran:

#. ``make signoff SIGNOFF_FLAGS=--record``: the partition from its sources
   and the top from the 1.1 netlist to GDS, the top's metal change, the
   synthesis of the present top RTL, ``make handoff``, the whole sign-off run
   of each level, the pending figures, equivalence of both final netlists,
   the own checks (the 1.1 digests and the mask comparison among them) and
   the reports. All its steps passed after 5,533 s. Its own checks shared the
   machine with the later steps and took longer for it (the power ratio
   1,446 s against about 1,000 s alone), which changed no result.
#. ``make handoff`` once more, which found every view up to date.
#. ``signoff run signoff/lpm_trie.toml -j 8 --release`` and
   ``signoff run signoff/lpm_top.toml -j 8 --release`` on the same build.
#. The four draws of ``make drc-draws`` (``make lpm_trie.drc1``,
   ``lpm_trie.drc2``, ``lpm_trie.drc3`` and ``lpm_top.drc1``) beside the
   release runs, each into its own folder, and then its summary,
   ``runs/drc_draws.txt`` (now ``runs/signoff/1.2/drc_draws.txt``).

=========  ============================  ==================================================
level      release run                   verdict
=========  ============================  ==================================================
lpm_trie   SIGNOFF PASS, 30 checks pass  released, signed off
lpm_top    SIGNOFF FAIL, 31 checks pass  released OPEN: ir alone fails, a fault of the
           and ir fails                  command's block model
=========  ============================  ==================================================

The top's whole run ended SIGNOFF OPEN with 30 checks passed, the frozen
check of the metal change among them, and ir open as the pending row says.
The release run of the top reads::

  PASS  frozen       9 of 9 items passed, 186 s
  fail drop/VDD: 6.3063 % (at most 2), 44.1 mV at u_trie3 (237.716, 287.682)
  fail drop/VSS: 6.541 % (at most 2), 45.8 mV at u_trie3 (237.908, 287.675)
  SIGNOFF FAIL lpm_top (not signed off): 31 passed; failed: ir; not applicable: antenna, faults

The command's ir figures equal 1.1's, since the change adds seven small
gates to a top whose drop is set by the partitions' currents. ``make
spread-ir`` in the same clean run reads 1.272% (VDD) and 1.295% (VSS) at the
top against 2.0%, and 1.649% and 1.633% with the partition added against
2.5% (``runs/ir/drop_report.txt``). Every drop figure rests on the fakeram
models and is an estimate.

Against release 1.1:

====================================  ===================  ===================
figure                                1.1                  1.2
====================================  ===================  ===================
setup, partition / top / flat (ps)    +48.9 / +86.3 /      +48.9 / +86.3 /
                                      +42.5                +42.5
hold, partition / top / flat (ps)     +8.7 / +7.9 / +9.7   +8.7 / +8.1 / +9.8
top output ``ahb_hreadyout``, SS      +91.2 ps             +91.0 ps
insertion delay / skew, SS            363.4 / 37.6 ps      363.4 / 37.6 ps
scan chain 10                         174 flops            175 flops, inverting
spare cells used, top                 0 of 130             7 of 130
top power (sign-off)                  354.38 mW            354.37 mW
idle over full load                   9.18%                9.17%
spread-ir, both levels                1.650% / 1.633%      1.649% / 1.633%
masks changed against 1.1             --                   M2 to M5, V1 to V5
====================================  ===================  ===================

The records are ``runs/signoff/1.2/lpm_trie.txt`` and ``lpm_top.txt`` (the
whole runs of ``make signoff``), ``lpm_trie_release.txt`` and
``lpm_top_release.txt`` (the release runs), ``drc_draws.txt``,
``mask_changes.txt`` and ``eco_error_seen_paths.txt`` in the same folder,
which they moved to when release 2.0 was made, ``runs/signoff.csv`` (recorded
by the first), ``views/MANIFEST`` (the hand-off views of
that build), the layout picture (``doc/images/lpm_top.png``), the top's
congestion map and routed pictures (``runs/images/``) and the drop maps
(``runs/ir/``). Release 1.1's records moved to ``runs/signoff/1.1/``.

Release 1.1
-----------

Release 1.1 is the layout of commit ``556a926``, and its records landed in
commit ``23d4972``. The commits after the layout commit up to that one change
only records, documents, the tools' notes and the
manifest, none of which is an input of a flow stage, so the release commit
rebuilds the same layout. The routed DEFs of both levels were equal byte for
byte to those of the whole run on ``9fff6fe``'s layout that the README's
figures were first taken from.

The release was made in a fresh checkout of ``556a926`` with an empty
``build/``, on 8 layout threads, in this order:

#. ``make signoff SIGNOFF_FLAGS=--record``: both levels from the sources to
   GDS with their ECO stages, ``make handoff``, the whole sign-off run of each
   level, the pending figures, equivalence of both final netlists, the own
   checks and the reports. All its steps passed after 4,236 s. A test run of
   ``.ci/run`` in another checkout shared the machine for its first 12
   minutes, which lengthened the run and changed no result.
#. ``make handoff`` once more, which found every view up to date.
#. ``signoff run signoff/lpm_trie.toml -j 8 --release`` and
   ``signoff run signoff/lpm_top.toml -j 8 --release`` on the same build.

=========  ============================  ==================================================
level      release run                   verdict
=========  ============================  ==================================================
lpm_trie   SIGNOFF PASS, 30 checks pass  released, signed off
lpm_top    SIGNOFF FAIL, 30 checks pass  released OPEN: ir alone fails, a fault of the
                                         command's block model
=========  ============================  ==================================================

The release run of the top reads::

  fail drop/VDD: 6.3063 % (at most 2), 44.1 mV at u_trie3 (237.716, 287.682)
  fail drop/VSS: 6.541 % (at most 2), 45.8 mV at u_trie3 (237.908, 287.675)
  SIGNOFF FAIL lpm_top (not signed off): 30 passed; failed: ir

A release run honours no pending row, so the ir item that the whole run
shows as OPEN fails here. The command gives each partition its whole current
at one node at the middle of each strap (``runs/lpm_top_ir.rst``). The stand-in
check, ``make spread-ir`` in the same clean run, reads 1.272% (VDD) and
1.295% (VSS) at the top against 2.0%, and 1.650% and 1.633% with the
partition added against 2.5% (``runs/ir/drop_report.txt``). Every drop figure
rests on the fakeram models and is an estimate.

Against release 1.0:

====================================  ===================  ===================
figure                                1.0                  1.1
====================================  ===================  ===================
setup, partition / top / flat (ps)    +61.3 / +61.8 /      +48.9 / +86.3 /
                                      +54.6                +42.5
hold, partition / top / flat (ps)     +11.3 / +6.5 / +6.3  +8.7 / +7.9 / +9.7
insertion delay, SS                   362.2 ps             363.4 ps
skew, SS                              27.7 ps              37.6 ps
partition worst routed slew, SS       319 ps               276.3 ps (shift)
partition utilization                 52.79%               52.73%
top signal wire on M6 and M7 over     1,953.78 and         0 and 0
the partitions (um)                   703.02
spare cells, partition / top          0 / 0                104 / 130
spread-ir, top (VDD / VSS)            1.265% / 1.292%      1.272% / 1.295%
spread-ir, both levels                1.638% / 1.642%      1.650% / 1.633%
command's ir, top                     6.33% / 6.56%        6.31% / 6.54%
====================================  ===================  ===================

The partition's setup slack fell by 12.4 ps. Its worst path is now
``u_level1.g_walk.node_window[8]`` to ``u_level1.out_mismatch[5]``, and its
placement moved with the corridor repeaters, the spare cells and the moved
straps. The skew rose by 9.9 ps, against the 100 ps limit, because the top's
earliest flops (request registers of ``u_root1``) now arrive at 325.8 ps,
while the partitions' latest registers moved by 1.2 ps.

The records are ``runs/signoff/1.1/lpm_trie.txt`` and ``lpm_top.txt`` (the
whole runs of ``make signoff``), ``runs/signoff/1.1/lpm_trie_release.txt`` and
``lpm_top_release.txt`` (the release runs), ``runs/signoff.csv`` at commit
``23d4972`` (recorded by the first), ``views/MANIFEST`` at that commit (the
hand-off views of that build), and the layout picture
(``doc/images/lpm_top.png``), the top's congestion map and routed pictures
(``runs/images/``) and the drop maps (``runs/ir/``) at that commit.

Release 1.0
-----------

Release 1.0 is the layout of commit ``a646233``. Every later commit up to the
release commit changes only records, documents, the pending list and the
manifest, none of which is an input of a flow stage, so the release commit
rebuilds the same layout.

The release was made in a fresh checkout of ``a646233`` with an empty
``build/``, on 8 layout threads, in this order:

#. ``make signoff SIGNOFF_FLAGS=--record``: both levels from the sources to
   GDS with their ECO stages, ``make handoff``, the whole sign-off run of each
   level, equivalence of both final netlists, the own checks and the reports.
   All its steps passed after 1,907 s.
#. ``signoff run signoff/lpm_trie.toml --release`` and
   ``signoff run signoff/lpm_top.toml --release`` on the same build.

=========  ============================  ==================================================
level      release run                   verdict
=========  ============================  ==================================================
lpm_trie   SIGNOFF PASS, 30 checks pass  released, signed off
lpm_top    SIGNOFF FAIL, 30 checks pass  released OPEN: ir alone fails, a fault of the
           and ir fails                  command's block model
=========  ============================  ==================================================

The release run of the top reads::

  fail drop/VDD: 6.3281 % (at most 2), 44.3 mV at u_trie3 (237.676, 287.682)
  fail drop/VSS: 6.5593 % (at most 2), 45.9 mV at u_trie3 (237.868, 287.675)
  SIGNOFF FAIL lpm_top (not signed off): 30 passed; failed: ir

A release run honours no pending row, so the ir item that the whole run
shows as OPEN fails here. The command gives each partition its whole current
at one node at the middle of each strap (``runs/lpm_top_ir.rst``). The stand-in
check, ``make spread-ir`` in the same clean run, reads 1.265% (VDD) and
1.292% (VSS) at the top against 2.0%, and 1.638% and 1.642% with the
partition added against 2.5% (``runs/ir/drop_report.txt``). Every drop figure
rests on the fakeram models and is an estimate.

The records are ``runs/signoff/1.0/lpm_trie.txt`` and ``lpm_top.txt`` (the
whole runs of ``make signoff``) and ``runs/signoff/1.0/lpm_trie_release.txt``
and ``lpm_top_release.txt`` (the release runs). ``runs/signoff.csv`` and
``views/MANIFEST`` of that build stand at ``8f406a1``.
