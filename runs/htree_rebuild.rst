H-tree rebuilt from the floorplan
=================================

The top's clock H-tree is built by ``flow/top/htree.tcl`` from the clock port,
the partition clock pins, the clock gates and the root arrays' clock pins,
all found by query. ``make htree-report`` (``flow/top/htree.mk``) rebuilds it
twice from the top's floorplan database, ``build/lpm_top/floorplan/lpm_top.odb``,
which holds no clock tree. Each run copies that database into its own folder
(``build/htreework/first`` and ``build/htreework/second``) and runs the flow's
own stage rules from it: scan swap, global and detailed placement, the H-tree
and the clock tree, on four threads. A tap session
(``flow/top/htree_report.tcl``) then reads each run's clock tree database and
the routed top with its extracted SPEF, and ``flow/top/htree_report.py``
compares the two runs and writes ``runs/htree_report.txt``. You can compare
the runs alone with ``make htree-compare``.

Below the taps, the clock tree stage builds the trees of the root cluster
tap, the stream gates and ``hclk``. The partitions' own trees are not built
again. Their clock tree delay is read from the partition's slow and fast
timing views at the slew at each tap, so a partition's latest register is
placed at the tap's arrival plus the view's longest clock tree path.

Results
-------

The figures are late arrivals of the rising edge of ``clk`` in ps. Rebuilt is
the first run after its clock tree stage, with wires estimated from the
placement. Routed is ``build/lpm_top/final`` with its extracted SPEF, the
partitions taken by their views as in the rebuild. Flat is the ``clock-targets``
check, which times both netlists with both SPEFs and sees every partition
flop.

==============================  ===============  ===============  ===============  ======
figure                          rebuilt          routed           flat             target
==============================  ===============  ===============  ===============  ======
SS partition taps               175.6 to 176.6   165.9 to 167.8   165.6 to 167.5   --
SS partition tap spread         0.9              1.9              1.9              25
SS root cluster tap             116.5            104.1            --               --
SS top ``clk`` flops            352.0 to 381.7   332.4 to 362.7   332.4 to 362.7   --
SS latest partition registers   371.6 to 372.9   361.8 to 363.8   375.3 to 377.3   --
SS insertion delay              381.7            363.8            377.3            595
SS skew                         29.7             31.4             44.9             100
FF partition taps               113.0 to 113.5   96.3 to 97.9     96.0 to 97.6     --
FF partition tap spread         0.5              1.6              1.6              25
FF root cluster tap             77.0             63.2             --               --
FF top ``clk`` flops            216.6 to 246.0   195.5 to 228.0   195.5 to 228.0   --
FF latest partition registers   237.1 to 237.7   220.3 to 222.0   230.3 to 231.9   --
FF insertion delay              246.0            228.0            231.9            595
FF skew                         29.4             32.5             36.5             100
==============================  ===============  ===============  ===============  ======

Every target is met at both corners in all three. The two runs wrote the
same figures and the same DEF at every stage, and each DEF is also equal to
the one of the flow's own stage in ``build/lpm_top``, although the flow runs
placement and the clock tree on eight threads. The report reads::

  htree  flow/top/htree.tcl       none
  cts    flow/top/clock_tree.tcl  '-threads 4' for '-threads 8'

These rows compare the command lines that ``make -n`` gives for the flow's
stages and for the first run's. Only the folder and, for the clock tree
stage, the thread count differ.

The placement estimate reads every partition tap 8 to 10 ps later than
extraction at SS and 15 to 17 ps later at FF, and the root cluster tap 12 to
14 ps later. The four taps move together within 2 ps, so the spread grows by
only about 1 ps after routing. The estimate gives a safe insertion delay at
both corners (381.7 against 377.3 ps flat at SS).

The partition's timing view reads the latest partition register 10 to 14 ps
earlier than the flat timing, which sees every partition flop on the
partition's own extracted wires. The rebuilt and routed skews therefore fall
short of the flat one (44.9 ps at SS). The clock tree stage balances the top
registers that talk to the partitions to the view's delay, so the same gap
lands on the boundary paths. Hold into the partitions at FF stays positive in
the flat timing (11.6 to 19.6 ps in functional mode).

H-tree on the bare floorplan
----------------------------

The H-tree stage was first run by hand on the floorplan database itself. Its
legalization then moved every unplaced standard cell along with the new
buffers, and the H's cells ended up near the centre of the die::

  htree: clock_entry (BUFx16f_ASAP7_75t_L) at 152.172 197.640 um
  htree: u_trie_gate3.u_icg (ICGx2_ASAP7_75t_R) at 176.958 283.770 um
  htree: partition taps spread 95.3 ps at the slow corner
  Error: htree.tcl, 280 htree: the partition taps spread over 95.3 ps at the slow corner, over 25 ps

The entry buffer belongs at 0.486 um on the west edge. The script's own
spread check stopped the run. The flow's placement stages therefore run
first in each rebuild. They build no clock tree, and the H-tree stage still
finds 605 sinks on ``clk`` itself.

What was checked and what was not
---------------------------------

``make htree-compare`` was seen to fail on a copy of the second run with one
tap arrival changed by 1 ps. It also failed once for a real cause, when the
flow's floorplan was rebuilt between the copies of the first and the second
run, and passed once both runs had started from the same database. ``make
htree-report`` failed with a tap spread limit of 0.5 ps, which the rebuild
misses at SS and the routed top at both corners.

The partitions' internal register spread is not in their views, so the
rebuild and the routed session read skew from the top's flops and each
partition's latest register. The flat check covers every flop. The root
arrays' clock pin arrivals rest on the SRAM model's pin capacitance and are
estimates. The rebuild uses the partition views in ``build/lpm_trie/views``
as they stand. No sign-off figures were compared.
