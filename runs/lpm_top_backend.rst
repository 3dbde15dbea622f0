Top level runs: clock tree, routing and first sign-off
=======================================================

The top runs from its placement through ``make htree-top``, ``cts-top``,
``route-top``, ``finish-top`` and ``signoff-top-layout`` (``flow/top/top.mk``).
The figures below are from the partition's own views (abstract, slow, typical
and fast Liberty and GDS of the routed partition), 110.16 x 183.87 um, on a die
of 292.086 x 379.62 um. Timing is at SS with 5% OCV, 10% on the root arrays,
25 ps of setup and 8 ps of hold uncertainty, and hold at FF too. Every figure
that rests on the fakeram models is an estimate.

Results
-------

=================  =========  ========  ============  =========  ==========  ==========  =============================
stage              WNS (ps)   TNS (ps)  hold (ps)     overflow   DRC         area (um2)  partition taps, slow/fast (ps)
=================  =========  ========  ============  =========  ==========  ==========  =============================
dplace             +84.0      0         +18.5 (SS)    --         --          96,140      ideal
htree              --         --        --            --         --          --          175.6-176.6 / 113.0-113.5
cts                +34.8      0         +6.2          --         --          96,194      175.6-176.6 / 113.0-113.5
groute             +21.8      0         +7.0          0          --          96,356      170.9-171.4 / 98.9-99.2
droute, extracted  +30.9      0         +7.2          --         0           96,356      158.6-160.3 / 91.4-92.3
sign-off           +14.5      0         +4.7          --         0 (router)  --          --
=================  =========  ========  ============  =========  ==========  ==========  =============================

From synthesis to the merged GDS the top takes about 45 s (clock trees 10 s,
global route 8 s, detailed route 6 s, fill and views 4 s, GDS 5 s), and
sign-off's timing and layout groups about 4 minutes with 8 jobs.

Area is the design area as the router reports it, macros and partitions
included (87% of the core). The top's own cells take 1,470 um2, of which 755
hold buffers take 68.5 um2 (4.7%). Tap arrivals are the late arrival of the
rising edge at each partition's ``clk`` pin. Up to ``cts`` they come from the
placement estimate, at ``groute`` from the global routes, and after that from
extraction.

=====================================  ===================  ==================
clock figure (extracted, slow corner)  measured             target
=====================================  ===================  ==================
partition tap spread                   1.7 ps (fast 0.9)    25 ps
top registers, late arrival            332.9 to 361.8 ps    --
partition registers (tap + view)       about 356 ps         --
insertion delay, sign-off              333 ps (top mean)    595 ps
skew, sign-off ``clock_skew_ns``       34.6 ps              100 ps
clock slew at registers, sign-off      26.6 ps              60 ps
=====================================  ===================  ==================

The H-tree's wires end on M6 and M7 in the routed DEF, with the width rule:
the trunk has 148.3 um of M6, the bar 60.7 um of M6, and the spines 195.5 and
195.2 um of M7, besides the vias down to the pins.

H-tree off its layers
---------------------

The first global route put the spines of the H on M4 and M5 although the
clock layer range was M6 to M7 (``set_routing_layers -clock``)::

  groute: clock_west_spine has 0 guides on M6 and M7 and 16 below them away from its pins
  Error: global_route.tcl, 69 groute: the H-tree net clock_west_spine leaves M6 and M7 away from its pins

The router keeps nets with a non-default rule off the clock layer range, and a
trial without the rule moved only some of them up. Its own net routing command
holds them, but belongs to the tools, so ``flow/top/global_route.tcl`` and
``detail_route.tcl`` source a hook named by ``PNR_NET_LAYERS_HOOK`` and the
hook is requested for ``tools/``. With a width of 0.16 um and a spacing of
0.144 um the trunk and bar still left M6 in places, so the rule now sets the
width alone. The LEF's spacing table already asks 0.072 um beside a wire that
wide, over twice the minimum. A width of 0.064 um would break the deck's rule
against even multiples of the minimum width (``M6.W.3``).

One tree call
-------------

Built in one call, the trees below the centre tap and below the stream gates
left the gated registers a whole tree behind the free ones::

  latency clk slow: 152.99 to 617.33 ps, skew 464.34 ps

