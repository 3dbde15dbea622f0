Release 1.0
===========

Release 1.0 is the layout of commit ``a646233``. Every later commit up to the
release commit changes only records, documents, the pending list and the
manifest, none of which is an input of a flow stage, so the release commit
rebuilds the same layout.

The release was made in a fresh checkout of ``a646233`` with an empty
``build/``, on 8 layout threads, in this order:

#. ``make signoff SIGNOFF_FLAGS=--record``: both levels from the sources to
   GDS with their ECO stages, ``make handoff``, the whole sign-off run of each
   level, equivalence of both final netlists, the own checks and the reports.
   All its steps passed after 1,907 s.
#. ``signoff run signoff/lpm_trie.toml --release`` and
   ``signoff run signoff/lpm_top.toml --release`` on the same build.

=========  ============================  ==================================================
level      release run                   verdict
=========  ============================  ==================================================
lpm_trie   SIGNOFF PASS, 30 checks pass  released, signed off
lpm_top    SIGNOFF FAIL, 30 checks pass  released OPEN: ir alone fails, a fault of the
           and ir fails                  command's block model
=========  ============================  ==================================================

The release run of the top reads::

  fail drop/VDD: 6.3281 % (at most 2), 44.3 mV at u_trie3 (237.676, 287.682)
  fail drop/VSS: 6.5593 % (at most 2), 45.9 mV at u_trie3 (237.868, 287.675)
  SIGNOFF FAIL lpm_top (not signed off): 30 passed; failed: ir

A release run honours no pending row, so the ir item that the whole run
shows as OPEN fails here. The command gives each partition its whole current
at one node at the middle of each strap (``runs/lpm_top_ir.rst``). The stand-in
check, ``make spread-ir`` in the same clean run, reads 1.265% (VDD) and
1.292% (VSS) at the top against 2.0%, and 1.638% and 1.642% with the
partition added against 2.5% (``runs/ir/drop_report.txt``). Every drop figure
rests on the fakeram models and is an estimate.

The records are ``runs/signoff/lpm_trie.txt`` and ``lpm_top.txt`` (the whole
runs of ``make signoff``), ``runs/signoff/lpm_trie_release.txt`` and
``lpm_top_release.txt`` (the release runs), ``runs/signoff.csv`` (recorded by
the first), and ``views/MANIFEST`` (the hand-off views of that build).
