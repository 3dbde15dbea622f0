Power recovery of release 2.2
=============================

Release 2.2 recovers standard-cell power on the base of release 2.2 (run of
``ef4df48``, ``runs/power_breakdown.rst``) with the benches locked. This record
gives the runs that decided the flow, in the order the levers run: register
enables, the clock network, buffer removal and downsizing, and Vt recovery.
Development runs were made in scratch builds of the commit named with each
step, from an empty partition or top folder; the figures of the release come
from its whole run (``runs/release.rst``). Clock figures below are measured
the way the breakdown measures them: the middle of each pin's early and late
arrival with the sign-off derates, on the extraction of the routed layout,
read for each corner on its own.

Register enables
----------------

The five gates of the RTL (specification, "Register clock gates") left the
layout with three partition nets and two top nets that had no clock tree: the
tree stage builds trees only on the nets it is given.

.. code-block:: text

   clock: slow corner, 2515 registers, insertion 208.8 to 529.3 ps, mean 276.8 ps, spread 320.5 ps

The partition's tree stage now takes each gate off its tap, drives it from the
trunk, and builds the trees behind the gates in the same call as the two tap
trees, so that the builder balances them. With the gates beside the west tap
the pin gate's enable, which comes from ``chain_in[80]`` late in the cycle,
missed setup after routing:

.. code-block:: text

   eco: left: setup -21.4 ps at u_write.u_beat_gate.u_icg/ENA in mode func at slow

The pin gate therefore stays beside the chain pins, where its enable path is
short, and the staging and word gates stand beside the west tap. At the top
the engine's two gate nets join the stream gates' nets in the first tree call.

Clock network
-------------

Routed, the first balanced gated tree kept the partition's spread and SRAM
lead only on the placement estimate. Routed, the pin gate's registers came 13
to 25 ps ahead of the others and the west SRAMs, which the stage had moved to
the tap net, led by 59 to 60 ps:

=====================================  ==============  ==============  ==============
figure, routed partition               base            first gated     this flow
=====================================  ==============  ==============  ==============
SRAM lead at SS                        36.4 to 49.9    38.4 to 59.9    40.1 to 48.2
SRAM lead at FF                        21.3 to 33.9    23.5 to 35.0    23.6 to 32.1
register spread at SS                  30.1            39.3            24.7
register spread at FF                  18.1            25.5            11.7
pin gate enable setup at SS (ECO)      (no gate)       +0.5            +34.4 (worst)
=====================================  ==============  ==============  ==============

Routed, a macro fed from a tap, with or without a stage buffer, led its
placement estimate by 8 to 11 ps, and one fed from a branch trailed it by 4 to
6 ps. The stage now judges each macro's lead with that bias, tries a BUFx4f,
BUFx6f or BUFx12 stage in front of a tap-fed macro, and keeps the trial whose
lead comes nearest 43.5 ps. Two BUFx4f delay the pin gate's clock and one the
staging gate's, inserted after the trees are built.

At the top the recover stage's incremental routing brought one revision field
bit net (bit 26) back on V2 and M3, because its reader's bit pin lay at the
reader's far side and the reader's other pins' access vias stood on the bit
net's M2 track. Each reader whose bit pin lies in its far half is now
mirrored, and the recover stage holds the field's and the H-tree's nets to
their layers as the global route does: 16 of 16 bit nets on M1 and M2.

Three changes of the trees' cells were tried for leakage and full load:

* RVT cells in the partition's tree list: the tree stage read 52.2 ps of
  spread at SS (11.6 ps with LVT) and an insertion of 282 ps. Left.
* The LVT tree swapped to RVT once built: routed spread 36.5 ps at SS and
  SRAM leads of 41.0 to 52.3 ps at SS and 19.4 to 27.2 ps at FF, outside the
  base's range, for a fourth of the tree's leakage. Left.
* Smaller partition tree buffers (BUFx6f, BUFx8, BUFx12f for BUFx12, BUFx12f,
  BUFx16f): 156 tree cells for 97, and the tree drew 1.874 mW against 1.835
  mW at the tree stage (typical corner, vectorless). Left, since the tree's
  power is that of its wires and pins.

The top's tree builder took SLVT twins of the listed LVT buffers for 123 of
its 186 cells, which drew 5.81 of the top's 14.36 uW of leakage at TT. The
top's tree stage now puts them on LVT before the centre tap is balanced
against the partitions.

