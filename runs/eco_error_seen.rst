Metal change for STATUS.ERROR_SEEN (release 1.2)
=================================================

Release 1.2 adds ``STATUS.ERROR_SEEN`` (interface guide, register map) to the
top without a new cell. The change is made in the metal and via layers of the
release 1.1 top layout, on the spare cells that 1.1 placed, and the partition
does not change.

Start
-----

The start is the 1.1 netlist, not the 1.1 routed database. The top's RTL now
differs, so synthesis cannot give the start, and a netlist is 0.7 MB of text
against 56 MB of DEF. ``eco/lpm_top_1.1.v`` is the netlist that synthesis
wrote at commit ``556a926``, and the top's unchanged layout stages rebuild the
1.1 layout from it into ``build/lpm_top/base/``. Those stages run at fixed
thread counts and repeat exactly, so the rebuilt start can be held to the 1.1
record by digest: ``make release-1.1-digests`` compares the base DEF and GDS
of the top, and the partition's DEF, GDS, abstract and timing views, with
``eco/release_1.1.digests``. A GDS carries its write dates, so its digest is
taken with the dates zeroed. In the release build all eight files equal the
record, and the plain digests of the record's two GDS files are those that
``views/MANIFEST`` gave for release 1.1.

Releases 1.0 and 1.1 are still built from their own commits
(``README.rst``).

The change
----------

``eco/error_seen.eco`` lists the spares that the change takes, each pin that
it moves and one net's layer range. The metal change stage
(``flow/top/metal_eco.tcl``, the ``final`` stage of the top) reads the base
database, checks that each named cell is a placed spare of the named master,
moves the pins, and checks that no cell was added, removed or moved. It then
removes the wires of the nets that lost a pin and routes the changed nets
again, incrementally.

=====================  ===============================================  =====================================
spare                  function                                         inputs
=====================  ===============================================  =====================================
``spare_ahb_flop_0``   ``ERROR_SEEN``, read on ``QN``                   ``D`` next state, ``SI`` ``net3453``
                                                                        (end of chain 10), ``SE`` ``net3237``
``spare_ahb_aoi22_0``  ``q & !(status_write & hwdata[4])``              ``_06437_``, ``net45``, ``QN``, tie high
``spare_ahb_ao22_0``   ``hresetn & (phase == ERROR_LAST | hold)``       ``_02961_``, ``net1172`` twice, the
                                                                        hold term
``spare_ahb_oai22_0``  ``!(access_index >= 5)``                         ``_02760_``, ``_02761_``, ``_02764_``,
                                                                        tie low
``spare_ahb_nor2_0``   ``(access_index >= 5) & q``                      the select, ``QN``
``spare_ahb_nor2_1``   ``!(old rdata[4] | read term)``                  ``output392`` output, the read term
``spare_ahb_inv_0``    drives the ``ahb_hrdata[4]`` port                ``spare_ahb_nor2_1``
=====================  ===============================================  =====================================

The chain's scan-out buffer ``_10319_`` moves from ``u_ahb.phase[2]``'s
output to the new flop's, so chain 10 holds 175 flops and now inverts
(``make scan-shift`` passes with it, and the hand-off chain table lists the
flop). Sign-off's ``equiv`` (against the new RTL synthesized) and ``rtl``
checks and the project's own equivalence prove the changed netlist equal to
the new RTL.

Six trials on the base layout decided the taps and the layers. Each ended
with no violation in the router's check. Slack is the flow's own report at
the slow corner (both corners loaded), and the last column gives the layers
on which the DEF's wires and vias changed.

===  ===================================================  =========  =============  ==========================
run  taps and layers                                      hreadyout  other nets     layers changed
                                                          slack      rerouted
===  ===================================================  =========  =============  ==========================
1    response ahead of the port buffers, read term        +51.1      2              M2 to M7, V1 to V6 (the
     ahead of the read data buffer, every changed net                               old wires of three nets
     on M2 to M4                                                                    above M4 removed)
2    response at the ports                                +63.6      0              as run 1
3    run 2 with M2 and M3 alone                           --         3, a clock     --
                                                                     leaf among
                                                                     them
4    run 2 with the nets that only gain a pin left free   +62.7      0              new wire up to M7
5    read term after the port buffer, select from the     +62.7      0              M2 to M6, V1 to V5 (the
     index bits, ``net45`` on M2 to M7                                              M6 trunk only split at
                                                                                    the drop)
6    run 5 with ERROR_LAST ahead of the ``hresp`` gate    +78.1      0              as run 5
     and a buffered ``hresetn``
===  ===================================================  =========  =============  ==========================

Run 6 is the change. The start's ``ahb_hreadyout`` and ``ahb_hresp`` paths
have +78.2 and +81.8 ps in the same report, and both begin at ``hresetn``
and its input buffer ``net52``. Runs 1 to 5 branched from those paths (the
ports, their drivers or ``net52``) and cost them up to 27 ps. Run 6 reads a
buffered copy of ``hresetn`` and the phase decode, which leave the two ports
at +78.1 and +81.1 ps. Every net that the change reads is wired on M4 and
below except ``net45``. It is the only net that carries ``hwdata[4]`` near the
cluster (the port net and the other buffer's output also run on M5 and
above), and its M6 trunk passes over the cluster. Routed on M2 to M4 it moved
down and took its M5 to M7 shapes out. On its own range it keeps them, and a
single drop through M5 reaches the cluster. With M2 and M3 alone the router
had to move three other nets, a clock leaf among them, so the changed nets
run on M2 to M4.

