Slice clock tree, routing and first sign-off
============================================

The slice was taken from its placement through the clock tree, routing, fill
and GDS with ``flow/slice/cts.tcl``, ``flow/common/route.tcl`` and
``flow/common/finish.tcl``, and its timing views were written again from the
routed database. The whole flow from synthesis to GDS takes under a minute at
eight threads.

Clock tree
----------

The register tree has 156 buffers, six levels and 178 to 188 ps of latency at
SS by the tree builder's estimate. The twelve SRAM clock pins are taken off the
port net before the tree is built and get a branch of their own (a buffer at
the port and 16 more), which the tree builder balances to within 8 ps. They
are clocked at 147 to 154 ps, about 30 ps ahead of the registers, so the
address and data registers launch after the macros sample. Each SRAM clock
pin loads 25 fF, so a single buffer for six macros first gave 700 ps of
latency and 1.5 ns edges: the branch needs a leaf buffer at every macro.

Scan chains were stitched by location before the tree, so a chain wandered
between leaf buffers and every step between two leaves paid their skew in
shift-mode hold. Once the tree stands, ``flow/common/scan_reorder.tcl`` walks
each chain leaf by leaf. The slice's hold buffers fell from 1,856 to 914 at
the tree stage (1,197 in the routed slice, most on port inputs).

Routing
-------

The first detailed route left four violations (spacing and shorts on M4) at
the write-enable pin of the lower 256x64 macro of each stack, 0.9 um below its
top edge and so against the macro above. The stacks were opened by 1.728 um
(four steps of the 0.432 um grid) and the next route was clean. The filler
step needs each threshold flavour's fillers (DPL-0050 with L alone).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Cells (no fill, taps)
   * - placement, ideal clocks
     - +43.8
     - -9.9
     -
     - 12,986
   * - clock tree, estimates
     - +43.8
     - +10.0 (margin)
     -
     - 13,960
   * - routed, gate (func, SS / FF)
     - +50.7
     - +8.9
     - 0
     - 14,234

Sign-off
--------

A first full run on the routed slice before the chain reorder passed 26
checks. It failed ``coverage``, because the simulator's coverage build
computed a wrong hash in ``nat_ingress`` (see r10), and ``record``, because no
figures had been recorded yet. Excerpt::

    PASS  slack        36 of 36 items passed, 187 s
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  ir           2 of 2 items passed, 985 s
    SIGNOFF FAIL nat_slice (not signed off): 26 passed; failed: coverage, record
    figures: power_mw=46.734 setup_slack_ns=0.06391 hold_slack_ns=0.005901

The run on the reordered slice and the fixed RTL is given in the table of
runs.
