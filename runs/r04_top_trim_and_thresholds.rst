Top trim and threshold mix
==========================

The first top synthesis (r01) held 105,815 cells, above the 105,000 that the
size check allows (1.5 times the specification's 70,000). The RTL was changed
at 32a4683 without changing its interface: the port result queues hold only
the 139 verdict bits that carry information and pop by pointer, the
new-descriptor queues, lanes and recirculation verdict queues are rings, the
arbiters are one-hot, the prescaler counts down from a registered period, and
pending entries count ticks since their park.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Ideal-clock WNS at synthesis (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - 257b825
     - 105,815
     - 41,868
     - -290.8
     - -29.9
     - -47.0
   * - 32a4683
     - 84,678
     - 39,732
     - -214.2
     - -128.6
     - -281.7
   * - 3f269ff
     - 82,790
     - 39,732
     - not read
     - -27.3
     - -27.3

Port result queues of three entries were tried and gave 1,892 verdicts per
1,000 cycles, so they stay at four.

The placement of 32a4683 missed by 128.6 ps on the path from
``u_crossbar.g_slice[7].request[10]`` to slice 7 in the north-east corner:

::

   rebuffer18917/Y (BUFx2_ASAP7_75t_R)   24.85 fF  199.03 ps slew  120.98 ps
   rebuffer7785/Y  (BUFx2_ASAP7_75t_R)   27.92 fF  222.20 ps slew  140.35 ps
   g_slice[7].u_slice/req_data[10]                                863.63 arrival
                                                                  -128.58 slack

Repair had buffered the crossings with RVT cells, and synthesis had mapped the
slice 83% RVT, against the plan's LVT with SLVT where a path needs it and RVT
only for hold buffers. From 3f269ff synthesis reads LVT and SLVT alone and
placement repair may not use RVT. The top then placed at -27.3 ps (one
endpoint) and the slice at +43.8 ps. SLVT is 2.2% of the slice's placed
instances.
