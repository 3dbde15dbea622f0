Runs
====

Each row is one run that decided something. Setup (WNS, TNS) is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 25 ps of setup
uncertainty, and hold at the fast corner (FF) with 8 ps, unless the row says
otherwise. Times are in ps and areas in um2. Every figure on a path into or out
of an SRAM rests on the fakeram models, which have a typical view only, and is
an estimate. The records below the table give the report lines, the diagnosis
and the fix.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 8 8 12 8 8 14

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (cells)
   * - lpm_trie
     - first placement at 833 ps
     - detailed place
     - +71.4
     - 0
     - +27.6 (SS, ideal clock)
     - --
     - --
     - 1,058 synthesized
   * - lpm_trie
     - one clock tree for both channels
     - global route
     - -273.7
     - -1,078
     - -82.3
     - 0
     - --
     - --
   * - lpm_trie
     - a tree per channel, SRAM clocks led
     - routed
     - +62.0
     - 0
     - +11.4
     - 0
     - 0
     - --
   * - lpm_trie
     - sign-off 4, final
     - GDS, SIGNOFF PASS
     - +66.1
     - 0
     - +9.5
     - 0
     - 0
     - 1,365.2
   * - lpm_top
     - first placement, provisional partition view
     - detailed place
     - +73.2
     - 0
     - +20.2 (SS, ideal clock)
     - --
     - --
     - 789 synthesized
   * - lpm_top
     - H-tree, trees, routing
     - routed
     - +30.9
     - 0
     - +7.2
     - 0
     - 0
     - 1,470.1
   * - lpm_top
     - sign-off timing and layout
     - GDS
     - +14.5
     - 0
     - +4.7
     - 0
     - 0
     - 1,470.1
   * - lpm_top
     - seven-row via stacks, scan inputs buffered twice
     - GDS, whole sign-off
     - +82.7
     - 0
     - +3.4
     - 0
     - 0
     - 1,459.2
   * - lpm_top
     - M8 pairs by partition rows, staggered bumps (``739b262``)
     - GDS, sign-off timing and layout
     - +30.1
     - 0
     - +5.1
     - 0
     - 0
     - 1,470
   * - lpm_trie
     - strap pairs beside two macro columns, 20% slew margin (``1bdce27``)
     - GDS, sign-off timing and layout
     - +61.3
     - 0
     - +11.3
     - 0
     - 0
     - 1,395.1
   * - lpm_trie
     - clean ``make signoff`` of ``a646233``, fresh checkout
     - GDS, SIGNOFF PASS
     - +61.3
     - 0
     - +11.3
     - 2 tracks
     - 0
     - 1,395.1
   * - lpm_top
     - clean ``make signoff`` of ``a646233``, fresh checkout
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +61.8
     - 0
     - +6.5
     - 4 tracks
     - 0
     - 1,463.5
   * - lpm_trie
     - spare cells and strap pairs moved onto the macro pins, trial ``make signoff``
     - GDS, sign-off
     - +38.7
     - 0
     - +11.2
     - 0
     - 0
     - 1,396.4
   * - lpm_top
     - same trial, partition copies with the moved pairs (``runs/lpm_trie_ir.rst``)
     - GDS, sign-off, drc FAIL (104 M4.S.2)
     - +83.4
     - 0
     - +6.8
     - 0
     - 104
     - 1,501.3
   * - lpm_trie
     - pairs 0.24 um inside the pin ends, scan enable buffer held (``9fff6fe``)
     - GDS, SIGNOFF PASS
     - +48.9
     - 0
     - +8.7
     - 0
     - 0
     - 1,383.5
   * - lpm_top
     - same run, on the views of that partition
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +86.3
     - 0
     - +7.9
     - 0
     - 0
     - 1,506.8
   * - lpm_trie
     - clean ``make signoff`` of ``556a926``, fresh checkout (release 1.1)
     - GDS, SIGNOFF PASS
     - +48.9
     - 0
     - +8.7
     - 0
     - 0
     - 1,383.5
   * - lpm_top
     - clean ``make signoff`` of ``556a926``, fresh checkout (release 1.1)
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +86.3
     - 0
     - +7.9
     - 0
     - 0
     - 1,506.8
   * - lpm_top
     - metal change trials on the 1.1 layout, six taps and layer ranges (``eco_error_seen.rst``)
     - metal change, router check 0
     - +51.1 to +78.1 (flow report)
     - 0
     - +9.4 to +9.6
     - --
     - 0
     - 1,506.8
   * - lpm_top
     - first release build, fresh checkout of ``32c977d``
     - GDS, SIGNOFF FAIL (size, equiv, gatesim: no netlist of the new RTL)
     - +86.3
     - 0
     - +8.1
     - 0
     - 0
     - 1,506.8
   * - lpm_trie
     - clean ``make signoff`` of ``d155e8e``, fresh checkout (release 1.2)
     - GDS, SIGNOFF PASS
     - +48.9
     - 0
     - +8.7
     - 0
     - 0
     - 1,383.5
   * - lpm_top
     - clean ``make signoff`` of ``d155e8e``, the metal change (release 1.2)
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +86.3
     - 0
     - +8.1
     - 0
     - 0
     - 1,506.8
   * - both
     - flat timing, clean run of ``d155e8e``, own check
     - --
     - +42.5
     - 0
     - +9.8
     - --
     - --
     - --
   * - both
     - flat timing, clean run of ``556a926``, own check
     - --
     - +42.5
     - 0
     - +9.7
     - --
     - --
     - --
   * - both
     - flat timing, clean run of ``a646233``, own check
     - --
     - +54.6
     - 0
     - +6.3
     - --
     - --
     - --
   * - both
     - flat timing, extracted, own check
     - --
     - +60.2
     - 0
     - +5.8
     - --
     - --
     - --
   * - lpm_trie
     - release 1.2's RTL at 740 ps, trial (``grade_740.rst``)
     - placed, ideal clock
     - +4.6
     - 0
     - +26.3 (SS, ideal clock)
     - --
     - --
     - 6,829 synthesized
   * - lpm_top
     - release 1.2's RTL at 740 ps, trial (``grade_740.rst``)
     - placed, ideal clock
     - +69.0
     - 0
     - +19.4 (SS, ideal clock)
     - --
     - --
     - 6,038 synthesized
   * - lpm_trie
     - the same trial, sign-off timing alone
     - GDS
     - +30.0
     - 0
     - +8.2
     - 0
     - --
     - --
   * - lpm_top
     - the same trial, sign-off timing alone
     - GDS
     - +48.7
     - 0
     - +4.7 (shift)
     - 0
     - --
     - --
   * - both
     - the same trial, flat timing, own check
     - --
     - +25.8
     - 0
     - +2.6 (shift)
     - --
     - --
     - --
   * - lpm_trie
     - clean ``make signoff`` of ``c07b5b3``, fresh checkout (release 2.0, 740 ps)
     - GDS, SIGNOFF PASS
     - +36.4
     - 0
     - +8.1
     - 0
     - 0
     - 1,412.4
   * - lpm_top
     - clean ``make signoff`` of ``c07b5b3``, fresh checkout (release 2.0, 740 ps)
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +57.0
     - 0
     - +3.2
     - 0
     - 0
     - 1,520.5
   * - both
     - flat timing, clean run of ``c07b5b3``, own check (740 ps)
     - --
     - +31.4
     - 0
     - +5.6
     - --
     - --
     - --
   * - lpm_top_eco1
     - metal revision 1, trial 1: bit 16's NAND2 drives its port
     - changed routing, sign-off timing FAIL (port_buffers)
     - +57.0
     - 0
     - +3.2
     - --
     - 0 (router)
     - no cell added
   * - lpm_top_eco1
     - metal revision 1, trial 2: a spare buffer drives bit 16's port
     - changed routing, sign-off timing and logic PASS
     - +57.0
     - 0
     - +3.2
     - --
     - 0 (router)
     - no cell added
   * - lpm_top_eco1
     - clean ``make signoff`` of ``8939b09``, fresh checkout (release 2.1)
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +57.0
     - 0
     - +3.2
     - 0
     - 0
     - 1,520.5
   * - lpm_top
     - 2.2 base, field pairs fixed, readers free (development build)
     - routed
     - +57.0 (layout)
     - 0
     - +5.8 (layout)
     - 0
     - 0 (router)
     - --
   * - lpm_top
     - 2.2 base, readers fixed after their pairs, bit nets held to M2 (``3a4e92c``)
     - routed, sign-off slack
     - +44.9
     - 0
     - +6.5
     - 0
     - 0 (router)
     - --
   * - lpm_trie
     - 2.2 base, clean ``make signoff`` of ``ef4df48``, fresh checkout
     - GDS, SIGNOFF PASS, equal to 2.0
     - +36.4
     - 0
     - +8.1
     - 0
     - 0
     - 1,412.4
   * - lpm_top
     - 2.2 base, clean ``make signoff`` of ``ef4df48``, fresh checkout
     - GDS, SIGNOFF OPEN (ir, a fault of the command)
     - +44.9
     - 0
     - +6.5
     - 0
     - 0
     - 1,490.0
   * - lpm_trie
     - Vt recovery of ``10b1252`` on the base, stage timing
     - final, not signed off
     - +10.3
     - 0
     - +10.3
     - --
     - --
     - --
   * - lpm_top
     - Vt recovery of ``10b1252`` on the recovered partition's views, stage timing
     - final, not signed off
     - +10.6
     - 0
     - +6.0
     - --
     - --
     - --
   * - lpm_trie
     - register gates, trees on the taps alone (``59eca5a``), register spread 320.5 at SS
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
   * - lpm_trie
     - gates on the trunk beside the west tap
     - ECO
     - -21.4 (pin gate enable)
     - --
     - --
     - 0
     - 0
     - --
   * - lpm_trie
     - pin gate beside the chain pins (``4724dde``), SRAM lead 38.4 to 59.9 and spread 39.3 at SS
     - ECO, routed
     - +0.5 (pin gate enable)
     - 0
     - +8.3
     - 0
     - 0
     - --
   * - lpm_trie
     - RVT cells in the tree list, register spread 52.2 at SS
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
   * - lpm_trie
     - LVT tree swapped to RVT once built, SRAM lead 41.0 to 52.3 and spread 36.5 at SS
     - detailed route
     - +25.2 (layout)
     - 0
     - +10.5 (layout)
     - 0
     - --
     - --
   * - lpm_trie
     - routed lead bias, stage buffers, gate delay cells (``5bd99be``), SRAM lead 40.1 to 48.2 and spread 24.7 at SS
     - final
     - +34.4 (layout)
     - 0
     - +7.9 (layout)
     - 0
     - 0
     - --
   * - lpm_top
     - recover stage at 5 ps of hold on global route
     - routed
     - +42.7 (layout)
     - 0
     - -6.0 (layout)
     - 0
     - 0
     - --
   * - lpm_top
     - tree put back on LVT, recover floor 25 ps (``7b822e6``)
     - final, flat timing
     - +10.2 (flat)
     - 0
     - +5.9 (flat)
     - 0
     - 0
     - --
   * - lpm_top
     - field readers turned, recover holds field nets (``1d6ada8``)
     - final, sign-off timing
     - +30.8
     - 0
     - +4.1
     - 0
     - 0
     - --
   * - lpm_trie
     - release 2.2, first run: ``make signoff`` of ``ff5d45b``, fresh checkout, then release run of ``ca7f173``
     - GDS, SIGNOFF PASS (release run)
     - +16.1
     - 0
     - +8.0
     - 0
     - 0
     - 1,418.7
   * - lpm_top
     - release 2.2, first run: ``make signoff`` of ``ff5d45b``, fresh checkout, then release run of ``ca7f173``
     - GDS, FAIL on ir alone (a fault of the command), released OPEN
     - +30.8
     - 0
     - +4.1
     - 0
     - 0
     - 1,329.3
   * - lpm_trie
     - port drivers out of the Vt lever (``11b4798``)
     - final, sign-off timing
     - +16.1
     - 0
     - +8.0
     - 0
     - 0
     - --
   * - lpm_top
     - same top flow on the partition of ``11b4798``, limit pin ``u_trie2/chain_in[11]`` 91.1% of slew
     - final, ``limit-margin``
     - +28.2 (ECO stage)
     - 0
     - +7.0 (ECO stage)
     - 0
     - 0
     - --
   * - lpm_top
     - ECO stage on the DEF's extraction (``4914659``), engine beat gate delayed by one buffer
     - final, ``limit-margin`` PASS (80.1%)
     - +17.4 (ECO stage)
     - 0
     - +1.2, +5.0 after 30 delay cells (ECO stage)
     - 0
     - 0
     - --
   * - lpm_top
     - launch groups balanced (``e535043``): beat gate two buffers, two free registers one each
     - final, sign-off timing
     - +28.2
     - 0
     - +7.0
     - 0
     - 0
     - --
   * - lpm_trie
     - release 2.2, second run: ``make signoff`` of ``0c0ff9a``, fresh checkout, then release run at ``4705594``
     - GDS, SIGNOFF PASS (release run)
     - +16.1
     - 0
     - +8.0
     - 0
     - 0
     - 1,418.7
   * - lpm_top
     - release 2.2, second run: ``make signoff`` of ``0c0ff9a``, fresh checkout, then release run at ``4705594``
     - GDS, FAIL on ir alone (a fault of the command), released OPEN
     - +28.2
     - 0
     - +7.0
     - 0
     - 0
     - 1,342.0
   * - lpm_trie
     - release 2.2 rebuilt on a new machine: ``make signoff`` of ``7ec078b``, fresh checkout, DEF equal by digest
     - GDS, SIGNOFF PASS (whole run)
     - +16.1
     - 0
     - +8.0
     - 0
     - 0
     - 1,418.7
   * - lpm_top
     - release 2.2 rebuilt on a new machine: ``make signoff`` of ``7ec078b``, fresh checkout, DEF equal by digest
     - GDS, OPEN on ir alone (a fault of the command)
     - +28.2
     - 0
     - +7.0
     - 0
     - 0
     - 1,342.0

