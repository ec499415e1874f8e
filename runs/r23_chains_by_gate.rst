Run 23: chains shared out by gate, tree-stage hold repair without margin
=======================================================================

Run 22 left 3,300 hold buffers on scan links and many buffers that sign-off
did not need. This trial kept run 22's RTL (32-bit gate groups) and changed
the top's tree stage (``flow/top/cts.tcl``, ``flow/common/scan_reorder.tcl``):

* Once the tree stands, the 15 chains of ``clk`` share out their flops
  again: all their flops are taken gate by gate along a nearest-neighbour
  path through the gates' centres, from the westmost gate, and cut into the
  chains' old lengths. Each chain keeps its scan ports and its parity, and
  its output buffer moves next to its new last flop. ``repair_design`` then
  puts repeaters on the long scan nets that this makes.
* The tree stage's hold repair aims at 0 ps instead of 10. The route stage
  still repairs with its margins of 8 ps on the router's wires and 10 ps on
  sign-off's extraction.

It started from run 22's placed database, so synthesis and placement are
those of run 22.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - hold buffers inserted at the tree stage
     - 10,953
     - 9,209
   * - hold buffers inserted at the route stage
     - 4,669
     - 3,384
   * - hold buffers in the routed top
     - 15,622
     - 12,593
   * - of them into SI pins
     - 3,300
     - 1,361
   * - top cells
     - 130,563
     - 127,977
   * - standard-cell area (um2)
     - 24,188.6
     - 24,009.0

The shared-out chains left buffers on 1,219 SI pins, one on 1,112 of them
and at most five on any. Sign-off's timing of this
layout, after the flow's ECO and fill stages, passed every item
(``signoff run --only slack``)::

    PASS  slack        42 of 42 items passed, 1719 s
    figures: period_ns=0.833 setup_slack_ns=0.044791 hold_slack_ns=0.011552

The worst setup paths run from the ingress lane queue's head word to the
crossbar's request registers (+45.1 ps), so the lane queues keep their line
organisation, whose head comes straight from a register. A ring there would
add its read multiplexer to exactly those paths.

Hold buffers were 54% of run 17's, short of the target of half, and the
bench still took too long with 1,289 gate copies (design review Q1).
