Slice floorplan and placement
=============================

The slice outline is sized by ``flow/slice/floorplan.tcl`` from the
synthesized netlist: standard cells with their scan twins, two hold buffers
for every macro input and 15% growth for taps, repair and the clock tree, plus
the macros, at 62% utilization and 1.6:1. That gave a die of 209.3 by 131.2 um
(core 208.2 by 130.1 um). The twelve macros stand upright along the north edge
in five facing pairs (MY and R0) with the 256x64 macros stacked in the middle
pair. At 62% the channels come out at 7.5 to 7.9 um instead of the plan's
estimate of about 9 um. Global routing of a trial placement showed no
overflow (busiest cell at 104% in the middle channel), so utilization was
kept at its target rather than widening the channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst hold, ideal clocks (ps)
     - Utilization
   * - a
     - 9ab473a
     - first placement
     - +60.0
     - 0
     - -8
     - 60.6%
   * - b
     - c8f6316
     - outputs loaded with 40 fF
     - +39.4
     - 0
     - -7.4
     - 60.7%
   * - c
     - 3f269ff
     - LVT and SLVT only (r04)
     - +43.8
     - 0
     - -9.9
     - 60.6%

The worst paths are in the stage 4 to 5 loop of the pipeline
(``decided_forward`` to ``late_sequence_ok`` and the maxend and ack-distance
terms of the window check). Input paths have about 200 ps to spare and
register-to-output paths about 100 ps.

Run b loads every slice output with 40 fF. The top's first placement showed
a slice pin driving 33 fF of top wiring at 395 ps slew, so the slice now sizes
its output drivers for the wire it will see.

Scan is swapped in after the floorplan and stitched by location into four
chains of 892 and 893 flops. SDFH has only an inverting output, so the odd
chain ends in an inverter. The placed slice passes the floorplan check and
the early sign-off run (lock, placement with taps, sdc, constrained and
exceptions in both modes). Hold is not repaired yet, since there is no clock
tree. The cells gather in the middle of the logic band, between the pins of
the request and result streams (picture below); the outer channels hold no
cells yet.

.. image:: images/nat_slice_placed.png
   :width: 600