Records
-------

* ``lpm_trie_backend.rst``: the partition from placement to its sign-off, with
  the clock-tree split, the SRAM clock lead and the macro-end spacing.
* ``lpm_top_backend.rst``: the top from placement through the H-tree, the
  trees and routing to its first sign-off runs.
* ``lpm_top_ir.rst``: the top's static IR drop, the grid trials and the drop
  maps in ``ir/``.
* ``lpm_trie_ir.rst``: the partition's drop with its own bench, and the strap
  pairs beside the macro columns.
* ``eco_stage.rst``: the ECO stage, on the routed layouts and on injected faults.
* ``eco_checks.rst``: the spare, mask and digest checks of the metal change of
  release 1.2 on its trial, with their failing inputs.
* ``htree_rebuild.rst`` and ``htree_report.txt``: the H-tree rebuilt from the
  floorplan and its tap arrivals.
* ``handoff.rst``: the hand-off views and their checks.
* ``release.rst``: releases 1.0 to 2.2 and the verdict of each level, and
  the whole run of the 2.2 base, which is not a release.
* ``base_22.rst``: the base of release 2.2, its revision field's cells in
  synthesis and layout, and the placement trials that keep every bit net on
  M1 and M2.
* ``field_trial.rst``: a trial flip of field bit 16 on the routed base, and
  again on both release 2.2 layouts, with its masks, frozen check, field
  check and equivalence.
