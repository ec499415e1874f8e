Run 33: parent gates for the queues, the routed gate's extraction and a setup threshold pass
============================================================================================

Every trial here is a detached copy of the repository with the changes
named, built with ``make nat_top-final THREADS=8`` from a copy of run 32's
``build/`` (1248ac9), so that only the stages whose inputs changed ran.

The routed gate against sign-off
--------------------------------

Run 32's CI gate read setup -11.3 ps at SS on
``u_crossbar.slice_timeout_est[67]``, where sign-off read +56.8 ps. One
OpenSTA session on run 32's routed top, the same constraints and libraries,
with each parasitics file in turn::

    finish stage's extraction (final.spef)      -11.3 ps   worst -11.28 ps
    sign-off's extraction (extracted.spef)      +56.5 ps   worst +32.29 ps

The finish stage extracts in the router's own session on its database.
``extracted.spef`` is the extraction that ``flow/common/extract.tcl`` runs
in a session of its own on the DEF with the platform's cut resistances, and
apart from its header it is byte for byte sign-off's ``SS.spef``,
``FF.spef`` and ``TT.spef``. Over all 125,713 nets the router's extraction
holds 552.7 pF against 509.5 pF. On the endpoint's path the same chain of
seven inverters behind an RVT BUFx3 reads 8 to 25% more capacitance on
every net (26.1 against 20.8 fF on the last one), and 55 ps more delay.
The gate now reads ``extracted.spef``, and the pending row for this item
goes. Sign-off's slack check on the second parent-gate layout below had
asked for that::

    fail pending/setup/func/slow: nothing fails under the pending row
      nat_top:slack:setup/func/slow: remove the row

A first attempt had the finish stage write sign-off's extraction as
``final.spef`` for everything, the slices' timing views included. The
slice's views then changed (``req_data[145]`` loads 10.29 fF against
9.82 fF), the top was built again from synthesis, and its detailed route
stalled: after 14 iterations and 34 minutes it still held 577 violations,
516 of them M7 shorts between four nets sharing one track in the channel at
x = 434 um, over y = 100 to 250 um::

    [INFO DRT-0199]   Number of violations = 579.   (8th iteration)
    [INFO DRT-0199]   Number of violations = 577.   (14th iteration)

That run was stopped. The views keep the router's extraction, which the
hand-off check holds to sign-off within 1 ps at every corner.

One parent gate for each seldom-written queue
---------------------------------------------

Run 32's activity (``activity.tcl`` of sign-off's power check) gives the
enable duty of every clock gate. Summed over a queue's words, the share of
cycles with a push is:

.. list-table::
   :header-rows: 1

   * - Queues
     - Count
     - Gate copies
     - Push rate (mean, most)
   * - crossbar port queues
     - 16
     - 192
     - 4.4%, 6.6%
   * - crossbar new-descriptor queues
     - 16
     - 128
     - 5.0%, 7.6%
   * - crossbar recirculation lanes
     - 8
     - 64
     - 3.8%, 5.7%
   * - crossbar result queues
     - 8
     - 32
     - 0.7%, 1.1%
   * - recirculation verdict queues
     - 2
     - 12
     - 0.0%
   * - ingress lane queues
     - 3
     - 48
     - 67.5%, 86.4%
   * - recirculation second-pass queue
     - 1
     - 32
     - 30.6%

The trial put the words of the first five kinds (50 queues, 428 copies)
under one parent gate each (``nat_fifo`` parameter ``PARENT_GATE``). A
review worked full, empty, push and pop together, reset and scan at depths
1 to 4 in both organisations, ran the top testbench's twelve runs with
identical logs in two simulators, and added a unit bench that compared both
forms of the queue on 48,000 cycles (clock pulses of every gate copy
included) and failed, as it must, with the line queue's parent opened by a
push alone. The review changed the line queue's parent enable to a push or
a pop with two or more entries held, and warned that the parent's enable
has less time, since the parent sits higher in the tree. Two layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Own power (sign-off)
     - Setup SS (sign-off)
     - Route stage before recovery
     - Cells recovered
   * - run 32 (no parents)
     - 41.920 mW
     - +39.1 ps
     - +57.5 ps
     - 25,718
   * - parents, run 32's slice views
     - 41.689 mW
     - not run (+27.7 ps in OpenSTA, +32.3 there for run 32)
     - +30.8 ps
     - 19,049
   * - parents with the review's enable, views from sign-off's extraction
     - 42.374 mW
     - +26.0 ps (hold +11.9, electrical passed)
     - +27.7 ps
     - 23,846

