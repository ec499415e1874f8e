Run 34: the whole sign-off of HEAD with the ECO stage's setup threshold pass
============================================================================

A clean clone of c295071 built both levels with ``make nat_top-final
THREADS=8`` and then ran ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record``. The clone's layout stage shared the machine with
the CI dry run below; the sign-off run had the machine to itself after its
first 15 minutes. The slice wrote release 1.0's final DEF (9f25611b), the
top a new one (md5 24bfa17d), the same as the trial of run 33 on another
copy. The route stage wrote run 32's ``route.odb`` (91c6ad41); only the ECO
stage's setup threshold pass (25 cells) and what follows it differ.

.. image:: images/nat_top_routed_r34.png
   :width: 720

The routed top of run 34 (``make pictures``).

Sign-off
--------

Both levels passed with the ordinary bars::

    SIGNOFF PASS nat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=23406 wire_length_um=2.7679e+06 power_mw=415.66 period_ns=0.833
      setup_slack_ns=0.044888 hold_slack_ns=0.011985 ...

The top's worst setup endpoints at SS (``timing/func/SS/sta.tsv``); run
32's +39.06 ps at ``req_data[104]`` is gone::

    slack  max  setup  0  0.044888  g_slice[3].u_slice/req_data[226]  u_crossbar.g_slice[3].u_request.g_group[3].bits[34]$_DFF_P_/QN
    slack  max  setup  0  0.044922  g_slice[7].u_slice/req_data[158]  u_crossbar.g_slice[7].u_request.g_group[2].bits[30]$_DFF_P_/QN

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - SLVT share
     - slice 5.8%, top 1.8% (2,251 of 122,876), both levels 3.7%
   * - flat timing, func
     - setup +32.3 ps (SS), hold +8.1 ps (FF), skew 37.2 ps (SS) and
       33.0 ps (FF) over 68,093 flip-flops
   * - drop at clock buffers
     - slice buffers 1.93% (VDD) and 1.68% (VSS), top buffers 0.91% and
       0.93%, rail 1.94% and 1.68%
   * - grid estimate
     - 0.389% (VDD) and 0.420% (VSS)
   * - IR in sign-off
     - 6.949 mV (0.99%) on VDD, 6.816 mV (0.97%) on VSS
   * - scan shift, four-state reset, floorplan, macro power
     - pass (48 chains, 9 of 9 outputs known and low)
   * - hand-off views
     - FAIL, one fault, below

``make power-groups`` gives the top's own power as 41.921 mW at TT, with
every group within 0.02 mW of run 32's (registers 14.378, repair buffers
9.923, clock buffers above the gates 6.561, hold buffers 1.011). Leakage
is 0.254 mW.

The hand-off check
------------------

Each SDC is now written one corner a session (run 33). On this layout one
of 42 checks still fails::

    PASS setup/nat_top/func/SS: 44.89 ps against sign-off's 44.89 ps
    FAIL setup/nat_top/func/FF: 219.64 ps against sign-off's 221.19 ps
    PASS setup/nat_top/func/TT: 158.16 ps against sign-off's 158.78 ps

The worst FF setup path runs from ``verdict1_ready`` to a clock gate's
enable, and the input delay is set against a reference pin. Sign-off's FF
session takes ``u_crossbar.count_column[4][12]$_DFF_P_/CLK``; the hand-off
SDC at FF, written in the router's session, takes
``u_crossbar.g_slice[7].g_port_queue[1].u_queue.g_ring.g_word[3].u_word.g_group[1].bits[17]$_DFF_P_/CLK``,
whose mean arrival (416.6 ps) is nearly the same. The sign-off helper
breaks that near tie differently under the two timers. ``make signoff``
stops there, so ``handoff-broken`` did not run in this run (it passed on
run 33's trial copy).

CI beside it
------------

``.ci/run`` on a clean clone of 5efbfc0 (the same flow files) with an empty
HOME ran while this run built its layouts, each at 8 threads::

    23 passed, 0 failed
    ci exit 0 in 1791 s

Alone on the machine, the previous dry run took 914 s (run 32).

Against the release 1.1 rules
-----------------------------

Met: sign-off setup at SS at least +42.7 ps (+44.9), hold at least +5 ps
at both levels (+12.0 top, +7.0 slice), hold buffers at most 11,668
(7,775), lower area (23,405.7 um2), flat skew, SLVT share, throughput and
latency (1,949 and 15), and the slice unchanged. Missed: own power (41.92
against 41.63 mW), the drop on VSS (6.816 against 6.81 mV), at the top's
clock buffers (0.91% and 0.93% against 0.87% and 0.89%) and in the grid
estimate on VSS (0.420% against 0.408%), and the hand-off check. No run
with the release bars was made.