* ``field_diff.txt``: the bench's and model's change against release 2.1's
  patched copies, written by ``tests/field_diff.py`` (``make field-diff``).
* ``power_breakdown.rst``: standard-cell power of the base by class, corner
  and window, and what each recovery lever of the plan can reach.
* ``eco1_revision.rst``: metal revision 1 of the 2.0 top (release 2.1), its
  count, reach, trials, masks and changed paths, with ``eco1_reach.txt``,
  ``eco1_nets.txt``, ``eco1_masks.txt`` and ``eco1_paths.txt`` written by
  release 2.1's ``make eco1-reach``, ``eco1-nets``, ``eco1-masks`` and
  ``eco1-paths``, and the picture ``images/lpm_top_eco1_ahb_cluster.png``
  (``make eco1-picture``), which stay in that release's commit, b836933.
* ``eco1_bench.rst``: the bench and model checks of release 2.1's revision
  field, on the patched RTL and on trial copies with a wrong field.
* ``eco_error_seen.rst``: the metal change of release 1.2, its trials, masks,
  changed paths and the spares that it leaves, with
  ``signoff/1.2/eco_error_seen_paths.txt`` and ``signoff/1.2/mask_changes.txt``,
  written by release 1.2's ``make eco-paths`` and ``make mask-changes``,
  which stay in that release's commit.
