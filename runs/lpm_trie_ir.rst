Partition static drop with its own bench
========================================

The partition's sign-off bench became its own port-level bench
(``tb/trie_tb.sv``) at commit ``9c3aa70``. Its workload fills every table and
then sends a lookup in every cycle, so sign-off's power check reads 76.6 mW for
the partition, where the top's bench gave 63.0 mW. On the landed layout the
partition then missed its 0.5% share. The clean run of ``4d12efa``
(``make signoff`` from a fresh checkout) ended::

  fail drop/VDD: 0.59143 % (at most 0.5), 4.14 mV at sram_clock_buffer1598 (78.408, 83.7)
  fail drop/VSS: 0.77714 % (at most 0.5), 5.44 mV at load_slew1849 (77.49, 183.33)
  SIGNOFF FAIL lpm_trie (not signed off): 27 passed; failed: ir

Every figure here rests on the fakeram models and the stated macro powers,
and is an estimate.

Cause
-----

Both worst nodes lie in clusters of buffers and clock buffers against the
pins of a macro column, in the row pieces that start at the halo. The regular
strap pairs stand every 5.4 um from the core's edge, so in the east logic
channel the first pair is 4.4 um from the row start (77.15 um against a pair
at 81.51 um) and in the west channel 4.0 um. The rails of those row pieces
are 0.018 um wide, and the current of a dozen buffers at the pins runs along
them to that pair.

Trials
------

Each trial rebuilt the grid with ``pdngen`` on a copy of the routed partition
and ran the partition's spread analysis (the same solver and model as the
sign-off check, which it matched to the digit) at the powers of the failing
run, 76.6 mW.

===================================================================  ========  ========  ============================
trial                                                                VDD       VSS       after rebuilding the layout
===================================================================  ========  ========  ============================
landed grid, 21 pairs at 5.4 um                                      0.591%    0.777%    --
a pair 0.3 um clear of the halo beside every macro column (4 pairs)  0.252%    0.250%    setup +47.0 ps, 18 slew misses
a pair 2.5 um clear of the halo where no regular pair is near (2)    0.318%    0.395%    setup +61.7 ps, 3 slew misses
the same, repair with a 20% slew and load margin                     --        --        setup +56.3 ps, 2 slew misses
===================================================================  ========  ========  ============================

A pair right at the halo stands in front of the macro pins, whose M4 wires
then cannot change layer before its via column, and the rebuilt layout left
18 slew misses. At 2.5 um the pins keep their escape, and the regular pattern
already has a pair within reach of the other two channel ends. Repair at
global routing now keeps a 20% slew and load margin, because the routed wires
came out longer than the global route foresaw. The ECO stage mends the two
slews that remain (3 changes in 2 rounds), so the routed database it hands on
has none.

Result
------

The partition was rebuilt with the last design at ``1bdce27``. Sign-off's
timing and layout groups (``--only timing,layout``) on it read::

  PASS  ir           2 of 2 items passed
  figures: ... power_mw=76.735 ... setup_slack_ns=0.061318 hold_slack_ns=0.011263

and the spread analysis of that run reads 0.373% on VDD and 0.350% on VSS.
The top, rebuilt on the new partition, reads 1.265% and 1.292% at the top and
1.638% and 1.642% with the partition added. The clean run that counts is in
``runs/signoff/``, and ``runs/ir/drop_report.txt`` holds its figures.