The parents' enables kept +40.9 to +46.5 ps at SS, and every parent has a
tree of 1 to 17 buffers with at most 67 ps of slew at the words' gates, so
neither of the review's warnings came true. The cost lies elsewhere: the
tree builder balances the two-gate branches against all others, and the
mean clock arrival at the registers rose from 1,127 to 1,207 ps (both
edges, OpenSTA at SS). A deeper tree draws more power above the gates and
spreads the arrivals. On the worst path of the second layout the launching
register, under two gates, is clocked at 753 ps and the capturing one at
655 ps::

    528.3 ^ u_crossbar.g_slice[7].u_recirc_lane.g_parent.u_gate.u_icg/GCLK
    675.9 ^ ...g_word[1].u_word.g_group[3].u_gate.u_icg/GCLK
    753.3 ^ ...g_word[1].u_word.g_group[3].bits[33]$_DFF_P_/CLK
    ...
    1488.6 ^ u_crossbar.g_slice[7].u_request.g_group[2].bits[36]$_DFF_P_/CLK
      17.0   slack (MET)   (OpenSTA on the finish stage's extraction)

The parent gates were not taken: the RTL is unchanged, and the unit bench
left with them.

A threshold pass for setup
--------------------------

A pass of ``repair_timing -setup -sequence vt_swap -setup_margin 45``
(threshold swaps only, which need no new wiring) was tried in three places.

#. In the route stage ahead of recovery it has nothing to do on run 32's
   layout, whose worst path then reads +57.5 ps. In the second parent-gate
   layout it changed 7 cells and left the worst endpoint at +27.66 ps.
#. At the start of the top's ECO stage, on the route stage's sign-off
   extraction, it changed 21 cells on run 32's routed top (route stage
   output unchanged, ``route.odb`` md5 91c6ad41) and read +44.96 ps. Sign-off
   of that layout (final DEF b7f1ec78, ``--only slack,electrical,power``)
   read worse than run 32::

       PASS  electrical   13 of 13 items passed, 1390 s
       PASS  power        4 of 4 items passed, 1438 s
       figures: power_mw=41.921 period_ns=0.833 setup_slack_ns=0.034537 hold_slack_ns=0.011985
       slack  max  setup  0.034537  g_slice[5].u_slice/req_data[140]
       slack  max  setup  0.039038  g_slice[7].u_slice/req_data[104]

   The ECO stage's own repeaters, hold buffers and rerouting come after
   the pass, and the slice inputs read differently once they are in.
#. At the end of the ECO stage, on sign-off's extraction of the stage's own
   routed result, it changed 25 cells (``u_request`` flip-flops and buffers
   on the slice input paths, LVT to SLVT and RVT to LVT). OpenSTA on
   sign-off's extraction of that final layout (DEF 24bfa17d)::

       worst slack max 44.96
       worst slack min 12.00
       endpoints under 45: 1

The flow keeps the third. Its sign-off is run 34.

The folded recovery helpers
---------------------------

``cell_footprint`` now strips the threshold suffix for both the recovery
and the route stage, and the resizing option that the flow no longer used
is gone. On run 32's routed top the old and new candidate lists agree on
all 175 masters in the design, 75 of which have a lower-leakage choice. A
variant that keeps only the first choice differs on 2 masters, so the
comparison can fail.

Not checked
-----------

The first parent-gate layout had no sign-off slack run. The stalled route
was not taken further than its report.
