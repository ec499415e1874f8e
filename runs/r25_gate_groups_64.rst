Run 25: gate copies for groups of 64 bits
=========================================

Design review Q1 showed that with 1,289 gate copies the bench's runs took
longer than the 40 s that sign-off asks for. This run takes groups of up to
64 bits (``gated_register``'s ``GROUP``), which gives 679 gate copies, and
keeps run 23's tree stage. It was built with the RTL and flow as committed
at f045422, from a copy of the release build with ``make nat_top-final
THREADS=8``, so only the top was built again and the slice is the released
one. A clean clone of cd54830, built by CI's checks with an empty
``build/``, wrote the same final DEFs (top md5 40f47fcc, slice 9f25611b).

.. image:: images/nat_top_routed_r25.png
   :width: 720

Measured side by side while other runs loaded the machine, the bench's runs
took 37.8 s together with 64-bit groups and 41.2 s with 48-bit groups,
against 19.4 s in run 18.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 17, 18)
     - Run 25
   * - hold buffers inserted at the tree stage
     - 14,455
     - 6,935
   * - hold buffers inserted at the route stage
     - 8,882
     - 2,750
   * - hold buffers in the routed top
     - 23,337
     - 9,685 (41.5%)
   * - hold buffers' share of the top's cells
     - 17.0%
     - 7.8%
   * - of them into SI pins
     - 9,954
     - 870
   * - top cells
     - 137,243
     - 124,781
   * - standard-cell area (um2)
     - 24,681.6
     - 23,554.5
   * - clock buffers, their area (um2)
     - 5,588, 1,059.1
     - 4,179, 865.5
   * - clock gates
     - 187
     - 679
   * - sign-off setup at SS, hold at FF (ps)
     - +42.7, +11.5
     - +58.0, +12.0

Sign-off's timing, electrical and power checks on this layout
(``signoff run --only slack,electrical,clocks,power -j 12``; the run was
stopped in its clock checks)::

    FAIL  electrical   7 of 13 items passed, 1738 s
            fail slew/func/SS: 1 pins over; worst rebuffer40063/A 0.3495 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1746 s
    PASS  power        4 of 4 items passed, 2645 s

Power of the top's own cells at the virus workload (TT, sign-off's
``power/instances.tsv``, in mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Run 25
   * - clock tree buffers
     - 9.464
     - 10.877
   * - clock gates
     - 0.149
     - 0.517
   * - registers
     - 14.306
     - 14.553
   * - hold buffers
     - 1.890
     - 1.249
   * - repair buffers (setup and slew)
     - 10.151
     - 10.452
   * - buffers and inverters from synthesis
     - 1.876
     - 1.896
   * - other logic
     - 3.798
     - 3.664
   * - top without the slices
     - 41.633
     - 43.208

Hold buffers, cells and area met the job's targets, and setup and hold
improved. Two things did not:

* The top's own power rose by 1.6 mW. The clock tree has 1,409 fewer
  buffers but draws 1.4 mW more, and the gate copies 0.4 mW more. Why the
  tree with fewer buffers switches more capacitance has not been found yet.
* One repair buffer's input slews 0.3495 ns against the 0.32 ns limit.

Not checked yet on this layout: the whole sign-off (DRC, LVS, IR, routing,
equivalence and the rest), the project's flat timing, skew, SLVT and
clock-buffer IR scripts, the scan shift and the hand-off views.
