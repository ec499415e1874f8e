Run 31: one clock walk, one prefix list and one checksum helper
================================================================

Three pieces of code were repeated. The walk from a clock net up to its
port or to the first clock gate stood in ``scan_stitch.tcl`` and in
``scan_reorder.tcl`` (twice). The sorting of cells by name prefix stood in
``clock_levels.tcl``, ``clock_caps.tcl`` and ``power_groups.py``. A file
checksum stood in both hand-off scripts. They now live in
``flow/common/clock_walk.tcl`` (``clock_source`` and ``cell_kind``),
``flow/common/cell_kinds.txt`` (read by the Tcl helper and by
``power_groups.py``) and ``scripts/checksum.py``. The walk of
``clock_levels.tcl`` runs down from the ports to the sinks, which no other
script does, so it stays there and uses ``cell_kind`` alone. Commits
55edb3e and d534fcf.

Every output was taken before (21b9d34) and after on the same inputs, the
stages at 4 threads in copies of the repository:

.. list-table::
   :header-rows: 1

   * - Output
     - Input
     - Before and after
   * - ``clock_levels.tcl`` table
     - HEAD's routed top and its tree stage
     - identical (e8f7e9a5, 2204fd6b)
   * - ``clock_caps.tcl`` result lines
     - the same two databases
     - identical
   * - ``power_groups.py`` table
     - run 28's ``power/instances.tsv``
     - identical (27d8d530); the unread row still exits 1
   * - hand-off manifest and SDC check
     - links to the same layouts and sign-off folders
     - identical, and the broken copy still fails with the same lines
   * - slice placed DEF, tree-stage DEF, scan chains
     - the slice's pins stage
     - identical (e9d65a04, fc8ae472, c4469dd1)
   * - top placed DEF, tree-stage DEF, scan chains
     - the top's pins stage
     - identical (07918c63, cd86183f, f6c1108b)

With ``cell_kinds.txt`` removed, ``power_groups.py`` and
``clock_levels.tcl`` both exit 1. The hand-off check ran on stand-ins for
the views that the build folder lacked, so it shows only that the old and
new scripts behave alike. The layout of run 32 was built with the new
scripts at 8 threads, and its slice wrote release 1.0's final DEF
(9f25611b) and its top the tree stage of the candidate (``cts.odb`` md5
fc42faa2).