* ``drc_draws.txt``: the windows and verdicts of sign-off's DRC draws at the
  latest release (``make drc-draws``), 1.2's in ``signoff/1.2/``.
* ``grade_740.rst``: the 740 ps speed grade, from the trial of release 1.2's
  RTL to the closed layouts.
* ``spare_reach.rst`` and ``spare_reach.txt``: the signals that a fix at each
  spare cluster reads, within reach on the lower layers, before and after
  the clusters were anchored at their pins.
* ``slew_margin.rst``: the 90% margin on routed slew and load at both levels.
* ``recovery_22.rst``: the power recovery of release 2.2, the runs that
  decided its clock trees, recover and Vt stages and field readers, each
  lever's share and the targets missed, with ``power_compare_22.txt`` (``make
  power-compare``) and ``gate_timing_22.txt`` (``make gate-timing``) of the
  release run.
* ``hold_cells.rst``: every cell that a stage inserts for hold, counted by
  stage on release 2.2's layout, the recover stage's list of the buffers
  that it puts back, and its undos that restore nothing.
* ``vt_recovery.rst``: the Vt recovery stage of both levels and its dry runs
  on the global route, with leakage and timing before and after.
* ``over_partition.txt`` and ``over_partition_1.0.txt``: the top's wire over
  the partitions on the release layout and on that of release 1.0.
* ``flat_timing_report.txt``: the flat timing report of the hand-off.
* ``signoff/``: the verdict lines of each whole sign-off run, and
  ``signoff.csv`` the figures that the sign-off command compares.
