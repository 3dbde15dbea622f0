Trie partition runs
===================

These runs take the placed partition through the clock tree, routing and
finishing to its GDS and views. Setup figures are at the slow corner and
hold figures at the fast corner, in ps. Stage figures come from the layout
tool's own estimates or extraction, and sign-off figures from ``signoff run
signoff/lpm_trie.toml --only timing,layout,decks``. Every path into or out
of an SRAM rests on the fakeram models, so those figures are estimates.

==========================================  ==========  =========  ======  =========  ========  ===========  ===========
run                                         reached     WNS        TNS     hold       overflow  DRC          utilization
==========================================  ==========  =========  ======  =========  ========  ===========  ===========
1 one tree, macros on a branch (trial)      clock tree  +32.7      0       +6.0       --        --           52.9%
2 one tree, a buffer per macro (trial)      clock tree  +52.7      0       +5.6       --        --           52.8%
3 columns 0.020 um apart (trial)            routed      +55.3      0       +1.9       0         11 (router)  52.9%
4 one tree in the flow                      global      -273.7     -1078   -82.3      0         --           53.2%
5 a tree per channel, fill after routing    routed      +62.0      0       +11.4      0         0 (router)   52.6%
6 decap fill before routing                 sign-off 1  +65.9      0       +10.2      0         0            52.6%
7 names apart, slew repair at global route  sign-off 2  +66.1      0       +9.5       0         0            52.6%
8 second slew repair, 10% slew margin       sign-off 3  +66.8      0       +10.4      0         0            52.7%
9 run 7 again, final                        sign-off 4  +66.1      0       +9.5       0         0            52.6%
==========================================  ==========  =========  ======  =========  ========  ===========  ===========

Run 4 is given before repair at global routing. After repair it reached
+21.8 ps and +11.0 ps with 923 hold buffers. Utilization is sign-off's
figure where a sign-off run exists, and otherwise the placer's, which reads
about 0.2 points higher on the same layout.

Macro clocks on the register tree
---------------------------------

The SRAM clock pins were taken off the clock net before the tree was built,
and hung on the register tree afterwards, so that the macros' 50 ps of hold
at their 912 inputs falls within a clock lead. In the first trial each macro
pin went straight onto the branch net nearest a target arrival. Four macros
landed on one net (``clknet_3_3_0_clk``), whose 100 fF (25 fF a pin) slowed
its registers from about 180 to 240 ps::

    u_level4.u_node.u_macro/wd_in[32] (fakeram_256x128)  186.46  159.63  -26.83 (VIOLATED)
    Inserted 359 hold buffers.

Each macro now has its own buffer (``BUFx12_ASAP7_75t_L``) just outside its
pin edge, fed from a branch of its own channel's tree that arrives about 95
ps before the registers' mean (``sram_branch_lead``). The buffer gives back
part of that, so the macros lead the registers by 20 to 46 ps at the slow
corner and 13 to 30 ps at the fast one. No hold buffer now stands at an SRAM
input. The SRAM address and data inputs had at least 235 ps of setup slack
after placement, so the lead costs nothing there.

==================================  =========  =========
                                    run 1      run 9
==================================  =========  =========
hold buffers                        359        79
hold buffers at SRAM inputs         --         0
hold buffer area of cell area       --         0.42%
==================================  =========  =========

Macro ends and the strip obstructions
-------------------------------------

The first detailed route on the floorplan as placed left 11 markers::

    Metal Spacing  inst:u_leaf.u_bank0.u_macro inst:u_leaf.u_bank1.u_macro
                   (59.2720, 0.2880) - (59.2920, 84.2880) on Layer M4
    Metal Spacing  net:_02820_ obstruction:
                   (16.9660, 0.2880) - (16.9900, 0.3360) on Layer M4
    Short          net:_02532_ net:VSS  (101.5680, 0.3360) - (101.5930, 0.3600) on Layer M4

The middle and east macro columns stood 0.020 um apart, so their M4
obstructions, which count as wide metal, broke the 0.072 um wide-metal
spacing. The end pin of each macro lies 0.048 um from its edge, and the M1
to M4 obstructions that close the strips between the macros and the die edge
reached right up to the macro, so a wire on that pin stood 0.048 um from
wide metal. ``flow/floorplan.py`` now puts the east column at least 0.072 um
from the middle one (``macro_spacing``, 0.074 um after snapping to the
site), and ``flow/trie/floorplan.tcl`` stops each strip 0.024 um short of
its macro (``strip_clearance``). Detailed routing has closed with no marker
since.

One clock tree across the macro block
-------------------------------------

With one tree from the clock pin, placement-based timing after repair showed
+64.9 ps, but global routing showed::

    worst slack max -273.7
    worst slack min -82.3
    [INFO RSZ-0032] Inserted 923 hold buffers.

The worst hold path reached its capture flop through ``clkbuf_5_4__f_clk``
at (33, 2) um, in the west channel, driven from ``clkbuf_4_2_0_clk`` at (78,
18) um in the east channel. The middle and east columns close M1 to M4 over
34 um, so that wire went up to the corridor and back, 40 fF, and the tree
builder had not foreseen it. Its skew came to 163 ps, and
``repair_clock_tree`` undid its only round. The clock stage now splits the
registers at the east column's west edge into two trees, each from a tap
buffer at its channel's mouth on the corridor, both driven from a root
buffer beside the clock pin (544 registers west, 1,955 east).