Buffer removal and downsizing
-----------------------------

Judged at global route, the ``recover`` stage saved 0.1% of the partition's
power and 5.1% of the top's (its own reading at the base's activity), so it
runs at the top alone. Its first routed top read hold -6.0 ps where the stage
had kept +5 ps (``req2_key[40]`` through a removed rebuffer into
``u_root2``): global route reads hold about 11 ps kinder than the extraction.
The top's stage keeps 16 ps of hold at global route. On the LVT tree the
top's leakage already lies below the Vt stage's stop, so the top's stage now
spends setup down to 25 ps around a change instead of 40.

Vt recovery
-----------

The ``vt`` stage runs on the ECO's database and the sign-off extraction of its
DEF. In the partition it swapped 132 SLVT cells to LVT and 369 LVT cells to
RVT, and stopped with every cell that had room swapped, short of its SS stop
(its own reading 25.4 uW against 21.8 uW): 259 LVT and 28 SLVT cells would
have taken their own or their drivers' path under 10 ps. At the top the LVT
tree already put leakage below the stop (10.0 uW TT and 75.2 uW SS as the
stage reads them, against 12.7 and 87.9), so it swapped nothing in the
first run (one cell in the second). The ECO stage now reads the extraction
once per corner, as the Vt stage does, and since the second run extracts
the routed DEF itself.

The Vt stage times the top with the typical corner loaded beside the two
sign-off corners, and in the first run read the top's worst setup at
+5.8 ps where sign-off read +30.8 ps: the layout tool's reading of the port
budgets' reference register moves with the corners loaded (see the README's
weaknesses). It swapped no top cell then, so the reading decided nothing.

Standard-cell power, base and the first run of release 2.2
----------------------------------------------------------

The figures come from ``make power-breakdown`` on the development build of
``ff5d45b``, whose routed DEFs, netlists and extractions are equal by digest
to the first run's (``runs/release.rst``), with each window's activity
simulated on those netlists. The base's figures are those of its own run
(``runs/power_breakdown.rst``). ``make power-compare`` puts the two
breakdowns side by side; ``runs/power_compare_22.txt`` now holds the second
run's comparison, whose figures the section "After the first run" gives. Every figure is an
estimate on the SRAM models and the kit's views.

=============================  =========  =========  =========  =========  ==========  ==========
figure                         partition  partition  top        top        all         all
                               base       2.2        base       2.2        base        2.2
=============================  =========  =========  =========  =========  ==========  ==========
full load, TT (mW)             8.537      7.896      11.561     10.369     45.710      41.952
idle, TT (mW)                  0.005      0.003      3.999      3.116      4.018       3.129
leakage, TT (uW)               4.13       2.62       23.48      12.77      40.01       23.26
leakage, SS (uW)               38.14      28.77      158.79     92.75      311.36      207.83
leakage, FF (uW)               2.54       1.62       14.82      7.94       24.96       14.40
idle over full load, TT        --         --         --         --         8.79%       7.46%
idle over full load, SS        --         --         --         --         9.63%       8.11%
idle over full load, FF        --         --         --         --         8.70%       7.40%
=============================  =========  =========  =========  =========  ==========  ==========

Each lever's own share, read from the rows of the two breakdowns at TT full
load (the levers were not run one at a time, so a row's change is put on the
lever that touches its cells):

=============================  ===============================  ===============================
lever                          partition (one copy)             top's own cells
=============================  ===============================  ===============================
register enables               write chain's clock pins 0.478   engine's clock pins 0.426 to
                               to 0.018 mW                      0.054 mW
clock network                  tree buffers 2.230 to 1.998 mW   tree buffers 2.735 to 2.643 mW,
                                                                leakage 5.83 to 0.70 uW
buffer removal, downsizing     not run (0.1% at global route)   repair buffers 2.235 to 1.036
                                                                mW, hold buffers 0.350 to 0.347
Vt recovery                    leakage 4.13 to 2.62 uW TT,      nothing swapped
                               38.14 to 28.77 uW SS
=============================  ===============================  ===============================

The ``func`` endpoints within 25, 50 and 100 ps of zero at SS, flat across
both levels (base 0, 47 and 585) are 177, 323 and 982 after the recovery.
The partition's Vt stage read its own endpoints at 0, 5 and 222 before and
43, 80 and 332 after its swaps; the top's recover stage read 0, 2 and 313
before and 0, 23 and 222 after on the global route.

