Scan ports in functional mode
=============================

The early sign-off run of the placed top (``signoff run signoff/nat_top.toml
--early``) failed three times on the scan ports, each time for a different
reason, before it passed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Constraint on the scan ports in func mode
     - Early run
     - Placed WNS (ps)
   * - 3d0cdf1
     - 0 ps delay, setup cut
     - ``constrained`` fails: ``clk to cfg_clk: no bound on the paths to
       u_regs.cfg_bresp[1]$_DFFE_PP_/SI``
     - -29.9
   * - a799d48 (placed at 3f269ff)
     - 0 ps delay, timed
     - ``sdc`` fails: ``scan_in[0] ... no [[timing.port]] gives input_ns``,
       then ``[0, 0] ns as written at SS (max above 0)``
     - -27.3
   * - (trial)
     - 100 ps budget, timed
     - not run
     - -102.0
   * - 284c0b4
     - 100 ps budget, paths cut, chain 0 on cfg_clk
     - lock, placement, exceptions, constrained and sdc pass
     - +32.5

The first failure came from the stitch, which mixed ``clk`` and ``cfg_clk``
flops in one chain, so a ``clk`` path reached a register-domain flop's scan
input with its setup cut. The stitch now gives each clock chains of its own,
in name order, so the register domain's 200 flops form chain 0.

The trial with a 100 ps budget and timed paths showed why the paths cannot be
timed in functional mode: the slices' chains run from the west edge to the
far slices and back, and one 833 ps cycle cannot carry them.

::

   g_slice[7].u_slice -> scan_out[47]   -99.83 slack (VIOLATED)
   scan_in[45] -> g_slice[7].u_slice    -41.38 slack (VIOLATED)

In functional mode ``scan_en`` holds every scan flop on its data input and
nothing observes ``scan_out``. The functional constraints therefore keep
100 ps port budgets on the scan ports and cut their paths in that mode only,
with chain 0's ports timed against ``cfg_clk``. The shift constraints time the
same paths at 10 ns. The proof that no scan input reaches a register or an
output in functional mode is the equivalence check with ``scan_en`` held at 0
against the RTL, which has no scan; it runs with the routed netlists and is
not yet run.

The placed top at 284c0b4 has 115,956 instances (8 slices, 8,048 taps),
SLVT 4.7% of them, WNS +32.5 ps and TNS 0 at SS in func mode, and worst hold
-6.8 ps with ideal clocks. Placement leaves 181 slew and capacitance
violations for the clock tree and repair stages.

.. image:: images/nat_top_placed.png
   :width: 700
