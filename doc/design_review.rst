Design review
=============

The plan was reviewed before design work by readers who had taken no part in it
and who worked concrete cases through it. Each row gives a case that failed on
the plan, how severe it was, what changed, and the bench run or layout run that
covers it. Bench runs are named by their ``+test`` argument (see ``tb/README.rst``).
Rows R12 and R13 came from a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An IPv6 table holds 2001::/16, 2002::/16 and two /64 routes under
       2001:db8::/32. The /64 routes need skipped bits under guards. A key
       under 2001::/16 that differs in one guarded bit ended its walk with no
       leaf and took the root fallback, which cannot hold the /16.
     - high
     - A guard mismatch records its position and the walk goes on to a leaf.
       The common-prefix length is limited to that position, and backtracking
       finds the covering prefix. The compiler proves that two backtrack steps
       suffice, or rejects the table and names the leaf.
     - ``guard`` run, model tests on the R1 table and on nesting to depth 5
   * - R2
     - Stream 3 reads level 2 in every cycle, so word A waits in u_trie3. The
       next command's half-0 beat overwrote the staging register, and a mixed
       word was written. The engine also read ``wr_pending`` before the beat
       could have reached u_trie3.
     - high
     - The half-1 beat moves the word into a pending register of its own. The
       engine keeps a pending bit per copy, clears it only after the chain's
       round trip, and sends no beat of a new word until all bits are clear.
     - ``same_copy`` run
   * - R3
     - Three streams idle. A beat for all copies left the top, the engine went
       idle, and the gates of idle partitions closed before the beat reached
       u_trie2. After a reset an idle partition stopped with its reset still
       asserted in its pin register.
     - high
     - Each gate is held open while the engine is busy, while a beat is on the
       chain ahead of its partition, and until four cycles after the
       partition's reset is released.
     - ``one_stream`` run, at the 16-cycle reset minimum with every gate
       closed, with the partition clock check counting the edges at each
       ``u_trie<s>/clk``
   * - R4
     - All four streams request in every cycle. A root write never finds a free
       cycle and every later command ends with ERROR.
     - high
     - While a write waits, each stream leaves one idle cycle in every 128. The
       engine raises a timeout status after 256 cycles and keeps waiting. The
       throughput run carries no writes.
     - ``updates`` run (longest wait), ``timeout`` run
   * - R5
     - A root entry changes from a pointer to a direct next hop while its
       stream is busy. The waiting root write set no pending flag, so the next
       write reused the withdrawn level-1 words, and lookups on the old entry
       walked into the new records.
     - medium
     - A waiting root write counts as pending, and every later write waits for
       it.
     - ``withdraw`` run
   * - R6
     - Stream 2 idle with its gates closed. Its first request met a gated input
       register and was lost, and the enable derived from it never rose.
     - high
     - The input registers and the in-flight tracking run on the free clock.
       The enables are loaded from the request valid at the same edge, so the
       root read is clocked.
     - ``sparse`` run
   * - R7
     - ``hresetn`` fell as a command was issued. The payload was cleared while
       the lookup side was about to capture it. A transfer in the first cycle
       after release was dropped with OKAY by a slave still held by its own
       synchronizer.
     - high
     - ``hresetn`` is synchronous and the slave takes it directly. The payload
       registers have no reset and stay stable until the acknowledge is seen
       low.
     - ``ahb_reset`` run
   * - R8
     - ``rst_n`` fell and the AHB side learnt of it up to 4 ns later, so a
       command in that window ended OKAY. A reset in mid-update left a word in
       one copy only, with no record of it.
     - high
     - The command write waits until the engine captures the command and ends
       with ERROR if the engine is busy or in reset. A sticky status bit records
       every lookup-domain reset.
     - ``lookup_reset`` run
   * - R9
     - The plan took SRAM hold as 13 ps. The Liberty gives 50 ps on every input
       at every corner, so about 900 SRAM inputs per partition miss hold at the
       fast corner by 7 to 32 ps.
     - medium
     - SRAM hold is 50 ps in the budgets. SRAM clocks are taken slightly early
       from the register tree, and delay cells are allowed for hold repair.
     - partition layout at the fast corner, hold-buffer share against 10%
   * - R10
     - Two stacked 84 um macros in a 173 um partition left about 175 east-west
       tracks on M2 and M4 for about 234 nets.
     - high
     - A 15 um corridor between the two macro rows. Partitions of about
       120 x 183 um, and a die of about 311 x 378 um.
     - partition global route, congestion map and overflow in the run records
   * - R11
     - The macros alone draw 192 mW, about 1.6 W per mm2. The first split of
       1.0% in the partition and 1.5% in the top left the top short.
     - medium
     - 0.5% in the partition and 2.0% in the top, each per rail, with bump
       pitch and strap widths derived from the top's current.
     - static IR drop at both levels, added per rail
   * - R12
     - Software moves a root entry to a new subtree and then reuses an old leaf
       word. A lookup that read the old root entry one cycle before the root
       write reads its leaf 16 cycles later. The leaf word was already rewritten
       by then, so the lookup followed the wrong backtrack pointer and returned
       a next hop that neither table holds.
     - high
     - After the last copy of a word is written, the engine stays busy for 27
       more cycles before it sends or applies the next word. A lookup that read
       the old contents has then finished every read.
     - ``withdraw`` run
   * - R13
     - A command issued while a word waits for a stream that reads in every
       cycle was both to end with ERROR and to be held until capture. Held, the
       bus stalled with no end, and software could not read the timeout status.
     - medium
     - The engine captures only when idle. A command while the engine is busy or
       in reset ends with ERROR at once and raises no request, so a command
       write is held only for the capture itself.
     - ``timeout`` run