=====================================  =========  =========
                                       run 4      run 9
=====================================  =========  =========
hold before repair at global route     -82.3      +6.6
hold buffers                           923        79
=====================================  =========  =========

The same detours hit data nets. In run 4 the worst was ``_03607_``, from
(77, 182) to (41, 179) um, with 39 fF of wire where placement had assumed 37
um, and run 9 still shows -299.1 ps of setup at global routing before
repair. Repair at global routing sizes these drivers and buffers the nets,
and the layout then meets timing with about 60 ps to spare. Placement with a
fence per pipeline level would shorten these nets, and was not tried.

Fill cells
----------

Filling after routing with ``FILLER`` and ``FILLERxp5`` cells alone placed
300,384 instances. The decap cells are up to 22 sites wide but carry M1
shapes, so they now go in before detailed routing, which keeps its wires
clear of them. The rows take 35,618 fill instances, and the router still
closes with no marker.

GDS and utilization
-------------------

``flow/gds.py`` reads the routed DEF with the platform's KLayout layer map
in place, takes each cell's layout from the kit's three cell GDS files, and
keeps the two SRAM models, which ship no layout, as empty cells. The map
puts pin shapes on datatype 251, and the kit's DRC deck reads only datatype
0, so no copy to another datatype is needed. The script also draws each
port's pin shape on its metal, so that the top's wires that end on a pin
meet metal. Given no empty list, or without the LVT cells' GDS, the script
stops with the cells that have no layout.

Utilization came to 52.6 to 52.7% on every routed run, inside 53 +- 1%. The
cells grew 10% from the scan netlist (1,240 um2) to the routed partition
(1,365 um2), against the 15% that ``flow/floorplan.py`` assumes, so the
outline derivation stays as it is.

Sign-off runs 1 to 3
--------------------

Sign-off run 1 failed four checks::

    FAIL  parasitics   fail SS: 56 of 8803 loaded nets have no or partial parasitics
                       (unrouted or open?): clock_tap_east, clock_tap_west, scan_enable_0_1, ...
    FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_level2.read_index[1]$_DFF_P_/D
                       0.4962 ns (at most 0.32)
    ERROR power        Cannot add cell `\clock_tap_east' because a signal with the same name
                       was already created
    ERROR ir           (the same)

The clock taps and the scan enable buffers had the names of the nets that
they drive, which a netlist cannot hold. The nets and buffers now have names
of their own (``clock_west``, ``scan_enable_0_1_buffer`` and so on). The
slew misses were corridor nets again, whose drivers no step had sized for
the routed length, so global routing now runs ``repair_design`` before
timing repair. Run 2 passed every check but power and ir.

The worst slew in run 2 was 313.4 ps against 320 ps, on ``load_slew1872/A``.
Run 3 added a 10% slew margin and a second repair round on the new buffers'
routes. It placed 15 more buffers, and the worst slew came to 315.4 ps on
``load_slew1881/A``, so both were taken out again. The global route
estimates these nets longer than the router builds them.

Sign-off run 4
--------------

This is the flow as it stands, from a clean build of every stage::

    PASS  placement, grid, parasitics, electrical, slack, corners, macros,
          lvs, exceptions, constrained, clocks, sdc, routing, drc
    N/A   antenna      the kit has no antenna rules
    ERROR power        error run: the design's bench: there is no file tb/lpm_tb_pkg.sv
    ERROR ir           error run: the design's bench: there is no file tb/lpm_tb_pkg.sv

=================================  ===================================
figure                             value
=================================  ===================================
setup slack, slow corner           +66.1 ps, u_level1 node record to out_index[8]
hold slack, fast corner            +9.5 ps, u_level4.read_key[33] to read_key[34] SI
clock latency, slow corner         182 ps (mean register arrival)
clock skew                         23.7 ps
clock slew at typical              28.7 ps (limit 60)
port register skew                 14.4 ps (limit 41.7)
worst slew, slow corner            313.4 ps (limit 320)
utilization                        52.6% (target 53 +- 1)
standard cell area                 1,365 um2 in 7,941 cells, 3.2% SLVT
router markers, DRC markers        0 and 0
=================================  ===================================

The antenna check runs, but the technology LEF has no antenna rules, so it
finds nothing by construction. The kit has no LVS deck, and sign-off traced
the GDS's metal and vias to the cells' pins with the SRAMs as black boxes.
The DRC deck ran on 46 of the die's 228 windows, and left 9,944 markers in
the 7 rules that stock blocks break too, which sign-off does not judge.
Power and static IR drop did not run, because the bench that gives their
activity does not build (in run 2 ``tb/lpm_tb.sv:506:3: Reference to
'probe_t' before declaration``, in run 4 a missing ``tb/lpm_tb_pkg.sv``), so
the 0.5% IR limit is unchecked. The congestion picture comes from the
picture tool's own global route, which reports 6,786 tracks of overflow
(5,278 on M2, 1,508 on M4) where the layout tool's route ends with none, so
it shows where the demand gathers and not how much.