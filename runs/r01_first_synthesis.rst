First synthesis and the slice count
===================================

Both levels were synthesized at full size from their first RTL, the slice
flat with its twelve macros and the top with ``nat_slice`` as a black box
carrying the slice's timing view. Synthesis kept every register, mapped to
scan-ready flops and kept the instantiated clock gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Registers
     - Plan
   * - ``nat_slice``
     - f5e9e92
     - 12,642
     - 3,569
     - 33,000
   * - ``nat_top`` (own cells)
     - 257b825
     - 105,815
     - 41,868
     - 35,000 (40,000 to 45,000 by flop count)

The slice is about 40% of its estimate, because its sessions live in the
macros and its logic is one pipeline. The top is about three times its
estimate. Its flops sit in the crossbar queues (per slice a new-descriptor
queue for each port, a two-entry recirculation lane and result queues for
each verdict port and for the recirculation unit), the pending table and the
ingress lanes, which the plan did not size.

``SLICES`` is set to 8, the top of its range. With the placed counts of the
run in r06 (16,901 instances a slice with taps and macros, 114,694 at the top
without the slices) eight slices give about 250,000 instances, the nearest to
300,000 that the range allows. The throughput goal also needs eight. The
workload run gave 1,954 verdicts per 1,000 cycles at eight slices (1,949 after
the trim of r04). Builds of
the same testbench with the default changed to seven, six and five slices gave
1,919, 1,864 and 1,750, so only eight meet the goal of 1,900.

The counts stay off the plan's estimates with ``SLICES`` set. Neither level
was padded or cut to reach them. The top was later made smaller by storing
only the bits that carry information (r04).