Masks
-----

``make mask-changes`` compares the 1.1 GDS, streamed from the base stage, with
the changed one, layer by layer and flat (``runs/signoff/1.2/mask_changes.txt``, from the
release build). Parts are the merged shapes that one side has and the other
lacks, and areas are in um2:

=====  =============  ===========  ============  ==========
layer  parts removed  parts added  area removed  area added
=====  =============  ===========  ============  ==========
V1     16             24           0.0052        0.0078
M2     17             39           0.0751        0.4414
V2     19             60           0.0062        0.0194
M3     9              66           0.7745        2.2446
V3     4              70           0.0017        0.0302
M4     2              36           0.0891        3.3482
V4     0              1            0             0.0006
M5     0              1            0             0.0750
V5     0              1            0             0.0008
=====  =============  ===========  ============  ==========

Nine masks change, M2 to M5 and V1 to V5. M1, M6 to M9, V6 to V8 and every
base layer do not, no placed instance is added, removed or moved, and no
cell differs inside. The three upper masks (V4, M5 and V5) carry only the
drop from ``net45``'s trunk. A change that took ``hwdata[4]`` on M4 and below
would need five masks, but no net carries it there near the cluster.

The 19 changed nets held 124.7 um of wire on the 1.1 layout and hold 361.5 um
now (236.8 um more). The longest new runs are the old read bit from the port
buffer to the cluster (``status_rdata4_old``, 39.6 um) and the new bit back
to the ``ahb_hrdata[4]`` port (47.4 um), and the ERROR_LAST decode, which
now reaches the cluster as well as the ``hresp`` gate (42.4 um).

Timing of the changed paths
---------------------------

``make eco-paths`` times every path through the changed nets on the start
and on the changed layout, one session per corner and mode, on each layout's
own extraction (``runs/signoff/1.2/eco_error_seen_paths.txt``). In the functional mode:

===================  ============  ===========  ===========  ==========
net                  setup before  setup after  hold before  hold after
===================  ============  ===========  ===========  ==========
``_02760_``          449.6         403.4        68.6         81.3
``_02761_``          342.8         273.2        57.7         68.5
``_02764_``          364.9         299.5        69.9         80.9
``_02961_``          819.8         785.0        78.6         75.3
``_06437_``          1577.8        1538.0       88.0         95.9
``ahb_hrdata[4]``    401.9         273.2        112.5        91.0
``error_seen_hold``  --            921.2        --           24.0
``error_seen_n``     --            801.3        --           63.9
``error_seen_next``  --            876.7        --           24.0
``error_seen_read``  --            710.8        --           91.0
``net1172``          900.6         875.0        19.1         26.6
``net3453``          678.2         661.9        91.0         50.9
``net45``            903.1         895.4        12.3         14.7
===================  ============  ===========  ===========  ==========

Setup is at SS and hold at FF, in ps. The ``ERROR_SEEN`` register's ``D``
has +876.7 ps of setup and +24.0 ps of hold on ``hclk``. The read of the bit
adds the two NOR gates, the inverter and 87 um of wire to ``ahb_hrdata[4]``,
whose setup slack falls from +401.9 to +273.2 ps. In the shift mode the new
flop's scan input from ``u_ahb.phase[2]`` has +50.9 ps of hold and its output
reaches ``scan_out[10]`` with +5,718 ps of setup. The least slack of any
changed path is the hold of ``u_ahb.command_word[4]`` through ``net45``,
+14.7 ps against +12.3 before. The ``ahb_hreadyout`` and ``ahb_hresp`` ports
keep their slack: sign-off's worst output path, ``hresetn`` to
``ahb_hreadyout``, has +91.0 ps at SS against +91.2 ps in release 1.1.

Every changed path closes in metal, so no path needs a base-layer fix.

Spares left
-----------

``make spare-cells`` counts the spares of both levels against the settings
and the change file (placed, used and left):

=======  =======  =======  =======  =======  =======  =======  =======  =======  =========
cluster  inv      buf      nand2    nor2     aoi22    oai22    ao22     flop     all
=======  =======  =======  =======  =======  =======  =======  =======  =======  =========
ahb      2/1/1    2/0/2    2/0/2    2/2/0    1/1/0    1/1/0    1/1/0    2/1/1    13/7/6
engine   2/0/2    2/0/2    2/0/2    2/0/2    1/0/1    1/0/1    1/0/1    2/0/2    13/0/13
top      20/1/19  20/0/20  20/0/20  20/2/18  10/1/9   10/1/9   10/1/9   20/1/19  130/7/123
=======  =======  =======  =======  =======  =======  =======  =======  =======  =========

A second fix in the ``ahb`` cluster finds one flop (``spare_ahb_flop_1``,
already on ``hclk``), two NAND2, one INVx2 and two BUFx2 there: a register
bit with a two-input term or an enable, but no sum of products and no OR of
more than two terms. The ``engine`` cluster, 11 um to the east, keeps all 13
of its spares, so a larger term for the slave takes its AOI22, OAI22, AO22
and NOR2 gates, with the register from the ``ahb`` cluster, since the
``engine`` flops are on ``clk``. Each of the eight other clusters of the top
and the eight of each partition keeps all its spares.
