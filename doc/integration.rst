Brechin-NAT integration notes
=============================

Brechin-NAT is delivered as a hardened top (``nat_top``) that contains
``SLICES`` copies of one hardened slice (``nat_slice``). These notes list what
the chip must provide at its boundary and what the hand-off contains. Port
formats and timing at the ports are in the Brechin-NAT interface
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement
   * - ``clk``
     - 833 ps
     - 1.2 GHz core clock
   * - ``cfg_clk``
     - 1,666 ps
     - divided by two from the source of ``clk``, rising edges aligned with
       every other rising edge of ``clk``

The block times all paths between the two clocks as synchronous, so
``cfg_clk`` must be generated from the same source as ``clk``, and its rising
edge must arrive at the block's pin in phase with a rising edge of ``clk``.
The two clock pins are on the west edge next to each other, and the block
balances both trees internally. Any phase error between the pins adds to the
skew across the block's 120 ps budget.

In the ``shift`` mode both clock pins are driven by the tester at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Requirement
   * - ``rst_n``
     - ``clk``
     - active low, asserted and released at any time
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - active low, asserted and released at any time

Both resets are synchronized inside the block, so the chip needs no reset
synchronizer of its own. The two may be asserted together or alone, and each
resets only its own domain. At power-up both must stay asserted until the
clocks run. After ``rst_n`` is released, the block clears its sessions for
at least 256 cycles, and ``STATUS.busy`` reads 1 until it has finished.
Software then sets ``CTRL.enable``, which a register reset returns to 0.

While ``test_mode`` is 1 the reset inputs bypass the synchronizers and act
directly, so the tester controls them.

Scan
----

Scan is full, with mux-D flops. ``scan_en`` selects the shift path and
``test_mode`` is held at 1 through both shift and capture. The block has
``16 + 4 * SLICES`` chains (48 at eight slices), ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 are the top's own and hold from about 200
flops (chain 0) to 2,636. Chains 16 and above pass straight through the
slices, four to a slice, with 892 or 893 flops each. The register domain's
flops form chain 0, which is timed against ``cfg_clk``. The scan pins are on
the west edge, in pairs.

In functional mode ``scan_en`` must be held at 0, which holds every scan flop
on its data input, and ``scan_out`` is not observed. The top's functional
constraints cut the paths of the scan ports and give them port budgets of
100 ps.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (timing is closed
at 0.63 V). The top's supply mesh is on M8 and M9 and expects bumps on M9 at a
50 um pitch, alternating VDD and VSS, over the whole block. The grid is sized
for about 15 mA per VDD bump at power-virus activity (about 2 W/mm2). The
static drop inside the block is held to 1.0% in the top grid and 1.4% in a
slice at virus power, which is the whole of the 3% allowed at 1.25 times
virus power. Bump resistance and the package are the chip's own and are
not in those figures.

SRAM clocks are never gated, so the 96 SRAMs draw about 310 mW whenever
``clk`` runs, whatever the traffic.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - yes
     - yes, slices merged
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - yes
     - yes
   * - Netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, by mode
     - ``func``, ``shift``
     - ``func``, ``shift``
   * - IR-drop maps at virus power
     -
     - before and after the grid work

``make`` builds all views from a clean checkout. The top's timing model
includes the slices.

Estimates
---------

The SRAM macros have only a typical timing view, which sign-off derates by
10%, and their power is taken from specified figures (3.0 mW for a 256x128,
1.8 mW for a 256x64 at one access a cycle). Every timing, power and IR figure
that involves the macros is therefore an estimate. The IR maps use the
power-virus run with every macro charged its specified power. Until the top
has been routed, the net count at the band's busiest cut, from which the band
height of 100 um was chosen, is an estimate. The die is 886.0 by 378.8 um.
