Metal revision 1: the revision field in STATUS (release 2.1)
=============================================================

Release 2.1 gives STATUS bits 31:16 the base release (0x20) and the metal
revision (0x01), read only (interface guide, register map). The change is
made in the metal and via layers of the rebuilt release 2.0 top, on the
``ahb`` cluster's spare cells, and the partition does not change.

Base
----

The 2.0 scripts, settings and RTL are unchanged, so ``make`` rebuilds both
2.0 levels, and ``make release-2.0-digests`` compares the rebuilt GDS, DEF,
netlist and abstract of each level with ``eco/release_2.0.digests``. That
record was measured on the release 2.0 build, and the plain sha256 of its two
GDS files and four hand-off files equals what the 2.0 manifest lists. In the
working build all eight files equal the record. Given the changed top's GDS
and DEF in place of 2.0's, the check fails on both::

    release-digest: lpm_top/lpm_top.gds: gds bae7143c52c6c55f from build/lpm_top_eco1/final/lpm_top.gds, record fdd1bee39f1913fd: FAIL
    release-digest: lpm_top/lpm_top.def: file 239dc253152649d9 from build/lpm_top_eco1/final/lpm_top.def, record 37bde0f7281f8a4e: FAIL

The layer hook of the change first went into the tool hooks that every 2.0
stage takes as an input, and the partition's stages started again. The hook
moved to a file of its own, and the rebuilt partition and top stages gave
files equal to the record.

Count and reach
---------------

The gates were counted on the 2.0 netlist before the stage was written
(specification, "Metal revision 2.1"). Read-data bits 29 and 16 come from
one AO221 each through two or three port buffers, and the STATUS read select
already exists as ``_02768_``, which bits 0 to 4 take through a buffer. Each
bit becomes ``NAND2(NOT old, _02768_)``: two INVx2 and two NAND2x1, four of
the cluster's nine logic spares.

``make eco1-reach`` measured every net that the change cuts or reads on the
2.0 DEF (``runs/eco1_reach.txt``):

=====  ==================  ===========  ========  =============
role   net                 layers       vias      from cluster
=====  ==================  ===========  ========  =============
cut    ``net387``          M1 M2        V1        18.58 um
cut    ``ahb_hrdata[16]``  M1 to M4     V1 to V3  17.85 um
read   ``_02768_``         M1 M2        V1        14.78 um
tie    ``spare_ahb_low``   M1 to M3     V1 V2     0 um
=====  ==================  ===========  ========  =============

The buffered copy of the select, ``net3202``, runs on M5, so the change reads
``_02768_``. Every net of bit 29 after its first port buffer and every net of
bit 16 ahead of its last one runs on M5, so bit 29 is cut ahead of its
buffers (``net387``) and bit 16 at the port. Given ``net3202`` in place of
``_02768_``, the reach check fails (``read net net3202 has M5 V4``).

Trials
------

=====  ===============================================  ========================================
trial  change                                           result
=====  ===============================================  ========================================
1      bit 16's NAND2 drives the port                   routed clean on M2 to M4; sign-off's
                                                        electrical check failed
                                                        ``port_buffers``: ``ahb_hrdata[16]``
                                                        meets logic with no buffer between
2      ``spare_ahb_buf_0`` drives the port              routed clean; timing, logic (frozen,
                                                        equivalence, structure, crossings) and
                                                        layout checks pass but power and ir,
                                                        whose workload still ran the 2.0 bench
=====  ===============================================  ========================================

The stage (``flow/top/metal_eco.tcl``) moved 14 pins, created five nets,
removed the wires of the three nets that lost a pin and routed the nine
changed nets again on M2 to M4 in 8 s, and the router's check found no
violation. Sign-off's frozen check passed with no cell added, removed, moved
or resized and nine nets rerouted, and setup and hold equal 2.0's at every
corner (+57.0 ps setup, +3.2 ps hold at FF). The project's own equivalence
of the changed netlist with the patched RTL gave EQUIVALENT, and with the 2.0
RTL NOT-EQUIVALENT. With the patched bench in place, the whole run of
``lpm_top_eco1`` in the release build ended SIGNOFF OPEN on the command's ir
fault alone, with 31 checks passing (``runs/release.rst``).

Masks
-----

``make eco1-masks`` compares the 2.0 GDS with the changed one
(``runs/eco1_masks.txt``), and ``make eco1-nets`` lists the nets that change
each layer on the two DEFs (``runs/eco1_nets.txt``):

=====  =============  ===========  ============  ==========
layer  parts removed  parts added  area removed  area added
=====  =============  ===========  ============  ==========
V1     8              13           0.0026        0.0042
M2     10             18           0.0379        0.2143
V2     6              23           0.0019        0.0075
M3     2              14           0.0076        1.4526
V3     1              5            0.0004        0.0022
M4     0              3            0             0.2468
=====  =============  ===========  ============  ==========

M4 and V3 change for ``ahb_hrdata[16]``, ``net387`` and ``revision_rdata29``
alone. No mask above M4 and V3 changes, and no placed cell differs.

Paths
-----

``make eco1-paths`` times the paths through the changed nets on the 2.0 top
and the changed one, a session per corner and mode, on the parasitics that
the sign-off command extracted from each DEF (``runs/eco1_paths.txt``). In
functional mode, at SS for setup and FF for hold:

====================  ============  ===========  ===========  ==========
net                   setup before  setup after  hold before  hold after
====================  ============  ===========  ===========  ==========
``_02768_``           630.9         588.1        128.2        89.1
``ahb_hrdata[16]``    407.4         326.3        120.5        89.1
``net387``            528.3         447.0        106.0        133.6
====================  ============  ===========  ===========  ==========

Every changed path closes with 89 ps or more at both corners and in both
modes.

Checks seen failing
-------------------

Each of the revision's own checks was run once on a bad input:

=================================  ===========================================  ==========================================
check                              bad input                                    result
=================================  ===========================================  ==========================================
``release-2.0-digests``            the 2.1 top's GDS and DEF in place of 2.0's  FAIL on both files
``eco1-reach``                     the change reading ``net3202``               FAIL, ``read net net3202 has M5 V4``
``eco1-nets``                      the change without bit 16's buffer lines     FAIL, ``revision_rdata16`` changed but not
                                                                                named
``eco1-masks``                     M4 and V3 among the frozen layers            FAIL, 6 of 46 layers differ
``eco1-paths``                     one hold slack after the change at -5.0 ps   exit 1, worst slack after -5.0 ps
``check-power-sources-eco1``       one bump point moved by 1 nm                 exit 1, the bump points differ
``equivalence-eco1-final``         the 2.0 RTL as the reference                 NOT-EQUIVALENT
=================================  ===========================================  ==========================================
