Run 21: where the top's hold buffers and power go
=================================================

This run changes nothing. It takes apart the top of release 1.0 (runs 17 and
18, commit 8bc603a, final DEF md5 8583bf21) to find why 23,337 of its
137,243 routed cells are hold buffers, and where its own 41.6 mW go at the
virus workload. It is the baseline of the queue clocking rework that
follows (run 22).

Every hold buffer (``hold*``) was followed through buffers to its driver and
its loads in ``final.odb``. Where the driver is a logic gate or the buffer
feeds several endpoints, both ends were taken from the worst FF hold path
through the buffer. The paths were timed in laypnr at FF and SS, on
sign-off's parasitics of run 18, with the functional and the shift
constraints. Power is sign-off's per-instance table of run 18
(``power/instances.tsv``, TT, virus workload). The figures below are read,
not estimated, except where a row says so.

Where they were inserted
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers
   * - tree stage, inside setup repair
     - 149
   * - tree stage, hold repair
     - 14,306
   * - route stage, on global-route wires
     - 6,009
   * - route stage, after detailed routing
     - 144
   * - route stage, on sign-off's extraction
     - 2,729
   * - ECO stage
     - 0
   * - total
     - 23,337

By kind of path
---------------

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Buffers
     - Area (um2)
     - Main driver and load
   * - scan, into an SI pin
     - 10,161
     - 856.1
     - a queue word into the next flop of its chain
   * - top ports
     - 3,279
     - 271.1
     - ``desc*_data`` into the ingress first register (2,441), verdict output
       register to ``verdict*_data`` (710)
   * - word to word in a line queue
     - 2,796
     - 213.4
     - ingress queues (1,437), recirculation second-pass queue (1,359)
   * - queue word to its consumer
     - 2,489
     - 201.2
     - new-descriptor queues and recirculation lanes into the request
       registers
   * - other register to register
     - 1,818
     - 150.3
     - ingress pipeline (707), register block to timebase and ingress (665)
   * - source register into a queue word
     - 1,807
     - 145.5
     - ingress into its queues, lanes and new-descriptor queues
   * - slice ports
     - 960
     - 77.2
     - ``res_data`` and ``cnt_data`` into the column registers
   * - queue control
     - 27
     - 2.2
     -

Cause
-----

Every top register but 2,724 sits under one of 187 clock gates
(``ICGx1``), one for each queue word and wide pipeline register. Each gate
drives 139 to 254 registers through three to five buffer levels. The bits of
a word are placed along the band next to their bus, so one gate's sinks
span 150 to 390 um in x. The subtrees of the words of one queue, and those
of their sources and consumers, overlap.

Every functional queue path crosses two gates: all 2,599 word-to-word, all
1,465 word-to-consumer and 1,216 of 1,222 source-to-word endpoints. Launch
and capture part above both gates and then run six to eight tree levels
apart, 110 to 190 ps of clock path each. The 5% derates on that stretch add
12 to 18 ps and the nominal skew another 8 to 17 ps, against a data path of
one flop and one AO gate (45 to 51 ps at FF).

The scan stitch ignored the gates. Chains were stitched by location and then
walked leaf by leaf in the order each chain first reached a leaf, so
consecutive leaves often belonged to different gates:

.. list-table::
   :header-rows: 1

   * - Scan link
     - Links
     - Hold buffers on them
   * - both flops on one leaf buffer
     - 34,085
     - 67
   * - under two different clock gates
     - 5,270
     - 9,670
   * - one gated, one not
     - 185
     - 401
   * - other
     - 199
     - 83

The SI hold check is timed in functional mode as well, so those links need
their buffers in both modes. This is the largest single cause, 41% of all
hold buffers.

The port paths start at the specification's ``-min 0`` against the mean
clock arrival, which the constraints take at a register's clock pin on
another branch. No reconvergence credit applies, so the capture register
sees the whole early and late spread of its path from the root, and a
descriptor input needs 4.7 buffers on average.

A sample of a word-to-word shift in an ingress queue, at FF (launch above,
capture below)::

    1  2.24  14.36  12.86  329.17 ^ u_ingress.g_lane[2].u_queue.g_line.g_word[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
              11.79   1.59  404.39 ^ u_ingress.g_lane[2].u_queue.g_line.g_word[3].word[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1  2.87  17.77  15.81  377.20 ^ u_ingress.g_lane[2].u_queue.g_line.g_word[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
              16.24   2.28  463.77 ^ u_ingress.g_lane[2].u_queue.g_line.g_word[2].word[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The buffers also outlast their need. The worst FF path through each buffer
has a median slack of 24 to 38 ps in sign-off's timing, against the flow's
10 ps margin and the design's worst hold slack of 11.5 ps, and 2,550 buffers
lie on paths with 50 ps or more. Most were placed at the tree stage on
placement parasitics.

Power of the top
----------------

The top's own power is 41.63 mW of the 415.37 mW total (the slices count
373.74 mW).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - clock tree buffers
     - 5,588
     - 1,059.1
     - 4.149
     - 5.288
     - 0.027
     - 9.464
   * - clock gates
     - 187
     - 49.1
     - 0.126
     - 0.022
     - 0.001
     - 0.149
   * - registers
     - 39,743
     - 14,539.8
     - 12.950
     - 1.214
     - 0.142
     - 14.306
   * - hold buffers
     - 23,337
     - 1,917.0
     - 1.445
     - 0.442
     - 0.004
     - 1.890
   * - repair buffers (setup and slew)
     - 26,154
     - 2,579.1
     - 2.095
     - 7.808
     - 0.248
     - 10.151
   * - buffers and inverters from synthesis
     - 13,867
     - 669.8
     - 0.264
     - 1.591
     - 0.021
     - 1.876
   * - other logic
     - 28,367
     - 3,867.7
     - 2.224
     - 1.449
     - 0.125
     - 3.798

The report's clock power (9.612 mW) is the clock buffers and the gates. Of
the clock buffers, the 5,142 below the gates draw 4.84 mW and the 389 above
them 4.37 mW. The standard-cell area of sign-off's figures is 24,682 um2.

What was not checked
--------------------

The buffers' slack without them is an estimate (their delay taken off the
reported slack), not a timing run with the buffers removed. The sessions
used the kit's sequential Liberty, while sign-off reads a copy without the
clock gates' arc condition, so the 39 buffered gate-enable endpoints may
time slightly differently there.
