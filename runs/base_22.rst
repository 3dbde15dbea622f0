Base of release 2.2: the revision field's cells in the layout
=============================================================

The base of release 2.2 is both levels laid out from their sources with
release 2.0's flow. Its one flow change places the revision field's cells:
STATUS bits 31:16 come from 16 tie pairs (``rtl/lpm_revision_bit.sv``,
instances ``u_ahb.u_revision16`` to ``u_ahb.u_revision31``), and each bit net
must stay on M2 and below so that a metal revision of 2.2 turns a bit on the
lower masks alone. The partition's RTL and flow are release 2.0's.

Synthesis
---------

With ``keep`` on the tie cells alone, synthesis kept only the tie that drives
each bit and dropped the other (16 ties in the netlist). A ``dont_touch``
attribute on the instances changed nothing. With ``keep`` on the wrapper's two
nets, the bit net and an open net on the other tie, all 32 ties and the 16 bit
nets stay, and each bit net goes to one gate of the read multiplexer (AO221 or
AO332 with the STATUS read select; bit 19 enters its gate on two pins).

Placement and routing
---------------------

``flow/top/revision_field.tcl`` runs after the spare cells in global
placement. It anchors at the median of the ``spare_ahb_*`` cells, at the west
edge beside the AHB pins, and puts each pair, tie-high then tie-low, on the
nearest free sites, fixed and dont_touch with its nets. Three layouts of the
top were routed in the development build, each from global placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 10

   * - layout
     - bit nets (layers)
     - setup
     - hold
   * - pairs fixed, readers left free
     - 1 on M1-M2, 13 up to M3, 1 to M4, 1 to M6
     - +57.0
     - +5.8
   * - readers fixed after their pairs
     - 14 on M1-M2, bit 20 to M3, bit 18 to M4
     - +39.3
     - +7.5
   * - readers fixed, bit nets held to M2
     - 16 on M1-M2
     - +39.3
     - +7.5

Slack is the layout's own extraction at its last stage (SS setup, FF hold).
With the readers free, repair and legalization moved them up to three rows
and 6 um away from their ties (bit 16's reader from the site after its pair
to 7.56, 199.26 um), and bit 25's net climbed to M6 on its way back. Fixed on
the sites after their pairs and dont_touch, the readers stay, and 14 nets route
on M1 and M2 alone. The last two run up to M3 and M4 where the router finds M2
taken near the core edge, so global and detailed routing now hold the 16 bit
nets to M2 (``hold_eco_layers`` of the tool hooks, range M2-M2; the pins stand
on M1). The setup change between the first two layouts is on the root-stage
paths (``u_root0.entry[18]`` to ``u_root0.lookup_index[9]``), far from the
field, and lies within the 20 ps that placement moves slack between runs.

The third layout's sign-off timing (``signoff run signoff/lpm_top.toml --only
slack,electrical``, development build of commit 3a4e92c): setup +44.9 ps and
hold +6.5 ps, electrical 13 of 13. Release 2.0's top read +57.0 and +3.2 ps.

The whole sign-off of the base, from a fresh checkout, is in ``release.rst``
and the README's target table.
