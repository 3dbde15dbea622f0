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
placed at the tap's arrival plus the view's longest clock tree path. That
path ends at the partition's latest clock pin, which is an SRAM's, and
carries no derate, so it is not the latest flop that flat timing reports.
The views are now written from the extraction of the partition's routed DEF,
which put every boundary arc within 0.8 ps of flat timing, apart from the
scan enable's hold in shift mode, as the section on the partition's timing
views below gives.

Results
-------

The figures come from ``make signoff`` in a fresh checkout of commit
``a646233``, which runs ``make htree-report`` after the sign-off runs. They
are late arrivals of the rising edge of ``clk`` in ps. Rebuilt is the first
run after its clock tree stage, with wires estimated from the placement.
Routed is the routed top with its extracted SPEF, the partitions taken by
their views as in the rebuild. Flat is the ``clock-targets`` check of the
same run, which times both netlists with both SPEFs and sees every partition
flop.

==============================  ===============  ===============  ===============  ======
figure                          rebuilt          routed           flat             target
==============================  ===============  ===============  ===============  ======
SS partition taps               176.0 to 176.9   165.4 to 166.8   165.0 to 166.4   --
SS partition tap spread         0.9              1.4              1.4              25
SS root cluster tap             116.5            104.5            --               --
SS top ``clk`` flops            351.9 to 380.5   334.5 to 362.2   --               --
SS latest partition registers   369.3 to 370.7   358.9 to 360.2   --               --
SS insertion delay              380.5            362.2            362.2            595
SS skew                         28.6             27.7             27.7             100
FF partition taps               113.2 to 113.6   95.9 to 96.9     95.5 to 96.5     --
FF partition tap spread         0.5              1.0              1.0              25
FF root cluster tap             77.0             63.2             --               --
FF top ``clk`` flops            219.4 to 246.1   199.5 to 229.3   --               --
FF latest partition registers   235.5 to 236.1   218.3 to 219.2   --               --
FF insertion delay              246.1            229.3            229.3            595
FF skew                         26.7             29.8             29.8             100
==============================  ===============  ===============  ===============  ======

Every target is met at both corners in all three. The two runs wrote the
same figures and the same DEF at every stage, and each DEF is also equal to
the one of the flow's own stage, although the flow runs placement and the
clock tree on eight threads. The report reads::

  htree  flow/top/htree.tcl       none
  cts    flow/top/clock_tree.tcl  '-threads 4' for '-threads 8'

These rows compare the command lines that ``make -n`` gives for the flow's
stages and for the first run's. Only the folder and, for the clock tree
stage, the thread count differ.

The placement estimate reads every partition tap 10 to 11 ps later than
extraction at SS and 17 ps later at FF, and the root cluster tap 12 to 14 ps
later. The four taps move together within 2 ps, so the spread grows by only
about 0.5 ps after routing. The estimate gives a safe insertion delay at both
corners (380.5 against 362.2 ps flat at SS).

The report's commit line reads "with changes not yet committed" because the
run had just renewed ``runs/signoff.csv`` with ``--record``. No other file
differed from the commit.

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

Partition timing views
----------------------

The views of the run above were timed on an extraction of the partition's
routed database as it is read back, which lacks the router's patches. They
read the partition's clock tree 3 to 4 ps early, so the top timed the
partition's outputs 3.7 to 5.1 ps early and its hold checks 3.4 to 5.2 ps
short against flat timing, while the latest partition registers in the
table above agreed with flat timing at SS. The views now read the SPEF of the
routed DEF, as flat timing and sign-off do. The hand-off record, section
Partition views against flat timing, gives the figures by port group, and
``make handoff`` now compares every partition pin against flat timing.

The top was built again on the new views (``make finish-top`` in the same
``build/``). The partitions' registers now sit 3.5 ps later behind their
taps, so the clock tree stage needs a fourth delay buffer of about 20 ps on
the centre tap to bring the top's registers that talk to the partitions up
to them::

  cts: the top's registers that talk to the partitions at 301.0 ps, the partitions' at 373.5 ps
  cts: centre tap delayed by 3 buffers, the top's registers at 360.2 ps
  cts: centre tap delayed by 4 buffers, the top's registers at 380.0 ps

The rest of the top's tree moved with it. Figures are in ps. Before is the
run above, and after is the rebuilt top with its own flat timing
(``make flat-timing clock-targets``) and sign-off's ``slack`` check
(``signoff run signoff/lpm_top.toml --only slack --out build/so_slack``).

==================================  ==============  ==============
figure                              before          after
==================================  ==============  ==============
SS partition taps, routed           165.4 to 166.8  163.1 to 164.2
SS latest partition registers       358.9 to 360.2  360.0 to 361.4
from the views, routed
SS latest partition flops, flat     359.2 to 360.5  356.8 to 358.3
SS insertion delay, flat            362.2           379.2
SS skew, flat                       27.7            37.9
SS tap spread, flat                 1.4             1.0
FF latest partition registers       218.3 to 219.2  220.3 to 221.0
from the views, routed
FF latest partition flops, flat     221.3 to 222.2  219.2 to 219.9
FF insertion delay, flat            229.3           238.8
FF skew, flat                       29.8            34.7
FF tap spread, flat                 1.0             0.5
top setup slack, flow report        +55.5           +27.0
flat setup slack, SS                +54.6           +27.0
flat hold slack, FF                 +6.3            +5.2
sign-off ``slack``, setup and hold  +61.8, +6.5     +39.0, +4.6
==================================  ==============  ==============

Every target is still met. The setup loss is inside the root cluster, from
``u_root0.entry[19]`` to ``u_root0.lookup_index[8]``, whose launch and
capture clocks are now 48 ps apart. ``make htree-report`` was not run again,
so ``runs/htree_report.txt`` still holds the run above.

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
as they stand.