The stream trees and the hclk tree are now built first and the tree below the
centre tap after them, which then balances the free registers against those
behind the gates. The top's registers came within 64 ps of each other, and
within 44 ps once routed.

Partitions taken for registers
------------------------------

Once the partition had a timing view, the search for the top registers that
talk to a partition also took each partition's ``clk`` pin (the view is a
register to the timer), and the balancing put a buffer between ``u_trie_gate1``
and ``u_trie1/clk``. The taps then spread over 25 ps at global route::

  groute: tap u_trie1/clk arrives at 191.9 to 218.7 ps at the slow corner
  groute: tap u_trie0/clk arrives at 169.8 to 194.0 ps at the slow corner

Blocks are now left out of that search.

Balancing to the partitions
---------------------------

The partition's view puts 196 ps of its own tree behind its ``clk`` pin at the
slew there, so its registers sit at about 372 ps, while the top's registers
that talk to it came out at 308 ps. A chain of three buffers behind the centre
tap now delays the whole top tree, which keeps the top's own skew small, and
each stream's registers may then take buffers of their own ahead of their
clock pins (none were needed)::

  cts: the top's registers that talk to the partitions at 314.1 ps, the partitions' at 371.9 ps
  cts: centre tap delayed by 3 buffers, the top's registers at 373.3 ps

A buffer stage ahead of a group adds 30 to 36 ps, so a stage that overshoots by
more than it gains is taken out again.

Extraction not read
-------------------

The first detailed route reported hold at -18.3 ps with the partition tap at
54.5 ps. ``extract_parasitics`` had annotated nothing (``Found 11499
unannotated drivers``), so every wire counted as zero. The route and finish
stages now write the SPEF and read it back, and the same layout then met hold
by +6.3 ps.

Sign-off
--------

The first run of ``signoff run ... --only timing,layout`` failed two checks::

  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  FAIL  constrained  fail endpoints/func: 3 endpoints are unconstrained: u_trie1/chain_in[79], u_trie2/chain_in[79], u_trie3/chain_in[79]

``buffer_ports`` passes ``scan_en`` by, since the functional constraints hold
it by case analysis, so global placement now buffers it by hand. Each
partition drives ``chain_out[79]`` as a constant 0 (the copy mask shifted
right), so its view has no arc to that pin, and both SDCs now hold the next
partition's ``chain_in[79]`` at 0 with a written reason. In the second run
electrical and constrained pass.

=============  ===========================  =================================
check          first run                    second run
=============  ===========================  =================================
electrical     FAIL (scan_en)               PASS
constrained    FAIL (3 endpoints)           PASS
slack          PASS, +69.7 / +3.8 ps        PASS, +14.5 / +4.7 ps
clocks         PASS                         PASS, skew 34.6 ps, latency 333 ps
routing        PASS, 0 violations           PASS, 0 violations
placement      PASS                         PASS
grid, macros   PASS                         PASS
power          PASS, 48.5 mW                ERROR (bench file missing)
ir             PASS, 1.02% (limit 2.0%)     ERROR (bench file missing)
sdc, corners,  PASS                         PASS
exceptions
=============  ===========================  =================================

The second run's slack comes from a new synthesis of the top, after the
partition's views changed. Its worst setup path is the request input
``req0_valid`` into ``u_enable0.flight_count[3]`` (+14.5 ps), which crosses
four buffers from the north pins to the stream's enable logic. Its worst hold
is +4.7 ps at FF in the shift mode. In the second run power and ir could not
run, because ``designs/lpm_top.json`` names ``tb/lpm_tb_pkg.sv``, which was not
in the checkout at the time. The drop figure of the first run used the bump
points of ``signoff/lpm_top.power.toml``.

Not run or not checked
----------------------

* drc and lvs were left out, as at the top drc is most of a sign-off run.
* The partitions are timed by their views, not flat. Flat timing was not run.
* The M9 straps end 9 nm beyond the die edge (``GRT-0041`` for VSS), which no
  check has flagged so far.
* ``report_clock_skew`` gives 243 ps for the clock gating checks of the tap
  gates, whose clock pins sit ahead of the partitions' own trees. Between
  registers the skew is 34.6 ps.