Review of the speed grade plan
------------------------------

The plan of the 1.35 GHz grade (the specification's section "Speed grade
2.0") was read against the requirements twice: once as first written, which
gave S1 to S4, and once after the trial of release 1.2's RTL at 740 ps
(``runs/grade_740.rst``) had been written into it, which gave G1 to G3.
Each reading hunted faults at the limits, at mode changes and in the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan moved the key window extract into the read cycle, which
       release 1.2 already does. The path it aimed at (``node_window`` to
       ``out_mismatch``, +48.8 ps at 833 ps) was estimated at -44 ps at
       740 ps and -50 ps flat, and depends on the node throughout.
     - high
     - Time release 1.2's RTL at 740 ps before any RTL moves, and close the
       partition alone with at least 7 ps for flat timing. The trial failed
       no group at placement and signed off +30.0 ps in the partition, so no
       work moves across a register.
     - trial timing in ``runs/grade_740.rst``, the partition's sign-off and
       ``flat-timing`` at release
   * - S2
     - The design files claimed 833 ps, so an SDC left slower after a failed
       attempt would still give SIGNOFF PASS and a 2.0 in the README.
     - medium
     - ``period_ns`` and ``target_ns`` of ``clk`` are 0.740 in both design
       files, and the benches take their period from the top's.
     - the command's ``period_ns`` figure in both levels' release records
   * - S3
     - The floorplan scripts sized the partition from the netlist, so growth
       for 740 ps would widen it and move the spine and every pin. The trial
       partition came out 0.054 um wider.
     - medium
     - Outlines, pins and bump map are settings equal to release 1.2's, and
       the partition's cells and taps are budgeted at about 1,720 um2.
     - ``floorplan-compare``, seen failing on a moved pin, and the
       utilization of ``layout-targets``
   * - S4
     - The partition's 30 ps minimum input delay is the station flop's clock
       to output at FF. The trial's repair resized 34 of the 625 top flops at
       the partition boundary.
     - medium
     - The scan stage gives those flops release 1.2's cells and the clock
       tree stage holds them there.
     - ``boundary-flops`` against release 1.2's table, and the hand-off
       comparison of the views with flat hold at FF
   * - G1
     - The plan's own drop figures were to use the SRAM powers scaled to
       1.35 GHz, but ``make spread-ir`` took the locked 1.2 GHz figures for
       the partitions' currents and the root arrays, 24 mW short of 216 mW.
     - medium
     - ``make spread-ir`` takes the scaled powers from a setting of the
       project, for the partition's own run and for the partition currents
       that the top spreads, and its report names the powers it used.
     - ``spread-ir`` and ``runs/ir/drop_report.txt`` at release
   * - G2
     - ``chain_in`` of ``u_trie1`` to ``u_trie3`` is launched by the previous
       partition's own ``beat`` register, whose output had a minimum delay of
       0. An SDFHx1 on LVT or SLVT has 25.5 or 21.8 ps from clock to output
       at FF with the early derate, under the 30 ps that the next partition
       assumes, and the chain pins face each other across the 12 um middle
       channel.
     - medium
     - ``chain_out`` gets a minimum output delay of -22 ps, so that with the
       8 ps hold uncertainty the partition holds each pin 30 ps after its
       clock, whatever Vt its repair chooses.
     - the partition's hold at FF on ``chain_out`` in its sign-off, and the
       write-chain hops of ``runs/flat_timing_report.txt``
   * - G3
     - The plan's fallback moved the skip shift into the node read cycle,
       counting on about 80 ps there that no record gave. The figure is
       +79.3 ps at placement on the SRAM model's typical view. An SS read 20%
       slower than typical takes about 44 ps of it, which leaves too little
       for a shift by up to 15 places.
     - medium
     - The trial's node read slack is recorded as an estimate, and the plan
       drops that fallback. A partition short of 7 ps takes a faster Vt on
       the child index path instead.
     - ``runs/grade_740.rst``

Review of the metal revision plan
---------------------------------

The first plan of metal revision 2.1 put a read-only REVISION register at
0x018. It was read against the requirements and the sources and records of
release 2.0, with faults sought in operation, at the limits and mode
changes, and against the budgets and the ECO rules. The register became a
field of STATUS, and the specification's section "Metal revision 2.1" holds
each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A register at 0x018 that reads 0x00002001 takes the place of the
       default read arm, which returned STATUS there. Read-data bits 0 to 4
       and 13 change, and the slave needs a decode of index 6 from three
       flops and a ``legal`` term on ``ahb_haddr[2]``. That is about nine to
       eleven gates against the nine logic spares of the ``ahb`` cluster, of
       which only the AO22 does not invert and none has three inputs. A later
       revision value would need new gates and cut nets, not jumpers.
     - high
     - The revision goes into STATUS bits 31:16, which read 0 before. Two
       read-data bits take the STATUS read select, and neither the decode
       nor ``legal`` changes. The gates are counted on the 2.0 netlist before
       the ECO stage is written, and a gate beyond the cluster comes from the
       ``engine`` cluster with its reach measured. The plan gives the gates
       and masks of a later change of the field.
     - the ECO stage's report of the spares used, and the plan's count on
       the 2.0 netlist
   * - E2
     - The 2.0 bench reads 0x018 as its unlisted address in three places
       (the register check, the ``ERROR_SEEN`` run and the STATUS write
       right after an ERROR), the model tests read it too, and the register
       model had no such register. A patch whose ``legal`` term let index 6
       through for any size, alignment or alias (a byte read of 0x018, or a
       read of 0x01A or 0x418) would pass the bench and the plan's three
       checks. Equivalence cannot catch it, because its reference is the
       patched RTL.
     - medium
     - With the field in STATUS, 0x018 stays an ERROR address and those
       cases stand. The bench and the register model are patched in
       ``eco/``. Every STATUS read expects the field, and a STATUS write
       with bits 31:16 set leaves them.
     - the ECO configuration's bench, mutants and coverage on the patched
       copies, with the new terms' mutants caught, and the model tests on
       the patched model
   * - E3
     - The frozen hand-off builds ``views/lpm_top`` from the 2.0 top, and
       ``lpm_top.toml`` holds those views to that build within 0.5 ps. The
       change drives read-data ports anew (release 1.2's fix took 128.7 ps
       of setup slack from ``ahb_hrdata[4]``), so release 2.1 would ship the
       Liberty and netlist of 2.0, or the rebuilt check of the 2.0
       configuration would fail.
     - medium
     - The 2.1 top has its own views and ``[[rebuilt]]`` entries under
       ``lpm_top_eco1``, and the manifest lists both tops. ``views/lpm_top``
       stays 2.0's.
     - ``make handoff``, and the rebuilt check of both top configurations
       in ``make signoff``
   * - E4
     - The ``ahb`` cluster's list of signals that a fix reads holds the
       write data, ``access_index``, ``access_write`` and ``phase``, but
       neither the read-data drivers that this fix cuts nor the read select.
       A cut net loses its wires on every layer that it uses (release 1.2's
       trial changed V4 to M7 by removal alone), and the 2.0 cluster has
       write-data wire on M5 at 0 um. A frozen list of the layers above M4
       may leave V4 out.
     - medium
     - The ECO's own reach report measures the cut and read nets with their
       layers on the 2.0 DEF before the masks are fixed. The base's list
       stays as it is, since it places the clusters. The frozen layers name
       M5 to M9 and V4 to V8.
     - the ECO's reach report on the 2.0 DEF, the mask report of the 2.1
       GDS against 2.0's, and the command's frozen check
   * - E5
     - The plan had software tell an older part by the ERROR of a read of
       0x018 and by ``ERROR_SEEN``, which releases 1.0 and 1.1 lack. The
       data of that ERROR read are STATUS, so a 1.1 part would read as base
       release 0x00, metal revision 2.
     - low
     - With the field in STATUS, every older part reads 0 in bits 31:16,
       and a nonzero BCD base release marks release 2.1 and later.
     - the interface guide's register map, and the STATUS checks of the
       patched bench

Review of the power recovery plan
---------------------------------

The plan of release 2.2 (the specification's section "Release 2.2"), with
the revision field folded into the RTL, was read against the requirements,
the earlier findings and the sources and records of release 2.1. Faults
were sought in operation, at the limits and mode changes, and against the
budgets. The plan holds each fix, and the specification's section "Power
recovery" describes the stages that carry it. P4 is covered in the base and
again in the release. The rest are covered by the release 2.2 run, the whole
``make signoff`` run of ``0c0ff9a`` from a fresh checkout with the command's
release runs made at ``4705594`` (``runs/release.rst``). A development
build after the first run of release 2.2, of ``ff5d45b``, found the ECO
stage reading its own session's extraction, which P1's fix had not reached:
it now extracts the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Hold buffers are removed while hold at FF stays met on the layout's
       own extraction, in ``func`` alone. That extraction reads hold a few
       ps kinder than sign-off (the 2.0 top read +6.4 ps at its last stage
       and +3.2 ps at sign-off). The hand-placed ``scan_hold_*`` buffers at
       the partitions' ``scan_in`` hold a per-corner budget that the repair
       cannot see, and FF missed by 2 ps without them. Sign-off and flat
       hold at FF go about 3 ps negative in both modes.
     - high
     - The Vt stage and the ECO stage read the sign-off extraction of the
       routed DEF once per corner and judge hold at FF and SS in both
       modes. The ``recover`` stage runs before routing, so it keeps 16 ps
       of hold at the top where the flow's margin is 5 ps. The scan input
       buffers are outside every lever (T2).
     - the Vt stage's and the ECO stage's hold per mode and corner on the
       extraction read per corner, and flat hold at FF and SS, in the
       release 2.2 run
   * - P2
     - Repair buffers with wide setup slack are removed or downsized,
       though they stand for slew and load. Without the partition's
       corridor repeaters global route read 443.7 ps against the 320 ps
       limit (37 misses), and the ``scan_en`` tree, which ``func`` timing
       does not see, reached 297.6 to 343 ps on a BUFx2 with 31 loads.
       Sign-off's electrical check and ``limit-margin`` fail in shift.
     - high
     - Every removal and downsizing keeps slew and load within 80% of
       their limits at global route and 90% routed, in both modes. The
       corridor repeaters and the ``scan_en`` tree are outside every lever.
     - ``limit-margin`` on both levels, and the limit checks of the
       ``recover`` stage (80%) and the Vt stage (90%) in both modes, in the
       release 2.2 run
   * - P3
     - The clock lever sizes the ``BUFx12`` buffers at the SRAM clock pins
       from insertion, skew and spread alone and loses the SRAM clock lead
       (34.5 to 52.5 ps at SS, 18.5 to 34.9 ps at FF) that the 912 SRAM
       inputs of each partition rest on for their 50 ps hold (finding R9).
       They miss hold at FF by 7 to 32 ps, and delay cells take 3 to 14%
       of cell area against the 10% limit.
     - high
     - The SRAM clock lead at FF and the partition's 30 ps skew bound are
       fixed targets of the clock lever, which is judged by hold at the
       SRAM inputs and the hold-buffer share.
     - the clock tree stage's report of each SRAM's lead and the
       register spread per corner, and ``gate-timing``'s hold at the SRAM
       inputs by launching group, in the release 2.2 run (the base's
       figures in ``runs/gate_timing_base.txt``)
   * - P4
     - Release 2.0's flow unchanged cannot build the field. Synthesis
       keeps registers only, so the unloaded tie of each bit is dropped
       and the constants fold into the read terms as in 2.0, and the ties
       land wherever the placer puts them. The next metal revision again
       needs gates and cuts up to M4 or M5 instead of an M2 change, and tie
       cells in the RTL need a simulation model.
     - medium
     - Keeping, fixing and dont_touch marking of the 32 ties and 16 bit
       nets, and their placement beside the ``ahb`` cluster, are the base's
       one flow change, with the ties' models beside the bench's other
       cell models. A check on the routed DEF finds each bit net joined to
       its tie on M2 and below, with the other tie beside it.
     - ``field-check`` on the routed base, seen failing on four bad
       inputs, and the trial flip of bit 16 with its mask report, frozen
       check and equivalence (``field-trial``, run record "Trial flip of
       revision field bit 16 on the base of release 2.2"), both again on
       the layout of each release 2.2 run
   * - P5
     - The power targets were to be judged against the base in the same
       run. At the 2.2 commits make builds only 2.2 and no routed database
       is committed, so the comparison could not be repeated from the
       release commit, and the base and the recovered layout would both
       read 0x2200 with different masks.
     - medium
     - The base is a development stage, never handed off, with no release
       and no views, and its STATUS value belongs to the recovered layout.
       The recovery's record compares both layouts with the one breakdown
       script of the 2.2 commit, with the base rebuilt by a make target
       from its own commit and shown equal by digest to its recorded build.
     - ``make power-base``, with the base's digests, and ``make
       power-compare``, in the release 2.2 run

A new clock gate for a register enable takes the synchronous reset into
its enable, as the tap gates do, so that a reset clears a register whose
gate would be closed. The idle ratio is reported at SS and 100 C, the
requirements' corner, beside the typical corner at which the project has
judged it.

Review of the recovery targets
------------------------------

The recovery's targets, levers and open RTL (the specification's sections
"Power recovery" and "Register clock gates") were read against the
requirements, the earlier findings, the base's power breakdown and README,
the RTL that the plan opens and the locked limits. Faults were sought in
the measurement and at the limits and mode changes. The plan holds each
fix. T4 is covered at head by the bench and CI, and the rest by the
release 2.2 run (``runs/release.rst``, ``runs/recovery_22.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The engine's new gate must take ``scan_en``, but
       ``lpm_update_engine`` has no such port and the top module was to be
       locked. With the test enable tied off, about 250 engine flops on the
       top's scan chains get an edge only when the shifted data happens to
       open the gate, and scan shift fails.
     - high
     - ``rtl/lpm_top.sv`` is open for the new gates' connections alone,
       and every new gate takes ``scan_en`` on its test enable.
     - ``scan_en`` on the test enable of each of the five gates in the
       RTL, the command's scan and gate-level checks of the top, and
       ``scan-shift`` through every chain, in the release 2.2 run
   * - T2
     - The scan input buffers were kept out of the levers by the name
       ``scan_hold_*``, which no cell carries in the base (only nets do,
       and ``scan_hold_0_0_514`` ends at a repair hold buffer). The rule
       matches nothing, the hold-removal lever takes the buffer, and
       ``scan_in[2]`` into ``u_trie1``, +7.0 ps at FF in the base, goes
       about 2 ps negative.
     - high
     - Every exclusion is found by a walk of the netlist: the scan input
       chains back from each partition's ``scan_in``, the ``scan_en`` tree,
       the clock network and the other sets. A stage stops when a set that
       its level must have comes out empty.
     - the exclusion walk's set sizes in the ``recover`` and Vt stages'
       reports (on the base in run record "Vt recovery runs"), its stop on
       an empty set, and flat hold at FF in ``shift``, in the release 2.2
       run
   * - T3
     - Vt recovery run first and to its full reach pulls the 585 endpoints
       within 100 ps down to the 10 ps guard, and buffer removal and
       downsizing, which carry the top's full-load target, then find no
       margin. Leakage is a small part of full load, so Vt adds almost
       nothing to that target.
     - high
     - The enables, buffer removal, downsizing and the clock lever come
       first, and the ``recover`` stage keeps 25 ps of setup around each
       change at the top. Vt recovery runs last, SLVT first, and stops once
       each level's leakage is 10% below its target at TT and SS.
     - the levers' order (``recover`` and the clock lever ahead of the Vt
       stage) and the Vt stage's stop, with each lever's before-and-after
       figures and the endpoints within 25, 50 and 100 ps, in the release
       2.2 run
   * - T4
     - A stuck-open enable on the chain's pin register ``beat`` changes
       ``chain_out[79:0]`` while the chain is invalid, which the locked
       partition bench does not check, and the engine's chain-origin
       register does the same at a partition input. The command counts an
       output in every cycle, so these mutants survive, and the benches
       stay locked until after release.
     - medium
     - The specification states what each gated register's outputs hold
       while invalid. A check outside the locked benches tests it and
       counts the gated clocks' edges in every window with no table write.
       A survivor of the command's draw is listed with that check, and the
       bench's own test follows after release.
     - ``tb/lpm_enable_check.sv`` in every run of ``make bench`` and CI,
       and ``make enable-faults``, which must see it fail on each of six
       patched copies of the RTL, and the command's mutant draw at both
       levels in the release 2.2 run
   * - T5
     - The 10 ps setup guard treats slack on SRAM paths as real, but the
       SRAM models have a typical view alone, and the SS node read is
       about 44 ps later (finding G3). Cells swapped or downsized to 10 ps
       on those paths pass sign-off on the estimate and would miss at SS by
       about 34 ps.
     - medium
     - Cells on a path that starts or ends at an SRAM pin keep a 54 ps
       guard in every lever, and the record lists those paths.
     - the 54 ps guard of the ``recover`` and Vt stages, and the Vt
       stage's list of swapped cells on SRAM paths with their slack (on
       the base in run record "Vt recovery runs"), in the release 2.2 run

The level stages' 77 held flops hold only because of the workload's data
and have no enable condition, so the partition's register enables are the
write chain's alone and the level stages stay as they are. The pending
word drives 832 of the 912 SRAM inputs of a copy, so the enables are judged
by hold at the SRAM pins for each group of launching registers, and the
clock arrival of each gated group and of the boundary flops is reported
against the window that the port budgets assume (``make gate-timing``).
