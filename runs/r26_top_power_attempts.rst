Run 26: the top's slew miss, and where its extra power goes
============================================================

Run 25 left two misses on the top: one pin slewed 0.3495 ns against the
0.32 ns limit, and the top's own power at the virus workload rose to
43.21 mW against release 1.0's 41.63 mW, with 1,409 fewer clock buffers.
This run mends the first, finds the cause of the second and records five
attempts at it. Every layout here was built on this machine with ``make
nat_top-final`` at 8 or 4 threads; each trial is a detached copy of the
repository with the one change named below and a copy of ``build/`` up to
the stage that the change reaches, so that only the later stages ran.

Rebuilt from the committed files at f045422's flow, the top wrote the same
final DEF as run 25 (md5 40f47fcc) and the slice the released one
(9f25611b), and sign-off's power check gave the same 43.208 mW.

The slew miss
-------------

On the route stage's sign-off extraction (``route.spef``) the pin read the
same slew as in sign-off: a BUFx8 (``load_slew37271``) drives 150.7 um of
wire to one INVx1 input. The route stage's repair works on the router's own
wire estimate and left it. The top's ECO stage (141fdd2) now reads
``route.spef`` at both corners and gives every input pin over 300 ps, 20 ps
under the limit as in the route stage's repair, a BUFx6f repeater halfway
along its wire; a clock pin over it stops the stage instead. On this layout
it set six repeaters (``eco.log``)::

    slew repeater: _094581_/A 303.3 ps, driver load_slew32444, 137.1 um
    slew repeater: _095707_/A 313.7 ps, driver rebuffer49764, 135.1 um
    slew repeater: rebuffer2829/A 300.1 ps, driver load_slew27571, 142.3 um
    slew repeater: rebuffer14464/A 308.1 ps, driver rebuffer14465, 145.5 um
    slew repeater: rebuffer40063/A 349.5 ps, driver load_slew37271, 150.7 um
    slew repeater: rebuffer41855/A 307.0 ps, driver rebuffer41854, 139.2 um

Sign-off on the new layout (final DEF md5 0822f467,
``signoff run signoff/nat_top.toml --only slack,electrical``, then
``--only power,ir``)::

    PASS  electrical   13 of 13 items passed, 954 s
    PASS  slack        42 of 42 items passed, 958 s
    figures: period_ns=0.833 setup_slack_ns=0.058046 hold_slack_ns=0.011968
    PASS  power        4 of 4 items passed, 692 s

The top's own power
-------------------

``make power-groups`` (``scripts/clock_levels.tcl`` and
``scripts/power_groups.py``) splits sign-off's ``power/instances.tsv`` by
group, and the clock buffers at the clock gates: a buffer above every gate
switches each cycle, one below a gate only when its enable is on. In mW at
TT. Release 1.0's column is run 21's split of run 18's table. Run 21
counted 389 buffers above the gates on the routed top; this walk, over both
clocks (``clk`` and ``cfg_clk``) from their ports, finds 446 in release
1.0's tree stage, so the two counts were not taken the same way and only
the power figures compare.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - This layout (64-bit groups)
     - 128-bit groups
   * - clock buffers above the gates
     - 4.37 (389 buffers)
     - 6.564 (609)
     - 5.402 (512)
   * - clock buffers below the gates
     - 4.84 (5,142)
     - 4.313 (3,570)
     - 4.831 (5,299)
   * - clock gates
     - 0.149 (187)
     - 0.517 (679)
     - 0.287 (377)
   * - registers
     - 14.306
     - 14.553
     - 14.653
   * - hold buffers
     - 1.890 (23,337)
     - 1.249 (9,685)
     - 1.357 (10,618)
   * - repair buffers (setup, slew, ports, scan)
     - 10.151
     - 10.453
     - 10.526
   * - buffers and inverters from synthesis
     - 1.876
     - 1.896
     - 1.801
   * - other logic
     - 3.798
     - 3.664
     - 3.792
   * - top without the slices
     - 41.633
     - 43.209
     - 42.649

