Run 36: the whole sign-off with the held-port, lifetime and flow fixes
======================================================================

A clean clone of 5183375 built both levels with ``make nat_top-final
nat_slice-abstract THREADS=8``. It was pulled to 28c5d8e (power recovery
keeps a port's hold buffer) before the route stages ran and to 291e982 (a
comment in the ECO stage) before the ECO stage, so every stage ran on the
files of 291e982. ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` then
ran the ECO stage once more on the same routed database (no endpoint under
5 ps of hold with sign-off's FF pins, as the first time) and the whole
sign-off of both levels. Later commits change only the testbench
(e1d93f3, the credit rotation test that catches a mutant this run let
survive), documents and run records.

.. image:: images/nat_top_routed_r36.png
   :width: 720

Sign-off
--------

::

    SIGNOFF PASS nat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup endpoint at SS and worst hold endpoint at FF
(``timing/func/*/sta.tsv``)::

    slack  max  setup  0  0.030842  u_crossbar.g_verdict[1].u_spare.g_group[1].bits[31]$_DFF_P_/D  u_crossbar.g_slice[1].flight_read[0]$_DFFE_PP_/QN
    slack  min  hold   0  0.011652  u_crossbar.g_slice[1].flight_read[3]$_DFFE_PP_/SI

The worst setup paths now start at a slice column's flight table, whose
entry tells whether a verdict came from a second pass and goes to the
recirculation unit, and end at a verdict output register or its spare.

.. image:: images/nat_slice_routed_r36.png
   :width: 480

The routed slice of run 36, with its twelve SRAMs along the north edge and
the extra M6 strap pair along the top of the core.

The slice's SRAM clock buffers: 13 of the 17 stand under M5 strap pairs;
``clkbuf_leaf_2``, ``_3``, ``_10`` and ``_11`` are in channels whose strap
pairs lie in the macros' halos and stay where the tree builder put them.
The worst clock-buffer drop is at one of them.

Project scripts
---------------

``make signoff`` ended with status 0 after 11,456 s.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - SLVT share
     - slice 4.5%, top 5.5% (8,384 of 151,983), both levels 5.1%
   * - skew in the slice
     - 18.6 ps (SS), 11.8 ps (FF) over 3,569 flip-flops
   * - flat timing, both modes
     - setup +27.3 ps (SS), hold +9.6 ps (FF), skew 64.0 ps (SS) and
       48.6 ps (FF) over 76,395 flip-flops
   * - grid estimate
     - 0.431% (VDD) and 0.409% (VSS)
   * - drop at clock buffers
     - slice buffers 1.80% (VDD) and 1.89% (VSS), top buffers 0.70% and
       0.79%, rail 1.80% and 1.89%
   * - floorplan and scan checks
     - pass at both levels (slice 61.4% of its core, 209.0 x 131.2 um;
       channels 11.88 um; 48 chains; scan-clocks 0 of 192 port delays off)
   * - scan shift, four-state reset, macro power
     - all 48 chains pass; 9 of 9 outputs known and low; every SRAM at or
       above its figure
   * - hand-off views
     - pass, 42 of 42 (every slack equal to sign-off's, the top's func setup
       at FF 221.19 ps)

``make power-groups`` gives the top's own power as 45.711 mW at the virus
workload: registers 15.439 mW (48,045 cells), repair buffers 11.571, clock
buffers above the gates 6.851, hold buffers 1.077 (9,010 cells), with
151,983 cells besides fill and taps, and a standard-cell area of 28,422.9
um2. Run 34's top drew 41.921 mW from 122,876 cells in 23,405.7 um2; the
difference is the recirculation's new queues and their clock. Release 1.1's
rules on the top's power, area, setup and hold buffers are therefore missed
by more than before (``signoff/pending``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (c295071)
     - Run 36 (291e982)
   * - slice setup, hold
     - +59.9, +7.0 ps
     - +56.4, +13.7 ps
   * - slice IR, VDD and VSS
     - 0.56% (release 1.0's slice)
     - 0.45%, 0.55%
   * - top setup (SS), hold (FF)
     - +44.9, +12.0 ps
     - +30.8, +11.7 ps
   * - top IR, VDD and VSS
     - 6.949 mV (0.99%), 6.816 mV (0.97%)
     - 6.91 mV (0.99%), 6.72 mV (0.96%)
   * - drop at clock buffers, slice and top, VDD and VSS
     - 1.93%, 1.68%; 0.91%, 0.93%
     - 1.80%, 1.89%; 0.70%, 0.79%
   * - top's own power, cells besides fill
     - 41.921 mW, 122,876
     - 45.711 mW, 151,983
   * - hold buffers at the top
     - 7,775 (6.3%)
     - 9,010 (5.9%)
   * - throughput, latency (sign-off's bench)
     - 1,949, 15
     - 1,949, 15
