Run 22: a clock gate for each group of 32 bits, chains walked gate by gate
=========================================================================

The first attempt at the cause that run 21 found. It changed two things and
rebuilt the top from synthesis to the route stage; the slice was not
changed.

* Every gated register of the top goes through the new ``gated_register``
  module, which splits it into groups of 32 bits with a copy of the clock
  gate for each group. The queue words of ``nat_fifo`` (both organisations),
  the crossbar's request, column, result, spare and verdict output
  registers, the ingress first and second registers and the pending entries
  all use it. The function is unchanged, and the gates stay 187 distinct
  enables. Synthesis kept 1,289 gates.
* The tree stage walks each scan chain clock gate by clock gate and, under
  each gate, leaf by leaf (``scan_order_by_gate``), instead of leaf by leaf
  in the order the chain first reached each leaf. Chain membership stayed as
  stitched after placement, so a chain still passed through 82 to 306 gates::

      scan chain 1: 2635 flops over 112 leaves under 82 clock gates
      scan chain 14: 2636 flops over 547 leaves under 306 clock gates

The top was built with ``make nat_top-route THREADS=8`` from a copy of the
release build, so only the top's stages ran again (the slice's tree stage
ran again because its script had changed, and wrote the same database).

Results at the route stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release)
     - Run 22
   * - hold buffers inserted at the tree stage
     - 14,455
     - 10,953
   * - hold buffers inserted at the route stage
     - 8,882
     - 4,669
   * - hold buffers in the routed top
     - 23,337
     - 15,622
   * - of them into SI pins
     - 9,954
     - 3,300
   * - top cells
     - 137,243
     - 130,563
   * - clock buffers
     - 5,588
     - 5,020
   * - clock gates
     - 187
     - 1,289
   * - standard-cell area (um2)
     - 24,681.6
     - 24,188.6
   * - route stage setup and hold (ps, sign-off's extraction)
     - +40.7, +12.1
     - +54.6, +11.9

Hold buffers fell by a third. The scan links gave most of it. The
functional paths into queue words and request registers gave the rest, but
the descriptor inputs into the ingress first registers (2,304 buffers at
the tree stage) did not improve, since their hold comes from the port
budget against the mean clock arrival and not from the gates.

A descriptor input at FF, on the route stage's database (the first flop
is the reference pin, the second the capture register)::

    386.7 ^ u_recirc.entry_released[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    513.7 v u_ingress.g_lane[0].u_first.q[100]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    450.7 ^ u_ingress.g_lane[0].u_first.q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     48.3   slack (MET)

Ten hold buffers stand on that path, inserted at the tree stage, and it
keeps 48 ps of slack.

What followed
-------------

The gate-by-gate walk inside a chain left 3,300 scan buffers, because each
chain still crossed many gates. Run 23 shares the flops of all chains of a
clock out again by gate. The testbench and mutant draw of this RTL passed
(bench 16 of 16, mutants 2 of 2 at the top; 15 of 15 and 2 of 2 at the
slice), but the review of the change found that the bench's runs took 47 s
together instead of 24 s, over the 40 s that sign-off asks for, because
every gate copy is a clock of its own in the simulator (design review row
Q1).