The whole rise is in the clock network above the gates (+2.2 mW) and in the
gates (+0.37 mW); below the gates the clock draws 0.5 mW less, and the
hold buffers 0.64 mW less. ``scripts/clock_caps.tcl`` gives the capacitance
that each part drives after the tree stage (placement parasitics, clock
wires on M5), in fF:

.. list-table::
   :header-rows: 1

   * - Nets of
     - Release 1.0
     - 64-bit groups
     - 128-bit groups
   * - buffers above the gates, driving gates
     - 539.1 (38 nets)
     - 1,990.2 (175)
     - 1,332.3 (90)
   * - buffers above the gates, driving registers
     - 2,009.8 (142)
     - 2,108.1 (173)
     - 2,088.0 (153)
   * - buffers above the gates, driving buffers
     - 1,685.9 (258)
     - 1,880.3 (253)
     - 1,636.9 (261)
   * - buffers above the gates, driving slices
     - 58.0 (8)
     - 58.1 (8)
     - 58.1 (8)
   * - buffers below the gates
     - 64,767.9 (5,142)
     - 53,656.0 (3,570)
     - 59,129.0 (5,299)
   * - gate outputs
     - 463.0 (187)
     - 1,744.3 (679)
     - 985.2 (377)

The cause: each gate's clock pin loads 2.27 fF (ICGx1 in the kit's
Liberty), so 679 gate copies put 1.54 pF of pins on the part of the tree
that switches every cycle, against 0.42 pF for release 1.0's 187 gates; the
wire to them is the smaller part. Below the gates the switched capacitance
is mostly idle: 4.3 mW for 53.7 pF there against 6.6 mW for 6.0 pF above.
The hold buffers that the copies removed drew 1.89 mW in all in release 1.0,
so no count of copies that still removes them can pay for the gates' clock
pins and their internal power.

Attempts
--------

#. 64-bit groups (run 25, this layout): 43.21 mW, setup +58.0 ps, hold
   +12.0 ps, 9,685 hold buffers.
#. 128-bit groups (``GROUP = 128`` in ``rtl/gated_register.sv``, the whole
   top built again): 377 gate copies, 10,618 hold buffers (8.5% of 125,550
   cells), 5,811 clock buffers. Sign-off (``--only
   slack,electrical,power``)::

       PASS  electrical   13 of 13 items passed, 1150 s
       PASS  slack        42 of 42 items passed, 1154 s
       PASS  power        4 of 4 items passed, 1195 s
       figures: power_mw=42.649 period_ns=0.833 setup_slack_ns=0.038547 hold_slack_ns=0.011888

   Power falls by 0.56 mW but stays over release 1.0's, and setup, +38.5 ps,
   falls under release 1.0's +42.7 ps. Not taken.
#. 256-bit groups (190 gate copies): the route stage's global-route repair
   ended at -77.25 ps setup, from an ingress lane queue's head to a
   crossbar request register 235 bits wide, whose one gate drives a
   subtree across the band. Stopped before detailed routing.
#. A tree of smaller buffers (``-buf_list`` BUFx4, BUFx6f and BUFx8 only,
   64-bit groups): the tree's latency rose from 517 to 706 ps to 810 to
   1,005 ps and its buffers from 4,127 to 7,579 (``cts.log``). Stopped at
   the tree stage.
#. The copies of each register's gate set together at their centroid
   before the tree (64-bit groups), so that the always-running tree reaches
   one place a register: the nets above the gates that drive them still
   carry 2,043.5 fF (139 nets) against 1,990.2, since the clock pins and
   not the wire make that load. Stopped at the tree stage.

The target of a lower own power at the top stays open in
``signoff/pending`` with this layout's figure. HEAD keeps 64-bit groups,
the layout with the best setup and the fewest hold buffers.

Not checked
-----------

The release 1.0 column of the capacitance table is from that commit's tree
stage built again here (8bc603a), not from its routed database; its routed
stages were not rebuilt. The trials' layouts were not judged by the whole
sign-off.
