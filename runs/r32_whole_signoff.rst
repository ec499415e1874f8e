Run 32: the whole sign-off of HEAD with threshold-swap power recovery
=====================================================================

A clean clone of 1248ac9 built both levels with ``make nat_top-final
THREADS=8`` and then ran ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` alone on the machine. The sign-off run found
every layout stage up to date and built only the slice's TT view. The
slice wrote release 1.0's final DEF (9f25611b), the top a new one (md5
017e9de5), from the candidate's tree stage (``cts.odb`` md5 fc42faa2).
``runs/signoff.csv`` holds the figures that this run recorded.

.. image:: images/nat_top_routed_r32.png
   :width: 720

The routed top of run 32 (``make pictures``).

Sign-off
--------

Both levels passed with the ordinary bars::

    SIGNOFF PASS nat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=23406 wire_length_um=2.7679e+06 power_mw=415.66 period_ns=0.833
      setup_slack_ns=0.039057 hold_slack_ns=0.011985 ...

The top's worst setup at SS is one slice input, the only endpoint under
42.7 ps (``timing/func/SS/sta.tsv``)::

    slack  max  setup  0  0.039057  g_slice[7].u_slice/req_data[104]  u_crossbar.g_slice[7].u_request.g_group[1].bits[40]$_DFF_P_/QN

The route stage had read its worst setup as +42.70 ps on its own sign-off
extraction, after recovery had kept 45.0 ps and the hold pass had routed
3,495 nets again.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - SLVT share
     - slice 5.8%, top 1.8% (2,232 of 122,876), both levels 3.7%
   * - flat timing, func
     - setup +32.3 ps (SS), hold +8.1 ps (FF), skew 37.2 ps (SS) and
       33.0 ps (FF) over 68,093 flip-flops
   * - drop at clock buffers
     - slice buffers 1.93% (VDD) and 1.68% (VSS), top buffers 0.91% and
       0.93%, rail 1.94% and 1.68%
   * - grid estimate
     - 0.389% (VDD) and 0.420% (VSS)
   * - scan shift, four-state reset, floorplan, macro power
     - pass (48 chains, 9 of 9 outputs known and low)
   * - hand-off views
     - FAIL, one fault, below

``make power-groups``, in mW at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Run 28 (candidate)
     - Run 32
   * - Registers
     - 39,743
     - 14.553
     - 14.377
   * - Repair buffers (setup, slew, ports, scan)
     - 28,699
     - 10.453
     - 9.923
   * - Clock buffers above the gates
     - 609
     - 6.564
     - 6.561
   * - Clock buffers below the gates
     - 3,570
     - 4.313
     - 4.310
   * - Other logic
     - 28,242
     - 3.664
     - 3.381
   * - Buffers and inverters from synthesis
     - 13,559
     - 1.896
     - 1.839
   * - Hold buffers
     - 7,775 (9,685 in run 28)
     - 1.249
     - 1.011
   * - Clock gates
     - 679
     - 0.517
     - 0.517
   * - Top without the slices
     -
     - 43.209
     - 41.920

Leakage fell from 0.53 to 0.25 mW. Sign-off's IR check read 6.949 mV on
VDD and 6.816 mV on VSS (0.99% and 0.97%).

The hand-off check
------------------

The hand-off views' SDC check times each view against sign-off's figures
within 1 ps. It failed on one of 36 comparisons::

    FAIL setup/nat_top/func/FF: 219.61 ps against sign-off's 221.19 ps
    PASS hold/nat_top/func/FF: 11.98 ps against sign-off's 11.99 ps
    PASS setup/nat_top/func/TT: 158.27 ps against sign-off's 157.78 ps

Sign-off's worst FF setup path runs from the ``verdict1_ready`` input to a
clock gate's enable (``u_crossbar.g_verdict[1].u_out.g_group[2].u_gate.u_icg/ENA``),
220 ps inside the limit. The 1.6 ps between the two readings was not
traced in this run. ``make signoff`` stops there, after every other script
had passed, so ``handoff-broken`` did not run.

Against the release 1.1 rules
-----------------------------

Met: hold buffers at most 11,668 (7,775), lower area (23,405.7 um2), hold
at least +5 ps at both levels (+12.0 top, +7.0 slice), flat skew, SLVT
share, throughput and latency (1,949 and 15), and the slice unchanged.
Missed: own power (41.92 against 41.63 mW), sign-off setup on one endpoint
(+39.1 against +42.7 ps), the drop on VSS (6.816 against 6.81 mV), at the
top's clock buffers (0.91% and 0.93% against 0.87% and 0.89%) and in the
grid estimate on VSS (0.420% against 0.408%), and the hand-off check. No
run with the release bars was made.

CI on the same layout
---------------------

``.ci/run`` on a clean clone of cd3b802 with an empty HOME wrote the same
final DEFs and took 914 s. It passed 22 of 23. The top's routed gate,
which times the finish stage's own extraction, read setup at SS as
-11.3 ps::

    slack nat_top:slack:setup/func/slow -11.3 ps
    ...
      59.31  805.04 v load_slew30531/Y (BUFx3_ASAP7_75t_R)
      72.83  877.87 ^ rebuffer40635/Y (INVx3_ASAP7_75t_L)
      ...
      48.58 1393.63 ^ u_crossbar.slice_timeout_est[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             -11.28   slack (VIOLATED)

Sign-off's slack check reads the same endpoint at +56.8 ps. The gate read
no miss on the candidate before the threshold swaps. The 68 ps between the
two readings was not traced. The reading stands in ``signoff/pending``,
and the gate passes with that row on the same layout.
