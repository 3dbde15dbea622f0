Witherite-LPM integration notes
===============================

Witherite-LPM is handed to chip integration as one hardened subsystem,
``lpm_top``, of 292.086 x 379.62 um in ASAP7. It answers four longest-prefix
lookups per cycle on a 1.35 GHz lookup clock (740 ps) and takes table updates over a
32-bit AHB-Lite slave on a 500 MHz clock. It contains four copies of the
hardened partition ``lpm_trie`` (``u_trie0`` to ``u_trie3``, one per stream)
in its corners and four root arrays in a vertical spine between them. The
chip carries eight subsystems, so it holds 32 copies of the partition.

This guide describes release 2.2. Its partition is signed off (the release
run ends SIGNOFF PASS with 30 checks passed). The subsystem is not signed
off, because the top's drop check stays open as a fault of the command,
which gives each partition its whole current at one node. Every other check
of the top passes, and the project's own drop analysis, which stands in for
the command's, keeps both rails within their shares (see `Power and
drop`_). Release 2.2 keeps release 2.0's floorplan, pins, budgets and clock
plan. Every figure below is release 2.2's, except where it names another
release. Release 2.2 adds register clock gates in the write path (the
specification's section "Register clock gates" describes them), so a
partition's ``chain_out[79:0]`` holds its last beat while ``chain_out[80]``
is low. Every project check passes except ``spare-reach``,
which is new in release 2.0 (see `Spare cells`_). Both levels were rebuilt at
740 ps from a fresh checkout for these figures, each with an ECO stage after
detailed routing. Each figure below names the run that it comes from (see
`Runs quoted`_). Every figure that rests on the fakeram SRAM models, which
have a typical view only, is an estimate, and `Estimates`_ lists them.

You get the same views of ``lpm_trie`` and ``lpm_top``: the GDS, the gate
netlist with its scan chain table, SPEF for the slow, typical and fast
corners, the abstract (LEF), slow, typical and fast timing views (Liberty),
and functional and scan shift constraints (SDC). ``make handoff`` writes them
under ``build/handoff/<level>/``. The text views of a release are committed
under ``views/``, and ``views/MANIFEST`` gives the size and SHA-256 digest of
every view. The constraints are written by ``write_sdc`` from the final layout and
read in a plain timer without the sign-off command, where they give exactly
the worst slack of the project's own constraints. One set of RC rules serves
every corner, so the three SPEF files of a level are the same.

Release 2.1 changes the top in its metal layers alone, to add a revision
field to STATUS. The 2.1 top keeps the outline, pins, pin order and port
budgets of the 2.0 top, so the chip floorplan does not change. Its netlist
and timing views differ from 2.0's because two read-data ports are driven
anew. The partition's views are release 2.0's. The views of both tops
stand in release 2.1's commit, ``b836933``, under ``views/lpm_top`` (2.0)
and ``views/lpm_top_eco1`` (2.1).

The sources are release 2.2, a new layout of both levels that recovers
standard-cell power at the same grade, with views of both levels under
``views/`` (the partition's view is new in 2.2). Its base, a stage of
development, was never handed off and has no views. For your floorplan,
release 2.2 keeps
what the 2.1 top has: the outline, pins, pin order and bump map of release
1.2 (``make floorplan-compare``), the port budgets, the partition's outline
and pins, and the cells of the 625 boundary flops (``make
boundary-flops``). Every mask changes, and STATUS reads 0x2200 in bits
31:16 (see `Register map and update rules`_).

The partition, accepted for reuse
---------------------------------

This part lets you place ``lpm_trie`` in a parent of your own without
reading its scripts. Pin and strap places are in um in the partition's own
(R0) view, from its south-west corner.

Outline and orientations
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 110.16 x 183.87 um (class BLOCK). Its lookup pins lie on the
east edge and its chain and scan pins on the south edge, so the top turns
each copy to put the lookup pins on the spine and the chain pins on the
middle channel:

=========  ========  ===========  ===================  ============================
instance   quadrant  orientation  DEF orientation      placed in the top at (um)
=========  ========  ===========  ===================  ============================
u_trie0    NW        R0           N                    (9.072, 195.744)
u_trie1    SW        MX           FS                   (9.072, 0.042)
u_trie2    SE        R180         S                    (181.896, 0.042)
u_trie3    NE        MY           FN                   (181.896, 195.744)
=========  ========  ===========  ===================  ============================

Use only these four orientations. A turn by 90 degrees would put the M4 pins
on a north or south edge, where the horizontal M4 tracks cannot reach them.
Move each origin by less than one track (0.048 um) so that the M4 pins land
on your M4 tracks and the M5 pins on your M5 tracks, as the top's floorplan
script does.

Pins
~~~~

Every pin is a 0.024 x 0.084 um shape on a track at the edge. Bits of one
bus are spread evenly over the range given.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - group
     - edge
     - layer
     - place along the edge (um)
   * - lookup inputs ``lk_in_valid``, ``_key``, ``_tag``, ``_state``,
       ``_index``, ``_pos``, ``_next_hop``, ``_hit`` (100 bits)
     - east
     - M4
     - y 93.852 to 180.492
   * - lookup outputs ``lk_out_valid``, ``_hit``, ``_next_hop``, ``_tag``
       (26 bits)
     - east
     - M4
     - y 85.548 to 90.348
   * - clock ``clk``
     - east
     - M4
     - y 91.932
   * - reset ``srst_n``
     - east
     - M4
     - y 91.164
   * - write chain ``chain_in[80:0]`` and ``chain_out[80:0]``, in and out
       bits alternating
     - south
     - M5
     - x 18.540 to 41.244
   * - write chain ``wr_pending``
     - south
     - M5
     - x 41.388
   * - scan ``scan_in[0]``, ``scan_out[0]``, ``scan_en``
     - south
     - M5
     - x 18.156, 18.300 and 18.444
   * - scan ``scan_in[1]``, ``scan_out[1]``
     - south
     - M5
     - x 77.628 and 78.636

The lookup inputs fill the north half of the east edge and the outputs sit
level with the corridor between the macro rows. The interface guide's
section on partition ports gives each port's meaning.

Blockages and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks M1 to M5 over the whole outline, so your wires may reach
M5 and below inside the outline only at the pins. The partition routes
signals on M2 to M5 and its clock on M4 and M5, and uses M1 for cell pins and
rails.

The partition is extracted alone, so its timing views and its sign-off
assume that nothing lies over its M5 wiring. Keep every signal and clock wire
off the outline on M6 and M7. This top lays a routing blockage over each copy
on M6 and M7 before global routing, and the blockage leaves the supply nets
out so that the stacks onto the straps can stand inside it (specification,
What crosses the partitions). No clock drop needs to enter, because ``clk``
is an M4 pin on the east edge. The table gives what may lie over the outline
and what has been checked.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - layer
     - over the outline
     - checked at the slow corner
   * - M6, M7
     - supply via stacks onto the straps, each pad within its strap's
       0.12 um (this top has 1,564 pads a layer, 0.22% of the outline on
       M6 and 0.13% on M7)
     - no change in setup slack, slew or capacitance, 1.8 fF added over
       231 nets
   * - M6, M7
     - no signal or clock wire
     - none in this top
   * - M8, M9
     - supply straps (this top covers 59% of the outline on M8 and about
       40% on M9)
     - setup slack 2.2 ps lower, up to 2.3 fF added on a net (429 fF
       over 5,910 nets), and the slew nearest its limit 7.7 ps higher, at
       277.4 of 320 ps

``make over-partition-report`` measures the top's wire over each copy from
the routed DEF (``runs/over_partition.txt``), extracts the partition again
with the top's supply metal of all four copies over it and times it against
the partition extracted alone. The figures above come from that report in
the release run.

Supply pins and current
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the partition's own M5 straps, which run its full height
(y 0.247 to 183.623) and also cross every macro's M4 supply pins. Each rail
has 23 straps of 0.12 um: 21 at a 5.4 um pitch, and one pair 2.5 um clear of
the halo on the east side of the west and the east macro columns. Two
regular pairs that would land on the east edge of a macro column stand on
the macros' supply pins instead.

=====  =====  =======================================  ==================  ==================
rail   count  regular straps (x of the west edge)      moved onto pins     added straps
=====  =====  =======================================  ==================  ==================
VSS    23     0.558, then 5.910 and every 5.4 up to    16.390 and 75.466   20.570 and 79.646
              108.510
VDD    23     0.750, then 6.102 and every 5.4 up to    16.582 and 75.658   20.762 and 79.838
              108.702
=====  =====  =======================================  ==================  ==================

The moved pairs replace the regular ones at 16.710 and 76.110 (VSS). Each
stands 0.24 um inside the east end of the macros' supply pins, clear of the
macros' signal pins on that edge. The first pair stands 0.24 um inside the
west end of the west column's pins, 0.048 um east of the regular pattern.

Each VDD strap stands 0.072 um east of its VSS strap. Join the straps to your
grid wherever one of your straps crosses them. The top lays its M8 pairs
(1.6 um straps) by the partition rows: one pair 0.8 um inside both ends of
each row's straps and 32 pairs evenly between, no more than 5.4 um apart,
and one more pair along the middle channel, 69 pairs in all. It drops an M5
to M8 stack at every crossing, held to seven rows of cuts because of M6's
width rule.

The partition's own testbench fills every table and then sends a lookup in
every cycle. At this workload's power of 85.63 mW with the SRAMs at 1.35 GHz
(own checks, ``spread-ir``, estimate) each copy draws 122.32 mA per rail
through its 23 straps, or 5.3 mA a strap on average. The sign-off command
counts 80.63 mW for the same run (partition sign-off, estimate), because it
takes the SRAM powers at 1.2 GHz. The draw is uneven, because the macros
carry most of it (70.3 of the 80.6 mW in the partition sign-off) and each
macro's current enters the three or four straps over it. The release run
does not report the current of each strap.

Drop share
~~~~~~~~~~

Of the 2.5% per rail that the chip allows the subsystem, the partition keeps
0.5% (3.5 mV at 0.7 V) and the parent 2.0% (14 mV). The partition's share is
measured with its straps as ideal supplies, so the parent's drop down to the
straps adds to it. The partition reads 0.395% on VDD and 0.445% on VSS
(partition sign-off, estimate), and the project's own analysis reads the same
with the SRAMs at 1.35 GHz (own checks, ``spread-ir``).

Clock pin
~~~~~~~~~

``clk`` is the gated lookup clock from the parent's tap. The partition was
signed off with ``clk`` driven by a ``BUFx4_ASAP7_75t_L`` and its timing views
hold for a slew of 0 to 319.0 ps at the pin (the lowest Liberty
``max_transition`` of the three views).
The pin loads 2.5 fF at the slow corner. A root buffer beside the pin feeds two
tap buffers, with a tree in each logic channel, and the write port's three
register gates (specification, Partition clock tree). In this top each SRAM
clock pin is fed 40.2 to 48.2 ps ahead of the registers' mean arrival at the
slow corner and 23.6 to 32.1 ps at the fast one (reports, gate timing,
estimate).

The views give the delay from ``clk`` to the partition's sinks, rising edge,
at slews of 0 and about 319 ps, the ends of each table (partition views):

=========  ==============================  =================================
view       shortest (to SRAM clock pins)   longest (to registers)
=========  ==============================  =================================
slow       148 to 195 ps                   212 to 258 ps
typical    116 to 148 ps                   166 to 198 ps
fast       97 to 121 ps                    140 to 163 ps
=========  ==============================  =================================

With its ideal driver the mean register arrival is 201.8 ps at the slow
corner, 156.6 ps at typical and 130.8 ps at fast. The skew is 23.6 ps over all
registers at the slow corner, and no register lies more than 15.3 ps from the
mean (partition sign-off). In this top the view puts about 219 ps behind the
pin at the slew that the tap delivers, from the tap to the latest register
(reports, H-tree).

The port budgets count from the partition's mean register arrival, so its own
insertion delay does not move them. Your station flops must instead keep to a
window around that mean, which follows from the budgets below:

* A flop that launches into the partition (lookup station, ``srst_n``
  register, chain origin) is clocked no earlier than the partition's mean
  arrival, because the 30 ps minimum covers only its own clock to output at
  the fast corner. It is clocked no more than 50 ps after it, which is the
  offset that the 450 ps maximum assumes.
* A flop that captures from the partition (return station, ``wr_pending``
  register) sees the outputs change from the partition's mean arrival on
  (0 ps minimum). Any lateness of its clock must be covered by its wire delay
  less its hold time.
* The next copy on the chain sees ``chain_out`` change no earlier than 30 ps
  after that mean, because the partition holds its chain pins for the 30 ps
  minimum that the next copy's ``chain_in`` assumes (see `Port budgets`_).

The 30 ps minimum is the clock to output of this top's station and
chain-origin flops at the fast corner. The top therefore keeps its 625
station, return and chain-origin flops at release 1.2's cells and threshold
voltages, which its flow sets after the scan swap and holds from the clock
tree on (own checks, ``boundary-flops``, 0 of 625 differ). If your parent
launches into the partition from a faster flop, derive a new minimum from that
flop and close the partition's inputs against it again.

The gate timing report of release 2.2's run of ``0c0ff9a`` (``make
gate-timing``, ``runs/gate_timing_22.txt``) gives each group of boundary
flops' offset from its copy's mean arrival. In release 2.2
the chain origin ``u_engine.beat`` stands +31.7 to +32.8 ps behind
``u_trie0``'s mean at the slow corner and +8.2 to +9.4 ps at the fast one,
since the top's tree stage delays its gate's clock; 14 lookup station
groups stand up to 10.3 ps ahead, the ``beat_valid`` and ``srst_n`` flops up
to 27.2 ps ahead, and 9 return station groups up to 12.9 ps behind. Flat
timing, which times every boundary path with the clock arrivals of both
levels, reads at least +16.0 ps of hold at the fast corner on every path
into a partition and +40.0 ps on every path out of one (reports, flat
timing of the same run), so every flop of this top that is clocked outside
the window is covered by its hold margin.

Port budgets
~~~~~~~~~~~~

Every partition port is registered at its pin. The budgets hold in both
modes and count from the mean clock arrival at the partition's registers. Each
input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ports
     - max
     - min
     - direction
   * - ``lk_in_*``, ``srst_n``, ``chain_in*``, ``scan_en``, ``scan_in*``
     - 450 ps
     - 30 ps
     - in
   * - ``lk_out_*``, ``wr_pending``, ``scan_out*``
     - 450 ps
     - 0 ps
     - out
   * - ``chain_out*``
     - 450 ps
     - -22 ps
     - out

With a minimum output delay of -22 ps on ``chain_out``, each chain pin
changes no earlier than 30 ps after the partition's mean clock arrival, the
8 ps of hold uncertainty included. Three of the four ``chain_in`` ports are
driven by the previous copy's own chain register and not by a station flop of
the top, so the partition itself keeps the 30 ps that the next copy's inputs
assume. It meets that minimum with +36.4 ps at the fast corner (partition
sign-off).

In functional mode ``scan_en`` is held at 0 by case analysis, and it is timed
in the shift mode at the 100 MHz shift clock. The specification's section on
partition port budgets derives the figures, and the parent's side is made of
these:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - item
     - figure
   * - station clock offset from the partition's mean arrival (tap spread and
       derate on unshared branches)
     - 50 ps
   * - station flop, clock to output
     - 97 ps
   * - repeater and 100 um of M4
     - 80 ps
   * - parent's share of an input in all
     - 227 ps
   * - left to the parent for longer wires
     - 223 ps
   * - left to the partition, pin to input flop (740 - 450 - 25 - 37)
     - 228 ps
   * - left to the partition, clock to output pin (740 - 450 - 25)
     - 265 ps
   * - longest hop outside, the chain from ``u_trie1`` to ``u_trie2`` across
       the spine (about 250 um, two repeaters)
     - 180 ps
   * - minimum input, the station flop's clock to output at the fast corner
       with the early derate
     - 30 ps

Against these budgets the partition closes with +16.1 ps of setup at the slow
corner and +8.0 ps of hold at the fast corner (partition sign-off). The top
closes its side with +28.2 ps and +7.0 ps against the partition's views (top
sign-off), and the flat design across both levels with +10.1 ps and +5.7 ps
(own checks, ``flat-timing``). The partition's repair at global routing keeps
a 20% margin on slew and load and buffers the long nets along the corridor
again after each slew repair, and both ECO stages hold every routed slew and
load within 90% of its limit. On the 2.2 layout the partition's ECO stage
mended seven routed slew misses in shift mode, all on one net of the
``scan_en`` tree, with a stronger buffer, and the top's ECO stage found
nothing to mend. The partition's worst routed slew at the slow corner is
258.2 ps of the 320 ps limit (80.7%, in both modes), and the top's is
280.0 ps of 319.8 ps (87.5%) at ``u_trie2/chain_in[79]`` (own checks,
``limit-margin``).

Scan, reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has two scan chains on its shift clock (``clk``), with
``scan_en`` as the shift enable (own checks, ``scan-shift``):

=======  ======================================  ======  ==========
chain    ports                                   flops   inverting
=======  ======================================  ======  ==========
0        ``scan_in[0]`` to ``scan_out[0]``       1,250   no
1        ``scan_in[1]`` to ``scan_out[1]``       1,249   yes
=======  ======================================  ======  ==========

``srst_n`` is a synchronous reset, asserted low. The partition registers it
once at its pin and resets every stage from that register, so it must be low
at one clock edge at the pin with the clock running. In this top it follows
``rst_n`` and is low for at least the 16 cycles that ``rst_n`` needs. It
clears every lookup in flight and the write staging and pending registers,
and keeps the table contents.

The partition's own clock gates serve only its write path (the pin register's,
the staging register's and the pending word's), and it expects its clock from
an integrated clock gate at its tap. Your gate must keep the clock running:

* from the cycle after a valid request of its stream is captured until the
  28th edge after the last one
* while the update engine is busy
* while a write beat is on the chain ahead of the partition, because the
  partition passes every beat on to the next copy
* from reset until four cycles after ``srst_n`` is released

Tie the gate's test enable to ``scan_en`` so that every gate is open in shift.
The specification's section on clock gating gives the enable as built.

What holds for every copy
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's sign-off results hold for every copy, all four stream
positions in all eight subsystems: its timing against the budgets at every
corner in both modes, its clock tree and port register skew, electrical
limits, DRC, LVS and its drop share. Three things make this so. Every copy is
the same GDS with the same views, since no parameter differs between copies
and each copy finds its own writes by the place of the copy mask on the
chain. The budgets count from the copy's own mean clock arrival, so a copy's
tap delay does not move them. And the copies take only R0, MX, MY and R180,
which mirror the layout without changing the direction of any layer. If the
chip mirrors a subsystem, each copy is still in one of these four.

What you must check in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Check these in your parent, because the partition's own sign-off cannot
cover them:

* The drop of your grid down to the straps, added per rail to the
  partition's 0.395% (VDD) and 0.445% (VSS), against 2.5%.
* Hold across taps, with the station flops' clocks against the window above
  and the chain hops between copies whose taps differ. This top's taps
  spread by 1.0 ps at the slow corner and 0.9 ps at the fast one (own
  checks, ``clock-targets``).
* Antennas on your long nets (chain hops, the clock tree, scan). The kit has
  no antenna rules, so neither level has checked them.
* Your metal over the block. Keep signal and clock wires off M6 and M7 over
  it, and time the partition with your supply straps above it, because its
  own sign-off has none (see `Blockages and routing over the block`_).
* The slew at ``clk``, which must stay within the views' 0 to 319.0 ps.
* DRC and LVS inside the SRAMs. The fakeram models ship no layout, so the
  partition's GDS holds them as empty cells and LVS takes them as black
  boxes. The real macros must be merged in and checked before tape-out.

The subsystem as the chip sees it
---------------------------------

Ports and budgets
~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the top's registers of
its clock (see `Clock entry`_). Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output drives 10 fF. The clock uncertainty is
25 ps for setup and 8 ps for hold, with 5% on-chip variation (10% on the root
arrays). Places are along the edge, in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 22 22

   * - ports
     - edge, layer
     - clock
     - functional (max / min)
     - scan shift (max / min)
   * - requests ``req<s>_valid``, ``_key``, ``_family``, ``_tag`` (76 bits a
       stream, stream 0 westmost)
     - north, M5, x 119.82 to 180.73
     - ``clk``
     - in 375 / 0 ps
     - in 375 / 0 ps
   * - results ``res<s>_valid``, ``_hit``, ``_next_hop``, ``_tag`` (26 bits
       a stream, stream 0 westmost)
     - south, M5, x 120.01 to 180.59
     - ``clk``
     - out 415 / 0 ps
     - out 415 / 0 ps
   * - ``rst_n``
     - west, M4, y 188.844
     - ``clk``
     - in 375 / 0 ps
     - in 375 / 0 ps
   * - AHB-Lite inputs ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, and
       ``hresetn``
     - west, M4, y 191.244 to 216.204
     - ``hclk``
     - in 900 / 0 ps
     - in 900 / 0 ps
   * - AHB-Lite outputs ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - west, M4, y 216.684 to 232.524
     - ``hclk``
     - out 900 / 0 ps
     - out 900 / 0 ps
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - west, M4, y 177.804 to 187.884
     - ``clk``
     - 100 / 0 ps each way
     - 4,000 / 0 ps each way
   * - ``scan_in[10]``, ``scan_out[10]``
     - west, M4, in the same group
     - ``hclk``
     - 100 / 0 ps each way
     - 4,000 / 0 ps each way
   * - ``scan_en``
     - west, M4, y 188.364
     - ``clk``
     - held at 0
     - in 4,000 / 0 ps
   * - ``clk``, ``hclk``
     - west, M4, y 189.804 and 190.764
     - --
     - 740 ps and 2 ns, asynchronous
     - both 10 ns

In functional mode the scan ports carry only the ends of the chains, which the
chip's scan multiplexer takes beside the west edge. In shift the tester's path
through the pads takes 40% of the shift period each way. Change ``scan_en``
only with the clocks stopped or in shift, because its tree takes over 900 ps
at the slow corner (top sign-off). The interface guide's section on top ports
gives each port's meaning and the request-to-result timing (27 cycles).

Clock entry
~~~~~~~~~~~

``clk`` enters at mid height on the west edge. An H-tree on M6 and M7 carries
it along the middle channel to the centre of the spine and from there to the
four partition taps and a fifth tap for the top's own tree (specification,
Top clock structure). ``hclk`` has its own tree from its pin beside ``clk``.
The port budgets count from the mean arrival at the top's registers:

=======  ========  ======================  ==============================
clock    corner    mean at top registers   latest flop, both levels
=======  ========  ======================  ==============================
clk      slow      363.7 ps                424.6 ps (skew 74.0 ps)
clk      typical   276.5 ps                --
clk      fast      227.2 ps                253.9 ps (skew 44.1 ps)
hclk     slow      68.8 ps                 78.9 ps (skew 3.8 ps)
hclk     typical   51.1 ps                 --
hclk     fast      41.0 ps                 47.8 ps (skew 3.9 ps)
=======  ========  ======================  ==============================

The mean arrivals come from the top sign-off and the latest arrivals from the
own checks (``clock-targets``), which time both levels flat. The four
partition taps arrive at 168.1 to 169.2 ps at the slow corner and 98.2 to
99.1 ps at the fast corner (``clock-targets``). Balance the chip's request and
result flops to the mean arrival of the subsystem's ``clk``, or take the
difference out of the budgets above.

Resets
~~~~~~

Both resets are synchronous and asserted low, because no ASAP7 scan flop has
an asynchronous reset. Assert and release each on an edge of its own clock,
with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 12 12 60 16

   * - reset
     - domain
     - what it does alone
     - minimum
   * - ``rst_n``
     - ``clk``
     - Drops every lookup in flight with no result. If ``rst_n`` is first
       sampled low at edge ``r``, the result of the request sampled at edge
       ``r - 27`` is still presented from ``r`` to ``r + 1``, and no later
       one. Clears the update engine, its pending bits, the write
       chain and every partition's staging and pending registers, and keeps
       the tables. A word in progress may have reached some copies only.
       Sets ``STATUS.RESET_SEEN``, holds ``STATUS.IN_RESET`` high, and ends a
       COMMAND write with ERROR. The AHB side goes on working.
     - 16 ``clk`` cycles
   * - ``hresetn``
     - ``hclk``
     - Resets the AHB slave, whose outputs follow AMBA during reset. Lookups
       and a word that the engine has captured go on. A COMMAND that was
       waiting for capture may or may not be applied. The data and command
       registers keep their values. Sets ``STATUS.RESET_SEEN``.
     - 8 ``hclk`` cycles
   * - both
     - --
     - As each alone.
     - as each

The resets need no order. Either can be asserted and released while the other
domain runs, and they can overlap. After a release of ``rst_n`` a request in
the first cycle is accepted, and software must see ``STATUS.IN_RESET`` low
before its first COMMAND write (within two ``clk`` cycles and three ``hclk``
cycles of the edge that samples ``rst_n`` high). The specification's
section on resets gives the reason for each minimum.

Register map and update rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes word accesses only. Any other size or address ends with an
ERROR response.

========  =========  ======  =============================================================
address   register   access  content
========  =========  ======  =============================================================
0x000     DATA0      RW      word bits 31:0
0x004     DATA1      RW      word bits 63:32
0x008     DATA2      RW      word bits 95:64
0x00C     DATA3      RW      word bits 127:96
0x010     COMMAND    RW      2:0 target, 7:4 copy mask, 18:8 address
0x014     STATUS     RW      0 BUSY, 1 RESET_SEEN, 2 TIMEOUT, 3 IN_RESET, 4 ERROR_SEEN,
                             23:16 METAL_REVISION, 31:24 BASE_RELEASE (release 2.1 on)
========  =========  ======  =============================================================

Software can tell the part by STATUS bits 31:16, the base release in BCD
and the metal revision of that base:

=============  ============
release        bits 31:16
=============  ============
1.0 to 2.0     0x0000
2.1            0x2001
2.2            0x2200
=============  ============

Both fields are read only and have no reset. Take them from a STATUS read
that ends OKAY, since the data of an ERROR response may hold them too. A
metal revision of release 2.2 keeps 0x22 in bits 31:24 and gives its number
in bits 23:16, the first one 0x2201. The interface guide's section on
release identification gives the rules.

Bit ``s`` of the copy mask selects stream ``s``. The interface guide's
register map gives the access rules and wait states, and the specification's
section on table updates the targets and the engine. Software must keep these
rules:

* Write COMMAND only while ``STATUS.BUSY`` is low. A COMMAND write while BUSY
  or IN_RESET is set ends with ERROR and changes no table.
* While BUSY is set, each stream must leave at least one cycle in every 128
  without a valid request, because a memory is written only in a cycle in
  which it is not read. At 1.35 GHz this still carries 1.3395 G lookups per
  second per stream. A copy still pending 256 cycles after the capture sets
  ``STATUS.TIMEOUT``, and the write lands at the first free cycle.
* Build a subtree before you write the pointer to it, and unlink a subtree
  before you reuse its words. BUSY falls 27 cycles after the last copy of a
  word is written, when every lookup that read the old word has finished its
  reads, so any word that you unlinked may be reused once BUSY is low.
* When ``STATUS.RESET_SEEN`` is set, write again the word that was in
  progress, and clear the bit.

Scan chains
~~~~~~~~~~~

In shift both clock ports carry the 100 MHz shift clock, ``scan_en`` is 1 and
every clock gate is open. No chain mixes ``clk`` and ``hclk`` flops. The
shift simulation of the own checks passes through all 11 chains with no
differing bit:

=============  ============================  ======  =======  ==========
chain          flops                         clock   length   inverting
=============  ============================  ======  =======  ==========
0, 2, 4, 6     chain 0 of u_trie0 to 3       clk     1,250    no
1, 3, 5, 7     chain 1 of u_trie0 to 3       clk     1,249    yes
8              top, north half               clk     992      no
9              top, south half               clk     992      no
10             top, AHB side                 hclk    175      yes
=============  ============================  ======  =======  ==========

The first stage of each synchronizer is on no chain.

Spare cells
~~~~~~~~~~~

Both levels hold spare cells for a fix in the metal layers. Each copy of the
partition holds 8 clusters and the top 10, and every cluster holds the same
cells:

=======  =======================  ==================  =================================
type     cell                     in each cluster     inputs
=======  =======================  ==================  =================================
tiehi    ``TIEHIx1_ASAP7_75t_R``  1                   drives ``spare_<cluster>_high``
tielo    ``TIELOx1_ASAP7_75t_R``  1                   drives ``spare_<cluster>_low``
inv      ``INVx2_ASAP7_75t_R``    2                   tied low
buf      ``BUFx2_ASAP7_75t_R``    2                   tied low
nand2    ``NAND2x1_ASAP7_75t_R``  2                   tied low
nor2     ``NOR2x1_ASAP7_75t_R``   2                   tied high
aoi22    ``AOI22x1_ASAP7_75t_R``  1                   tied low
oai22    ``OAI22x1_ASAP7_75t_R``  1                   tied high
ao22     ``AO22x1_ASAP7_75t_R``   1                   tied low (the multiplexer)
flop     ``SDFHx1_ASAP7_75t_R``   2                   ``D``, ``SI``, ``SE`` tied low,
                                                      ``CLK`` on the cluster's clock
=======  =======================  ==================  =================================

That makes 104 spares and 16 ties in each partition copy, 416 and 64 in the
four copies, and 130 spares and 20 ties in the top. Every spare was free in
release 2.0. Its top was laid out anew from RTL that already holds
``STATUS.ERROR_SEEN``, so release 1.2's metal fix in the ``ahb`` cluster is
not in it. Release 2.1's revision
field takes five spares of the ``ahb`` cluster (``spare_ahb_inv_0`` and
``_1``, ``spare_ahb_nand2_0`` and ``_1``, ``spare_ahb_buf_0``), and 125 of
the top's 130 stay free (``spare-cells`` on the 2.1 top). The spare flops are on
no scan chain, and their clock pins are sinks of the clock trees.

In release 2.2, as in its base, the revision field has cells of its own, so
every spare is free again (own checks, ``spare-cells``, 0 used at either
level). Each field bit ``n`` (16 to 31) is a tie pair,
``u_ahb.u_revision<n>.g_tie.u_tie_high`` (``TIEHIx1_ASAP7_75t_R``) and
``u_tie_low`` (``TIELOx1_ASAP7_75t_R``), placed beside the ``ahb`` cluster
with the bit's reader gate on the next sites. The bit net
``u_ahb.u_revision<n>.bit_net`` joins the tie of the bit's value on M2, and
``open_net`` the other tie. The 32 ties, the 16 readers and both nets of
each bit are fixed and dont_touch, and they are not spares. A metal
revision of 2.2 sets a bit by swapping the two nets between the tie pins,
which changes V1 and M2 alone (specification, "Metal revisions of 2.2").

=========  =====================================================  ==========================
level      clusters                                               clock of the spare flops
=========  =====================================================  ==========================
partition  ``level1`` to ``level4``, ``leaf``, ``write``,         ``clk``
           ``input``, ``output``
top        ``engine``                                             ``clk``
top        ``ahb``                                                ``hclk``
top        ``root0`` to ``root3``, ``return0`` to ``return3``     the gated clock of stream
                                                                  ``0`` to ``3``
=========  =====================================================  ==========================

Every spare cell is named ``spare_<cluster>_<type>_<n>`` (for example
``spare_leaf_nand2_1``), each tie cell ``spare_<cluster>_tiehi`` or
``spare_<cluster>_tielo``, and each tie net ``spare_<cluster>_high`` or
``spare_<cluster>_low``. Every output of a spare is open, and every spare is
FIXED in the routed DEF. You find them with ``get_cells spare_*`` in the
timer or by the prefix in the netlist and DEF, and a cluster by its name
(``get_cells spare_write_*``). The specification's section on spare cells
lists the logic that each cluster stands beside.

Each cluster is placed at the pin of a signal that a fix there is likely to
read, chosen to bring the most such signals close. Of the 141 listed signals,
113 have a wire or pin on M4 or below within 10.8 um of their cluster, so a
fix that reads them needs only the lower masks. The other 28 are out of that
reach (own checks, ``spare-reach``, which fails on them). They are valid and
state bits of the top's root and return stations, whose flops stand far apart
along the spine, the AHB slave's ``access_index``, the engine's
``root_pending`` bits and some stage controls of the partition. A fix that
reads one of them needs a longer branch or the upper masks.
``runs/spare_reach.txt`` lists every signal with its distance.

To use a spare in a fix, you take its input pins off the tie net and put them
on the fix's nets, and put its output on the net that it drives. A spare
flop already has its clock from the tree and needs only its ``D`` and ``QN``
wired, and its ``SI`` and ``SE`` if the fix puts it on a scan chain. The
cell keeps its place and name, so the change is in the metal layers alone.
Write the change as a file of one ``cell`` line for each spare that it takes,
with what the gate does, and one ``pin`` line for each pin that it moves to
another net. Release 1.2's ``eco/error_seen.eco`` is the example, and that
release's commit keeps the metal change stage that applies such a file to the
routed layout. Release 2.1's ``eco/revision_field/metal.eco`` is a later
one, and release 2.1's commit keeps its stage, ``flow/top/metal_eco.tcl``.
The project's spare count (own checks, ``spare-cells``) takes the same
file (``--patch``), so that it stops holding the used spares' pins to the
ties.

A fix that needs a constant takes it from the tie net of the cluster that
holds the used spare (``spare_<cluster>_high`` or ``spare_<cluster>_low``).
A new tie cell would add a cell to the base layers. The tie net must still
reach no cell outside its cluster, so a constant for a gate of another
cluster comes from that cluster's own tie net.

Power and drop
~~~~~~~~~~~~~~

Two sets of SRAM powers are in use. The project's own power and drop
analysis takes them at 1.35 GHz, 6.75, 2.25 and 9.0 mW for each 256x128,
256x32 and 2048x39 macro. The sign-off command takes no powers other than
the locked 1.2 GHz ones, 6, 2 and 8 mW, so its power and drop figures are
lower. Use the 1.35 GHz figures for the chip's supply.

At the workload's activity and with the SRAMs at 1.35 GHz, the subsystem
takes 394.8 mW (own checks, ``spread-ir``, estimate), that is 0.56 A per rail
at 0.7 V and about 4.5 A per rail for eight subsystems. Each partition copy
counts with the 85.63 mW of the partition's own workload (122.32 mA per
rail), and the root arrays and the top's own cells take the remaining
52.3 mW. With the SRAMs at 1.2 GHz the sign-off command reads 370.8 mW for
the subsystem and 80.63 mW for each copy (top and partition sign-off,
estimates). In the idle run the standard cells take 3.29 mW against
41.97 mW at full load, or 7.83% (own checks, ``power-ratio``, estimate).

The drop analysis assumes bumps of 16 um in rows 50 um apart. Along a row the
two rails alternate every 25 um, and the rows are staggered, so each rail
has a bump every 50 um in both directions. The 12 x 8 bumps are centred on
the die, with 48 on each rail:

==============================  ==============================================
rows, y (um)                    VDD bump columns, x (um)
==============================  ==============================================
14.81, 114.81, 214.81, 314.81   8.54, 58.54, 108.54, 158.54, 208.54, 258.54
64.81, 164.81, 264.81, 364.81   33.54, 83.54, 133.54, 183.54, 233.54, 283.54
==============================  ==============================================

VSS takes the other columns of each row. Each bump feeds every M9 strap of
its rail under its pad at three points, 300 points on VDD and 336 on VSS, and
the supplies are ideal at those points. The package must therefore give each
bump of this map its rail, and the package's own drop is not counted. The M9
straps (1.6 um at 8.0 um pitch) are the subsystem's supply pins.

===========================  ========  ===============  ===============
level                        share     VDD              VSS
===========================  ========  ===============  ===============
partition                    0.5%      0.395%           0.445%
top, down to the straps      2.0%      1.422%           1.452%
both added                   2.5%      1.817%           1.898%
===========================  ========  ===============  ===============

Every figure of the table comes from the own checks (``spread-ir``) with the
SRAMs at 1.35 GHz, and all of them are estimates. The partition sign-off reads
the same partition figures with the SRAMs at 1.2 GHz. The drop report of the
release run gives the worst nodes of each level. The worst top nodes lie at
the inner ends of the partition straps nearest the spine, beside the middle
channel (VDD at 112.434, 183.381 um in ``u_trie1`` and VSS at 112.242,
196.274 um in ``u_trie0``). The sign-off command's own drop check reads
6.65% on VDD and 6.89% on VSS (top sign-off, SRAMs at 1.2 GHz), because it
gives each partition's whole current to the middle of every strap. It is
listed as a fault of the command in the pending list. The run
records on the top's static drop and on the partition's drop with its own
bench give the analysis and the grid trials.

Routing layers
~~~~~~~~~~~~~~

The top routes signals on M2 to M7, with M1 for cell pins and rails, and
keeps its H-tree on M6 and M7. M8 and M9 carry only power, M8 as pairs laid
by the partition rows and M9 as a mesh over the whole die. No signal pin lies
above M7, and the chip can route no signal over the subsystem below the kit's
pad layer.

Estimates
~~~~~~~~~

These figures rest on the fakeram models, which have a typical view only,
and are estimates:

* every timing figure on a path into or out of an SRAM, at both levels, where
  the SRAMs carry a 10% derate instead of 5%
* the SRAM hold of 50 ps and the SRAM clock lead that covers it
* every power and current figure, which adds 6.75, 2.25 and 9.0 mW (the
  project's own figures, 1.35 GHz) or 6, 2 and 8 mW (the sign-off command's,
  1.2 GHz) for each 256x128, 256x32 and 2048x39 macro to its Liberty power
* every static drop figure, at both levels and added
* the idle power ratio

Runs quoted
-----------

The base of release 2.2 has not been released, and no figure of these
notes comes from it. Every figure above that names no other release comes
from one run, release 2.2's run of ``0c0ff9a`` (``runs/release.rst``):
``make signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of that commit
with an empty ``build/``. It rebuilt both levels from RTL to GDS at 740 ps
with their ECO and Vt stages and hand-off views, and ran the sign-off
command on both levels, the own checks and the reports. The verdicts at the
top of these notes come from the command's release runs on the same build,
at ``4705594``. Release 2.0's run, of ``c07b5b3``, is recorded in that
release's commit, ``860c30c``, and release 1.2's figures at 833 ps stand in
its own records (``runs/signoff/1.2/``).

Release 2.1's release run, from a fresh checkout of ``8939b09``, rebuilt both
2.0 levels equal to release 2.0's by digest and made the metal change. Its
whole run of the 2.1 top, ``lpm_top_eco1``, ended SIGNOFF OPEN on the ir
fault alone with 31 checks passed (``runs/signoff/2.1/lpm_top_eco1.txt``). Setup,
hold, clock, power and drop figures of the 2.1 top equal release 2.0's,
and the paths through the changed read-data nets keep +89.1 ps or more at
both corners in both modes (``runs/eco1_paths.txt``).

The table names the parts of release 2.2's run, whose records stand in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - name used here
     - part of the release run
   * - partition sign-off
     - Whole sign-off run of ``lpm_trie``, SIGNOFF PASS with 29 checks
       passed, with its verdicts in ``runs/signoff/lpm_trie_whole.txt``.
   * - partition views
     - Abstract and slow, typical and fast timing views that ``make
       handoff`` wrote from that layout, equal to those under
       ``views/lpm_trie/``.
   * - top sign-off
     - Whole sign-off run of ``lpm_top``, SIGNOFF OPEN, in which 30 checks
       pass and the ir check stays open as a fault of the command. The
       verdicts are in ``runs/signoff/lpm_top_whole.txt``.
   * - own checks
     - ``make own-checks`` on the final layouts of both levels, in which
       every check passes except ``spare-reach`` (28 of 141 signals out of
       reach).
   * - reports
     - ``runs/flat_timing_report.txt`` (flat timing), ``runs/htree_report.txt``
       (H-tree), ``runs/ir/drop_report.txt`` (drop report),
       ``runs/gate_timing_22.txt`` (gate timing),
       ``runs/over_partition.txt``, ``runs/spare_reach.txt`` and the path
       excerpts ``runs/signoff/lpm_trie_paths.txt`` and
       ``runs/signoff/lpm_top_paths.txt``, written from the run's own
       sessions.

The records of the run do not keep every figure that its parts compute.
The figures in the table below come from the same parts of release 2.2's
rebuild, ``make signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of
``7ec078b`` (``runs/release.rst``), whose final DEFs equal the release
run's by digest (SHA-256 ``40aade15`` for ``lpm_trie`` and ``d3778b64`` for
``lpm_top``), and are quoted under the names above. Its sign-off runs read
the same slacks, power and drop as the release run's records, and its own
checks the same clock targets.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - figures read from the rebuild
   * - partition sign-off
     - The mean register arrival, the skew and the spread from the mean, the
       hold on ``chain_out``, the drop on each rail and the macros' share of
       the power.
   * - top sign-off
     - The mean register arrivals and the delay of the ``scan_en`` tree.
   * - own checks
     - The ``hclk`` arrivals and the tap arrivals of ``clock-targets``, the
       partition's worst slew in ``limit-margin``, ``spare-cells`` and the
       subsystem's power in ``spread-ir``.
   * - ECO stages
     - The slew misses that each level's ECO stage mended.