After the first run
-------------------

The figures above are those of the release's first run, of ``ff5d45b``. It
missed ``limit-margin`` on one top pin and put the chain origin 27.5 to
31.0 ps ahead of ``u_trie0``'s registers. Three fixes of the layout flow were
judged on development builds of their commits, each rebuilt from the partition's
ECO stage or the top's synthesis, and then made in the release's second run,
of ``0c0ff9a`` (``runs/release.rst``), with a fourth that sorts the
hand-off constraints' derate lines (``c2e7710``):

* The partition's port drivers left the Vt lever (``11b4798``): the stage
  swapped 377 cells where it had swapped 442, and read the partition's own
  leakage at SS at 25.78 uW against 25.45 uW. The top laid out on that
  partition passed its ECO stage with no limit miss (setup +28.2 ps, hold
  +7.0 ps on its own session's extraction) and still failed
  ``limit-margin``, now at ``u_trie2/chain_in[11]`` (291.5 of 319.9 ps at
  SS, 91.1%), a net of 186 um from ``load_slew5116`` in the top to the
  partition pin. The ECO stage's own extraction of the database read that
  pin at 261.3 ps.
* The ECO stage extracts the routed DEF (``4914659``). On the next build
  it read the top's setup at +17.4 ps and hold at +1.2 ps and mended the
  hold with 30 delay cells; ``limit-margin`` passed (worst 80.1%).
* The top's tree stage balances its launching registers group by group
  (``e535043``). With one buffer ahead of the beat gate (an aim of 10 ps)
  the chain origin read +1.3 to +3.0 ps behind ``u_trie0``'s mean at SS but
  -11.2 to -9.0 ps at FF; with the aim at 25 ps two buffers put it at +31.7
  to +32.8 ps at SS and +8.2 to +9.4 ps at FF. That build's ECO stage found
  nothing under its margins, and sign-off timing read +28.2 ps of setup and
  +7.0 ps of hold at the top, flat timing +10.1 ps and +5.7 ps.

Power in the second run (``runs/power_compare_22.txt``): the partition's
full load 7.899 mW and leakage 2.69 uW at TT and 29.46 uW at SS, the top's
10.374 mW, 11.40 uW and 83.62 uW, both levels' 41.970 mW, 22.16 uW and
201.47 uW; idle 3.286 mW, 7.83% of full load at TT. The port drivers cost
the partition 0.69 uW at SS; the top's new layout leaks 9.1 uW less at SS
than the first run's, which brings both levels' leakage at SS under its
target. 12 of the 15 targets are met.

Targets missed
--------------

Four targets of the plan were missed in the first run, each after the
attempts below; in the second run the third of them is met (201.47 uW) and
the other three stand at 29.46 uW, 7.899 mW and 41.970 mW:

* Partition leakage at SS, 28.77 uW against 25.43 uW. The Vt stage swapped
  every cell with room above its 10 ps guard; an RVT tree built from RVT
  cells spread 52.2 ps; the LVT tree swapped to RVT once built spread 36.5
  ps and put the SRAM lead outside the base's range. The partition's LVT
  tree (0.50 uW of the 2.62 uW at TT) and the cells on paths within 10 ps
  (flat setup +6.7 ps) hold the rest.
* Partition full load, 7.896 mW against 7.683 mW. The write chain's gates
  took 0.46 mW of clock pin power and its gated tree buffers; the recover
  stage would take 0.1% (judged at global route); smaller tree buffers drew
  more (1.874 mW against 1.835 mW at the tree stage). The level stages'
  1,574 flops a copy load in every cycle and draw 3.33 mW on their clock
  pins, and they have no enable condition.
* Both levels' leakage at SS, 207.83 uW against 207.57 uW, which is four
  times the partition's miss less the top's margin.
* Both levels' full load, 41.952 mW against 41.139 mW, which is four times
  the partition's miss, since the top keeps its own target (10.369 mW
  against 10.405 mW).

What was not run
----------------

* No lever was run alone to its own full-load figure; the lever table puts
  each row's change on the lever that touches its cells.
* The recover stage's and the Vt stage's power readings rank changes on a
  flat activity; only the breakdown uses the bench's activity.
