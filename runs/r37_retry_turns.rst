Run 37: the retry turns of the pending table, laid out and signed off
=====================================================================

The recirculation unit chose the next retry from one rotation over all
sixteen pending entries and skipped a port's entries while that port's retry
entry was taken. After each final retry result of port 0 the choice went to
port 1's half, the rotation moved there, and on its wrap it started again at
entry 0, so port 0's higher entries were passed over for as long as its lower
entries kept finishing and parking again (design review row I17). Each
port's half now has its own rotation, moved only by that port's retries, and
the ports alternate while both have entries due (1a275d8). The tests
``due_entries_take_turns``, ``retries_pass_a_held_port``,
``full_tables_take_turns`` and ``random_parks_expire_in_turn`` of the pending
run, the message model's ``SHARED_ROTATION`` switch and the specification
follow it.

Bench and model
---------------

The pending run in the simulator at seed 0, with the recirculation unit of
129eb3f against 1a275d8:

.. list-table::
   :header-rows: 1

   * - Case
     - 129eb3f (one rotation)
     - 1a275d8 (a rotation a port)
   * - the last port 0 SYN, final verdict after its session's insert
     - none after 401 cycles (the bound), none after 6,000 with the bound lifted
     - 183 cycles
   * - other port 0 SYNs of that test
     - up to 1,954 cycles
     - at most 246 cycles
   * - latest reject after its entry's expiry tick, random parks
     - 2,228 cycles
     - 310 cycles

With the bench's ``SLICES`` set to 5 in a scratch copy (the DUT given the
same value), the pending run passes on 1a275d8 and ``due_entries_take_turns``
fails on 129eb3f in the same way. The committed bench runs at 8 slices only.

``make model`` passes: the message model in 252 s (2,440,866 states), its
one-slice run in 166 s (1,779,387 states) and the pipeline model in 207 s.
``make -C model counterexamples`` ends with status 0, and every switch fails,
``SHARED_ROTATION`` on "pending entry starved by retries of the other port".

Synthesis gives the top 100,469 cells (100,032 in run 36's synthesis log);
the slice is unchanged.

Run 37a: a trial layout of 9b4cad6
----------------------------------

A clean clone of 9b4cad6 laid out both levels with ``make nat_top-final
THREADS=8`` and timed the top with ``signoff run --only slack,electrical``.
The route stage read setup +17.6 ps and hold +12.3 ps. Sign-off's timing
passed (setup +22.7 ps at SS, hold +11.2 ps at FF), and the port check
failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_awaddr[8]

The placed database already showed it: ``cfg_awaddr[8]`` drove an inverter
and an OR gate, while ``cfg_awaddr[9]`` kept its port buffer. The placement
stage's setup repair had removed 8,893 buffers, the port buffer of
``cfg_awaddr[8]`` among them. In run 36 no port buffer happened to be taken.
The 551 input port buffers are now found from the ports' nets right after
they are inserted and marked dont-touch (c4d6c8c), so no later repair can
remove or rebuild them. In run 37's final database every input port other
than the clocks, ``scan_en`` and ``scan_in`` drives only buffers. As in run
36, ``scan_en`` and some ``scan_in`` ports (five here) also drive an inverter that the
repair added beside their buffer, which sign-off's check accepts.

Run 37: the whole sign-off
--------------------------

The same clone, pulled to 113c3c9, ran ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record``. The top was laid out again from its placement on
the new placement script; the slice's stages were unchanged and gave the
same layout as run 36. A first attempt was stopped by the kernel's
out-of-memory killer after 2,257 s, when the top's sign-off process had
grown to 20.4 GB while a CI dry run shared the machine. Started again with
the machine to itself, ``make signoff`` ended with status 0 after 9,361 s::

    SIGNOFF PASS nat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: images/nat_top_routed_r37.png
   :width: 720

The top's worst setup endpoint at SS and worst hold endpoint at FF
(``timing/func/*/sta.tsv``)::

    slack  max  setup  0  0.015711  u_crossbar.g_verdict[1].u_out.g_group[1].bits[58]$_DFF_P_/D  u_crossbar.g_slice[4].flight_read[0]$_DFFE_PP_/QN
    slack  min  hold   0  0.011787  u_crossbar.g_slice[6].flight_second[5]$_DFFE_PP_/SI  u_crossbar.g_slice[6].flight_second[1]$_DFFE_PP_/QN

The worst setup path is the one of run 36, from a slice column's flight
table through the verdict arbiter, now 15 ps tighter. The port buffers,
which setup repair may no longer take out, change the placement from there
on; the route stage read +13.0 ps against run 37a's +17.6.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - SLVT share
     - slice 4.5%, top 7.4% (11,093 of 150,430), both levels 6.1%
   * - skew in the slice
     - 18.6 ps (SS), 11.8 ps (FF) over 3,569 flip-flops
   * - flat timing, both modes
     - setup +5.7 ps (SS), hold +8.5 ps (FF), skew 73.4 ps (SS) and
       57.0 ps (FF) over 76,387 flip-flops
   * - grid estimate
     - 0.438% (VDD) and 0.409% (VSS)
   * - drop at clock buffers
     - slice buffers 1.80% (VDD) and 1.89% (VSS), top buffers 0.69% and
       0.77%, rail 1.80% and 1.89%
   * - floorplan and scan checks
     - pass at both levels (slice 61.4% of its core, 209.0 x 131.2 um;
       channels 11.88 um; 48 chains; scan-clocks 0 of 192 port delays off)
   * - scan shift, four-state reset, macro power
     - all 48 chains pass; 9 of 9 outputs known and low; every SRAM at or
       above its figure
   * - hand-off views
     - pass, 42 of 42 (every slack equal to sign-off's)

``make power-groups`` gives the top's own power as 45.655 mW at the virus
workload: registers 15.665 mW (48,037 cells), repair buffers 11.469 (32,153),
clock buffers above the gates 6.557, hold buffers 0.997 (10,241 cells), with
150,430 cells besides fill and taps, and a standard-cell area of 28,350.2
um2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (291e982)
     - Run 37 (113c3c9)
   * - slice setup, hold
     - +56.4, +13.7 ps
     - +56.4, +13.7 ps
   * - top setup (SS), hold (FF)
     - +30.8, +11.7 ps
     - +15.7, +11.8 ps
   * - flat setup, hold
     - +27.3, +9.6 ps
     - +5.7, +8.5 ps
   * - top IR, VDD and VSS
     - 6.91 mV (0.99%), 6.72 mV (0.96%)
     - 6.91 mV (0.99%), 6.72 mV (0.96%)
   * - drop at clock buffers, slice and top, VDD and VSS
     - 1.80%, 1.89%; 0.70%, 0.79%
     - 1.80%, 1.89%; 0.69%, 0.77%
   * - top's own power, cells besides fill
     - 45.711 mW, 151,983
     - 45.655 mW, 150,430
   * - hold buffers at the top
     - 9,010 (5.9%)
     - 10,241 (6.8%)
   * - top SLVT share
     - 5.5%
     - 7.4%
   * - throughput, latency (sign-off's bench)
     - 1,949, 15
     - 1,949, 15

Not run or not checked: no ECO script or metal patch was tied to run 36's
layout, so none became obsolete. The bench runs at 8 slices only; 5 slices
were tried in a scratch copy as above. The flat setup margin of 5.7 ps is
thin, and no attempt was made to widen it.
