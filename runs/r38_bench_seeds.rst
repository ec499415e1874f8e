Run 38: the bench at many seeds, and the whole sign-off of HEAD
================================================================

Sign-off and CI run each of the bench's twelve runs at its default seed. This
record runs them at other seeds, mends the bench faults that some seeds
reached, and signs the result off. The design, the constraints and the flow
are those of run 37; only the bench changed.

Seed sweeps
-----------

Each sweep ran ``poppy sim`` with ``+test=RUN +seed=N`` and counted a run as
passed on a ``BENCH PASS`` line.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs and seeds
     - Failed
   * - 31f9596 (before the mends)
     - pending, seeds 1 to 300
     - 7: seed 38 (``pending_random_ready``), seeds 55, 194, 208, 286 and
       289 (``pending_table_every_entry``), seed 223
       (``due_entries_take_turns``)
   * - b682cdf (order of same-cycle SYNs free)
     - all twelve, seeds 1 to 100
     - 5: backpressure 12 (``sweeper_slots_in_a_saturated_slice``), latency
       49, 66 and 94 (``R2_two_syns_one_set``), pending 55
   * - bfdb250 (four more mends)
     - all twelve, seeds 101 to 300
     - 2: latency 186 and 234 (``R2_packet_two_cycles_after_insert``)
   * - 51e42fa, ``make bench-seeds SEED_FIRST=1 SEED_LAST=300 SEED_JOBS=14``
     - all twelve, seeds 1 to 300
     - 0 of 3,600, in 12 min 47 s

The faults, each a bench fault and none a design fault:

* ``pending_random_ready`` (seed 38): two opening SYNs of one set, one from
  each port, were taken in the same cycle, and the bench expected port 0's
  first. The interface specification leaves the order free. The SYNs now run
  between ``begin_free_order`` and ``end_free_order``, which also replay the
  rejects of expired parks in their place (b682cdf).
* ``pending_table_every_entry`` (seeds 55, 194, 208, 286, 289): eight or more
  of the 16 parks fell on one slice, which starts one opening SYN of a port
  at a time, so the last of them parked after the 17th, which the test sent
  after a fixed 60 cycles. The 17th now waits for the 16 held verdicts
  (fc7d327).
* ``due_entries_take_turns`` (seed 223): the rotation reached the watched
  SYN 17 cycles after its session's insert, before any other port 0 SYN was
  answered, and the check that the case was set up asked for one answered in
  that span. It now asks for other port 0 SYNs answered from 400 cycles before
  the insert on (12 at seed 223); the test still fails with the single
  rotation of 129eb3f at seeds 1, 55 and 223 (f8dfccc).
* ``R2_two_syns_one_set`` (latency 49, 66, 94): the fresh set already held a
  live session of earlier traffic, so the set filled one way early.
  ``fresh_slot`` now also asks for a set with no live session (73cc382).
* ``sweeper_slots_in_a_saturated_slice`` (backpressure 12): a set of the
  saturated slice held four established sessions of earlier tests, which
  the ageing wait left because only the transitory timeout was shortened.
  The wait now shortens the established timeout too and writes it back
  (bfdb250).
* ``R2_packet_two_cycles_after_insert`` (latency 186, 234): the SYN and its
  packet came on different ports two cycles apart, and the SYN was held
  back in its slice, so the packet started first. Both now come on one port
  (51e42fa). With the slice's stage 3 forwarding removed (``ahead_here`` tied
  low in a scratch copy) the test fails on all four packets, as before.

At the default seeds every run takes the same descriptors as before; the
backpressure and registers runs end 8 and 16 cycles later, for the extra
register writes. ``tools/bench_seeds.sh`` run on 31f9596 with seed 38 alone
reports ``FAIL pending 38`` and ends with status 1.

One weakness remains: the bench takes two descriptors of different ports as
starting in the order taken unless they were taken in the same cycle, while
the specification leaves their order free whatever the gap. Variant 3 of
``R2_two_syns_one_set`` sends such a pair one cycle apart; it passed at all
300 seeds.

Held-port floor
---------------

The interface specification's floor for port 0 with ``verdict1_ready`` held
is now at least 960 verdicts per 1,000 cycles (31f9596). Copies of the bench
at 4602cf2 with 6,000 held cycles and a 10,000-cycle window, over 400
streams (hairpin seeds 201 to 600), gave 968 to 986 on port 0 (mean 977.7,
standard deviation 3.3) and 988 to 997 on port 1 with ``verdict0_ready``
held (mean 993.3, deviation 1.5, floor 985). In 27 of the streams the
bench found no unused set for a fresh hairpinned SYN in the last 800 cycles
of the window and sent one on a used set.

Run 38: the whole sign-off
--------------------------

A clean clone of 51e42fa ran ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record``, and ``make signoff`` ended with status 0 after
9,589 s::

    SIGNOFF PASS nat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The RTL, constraints and flow are run 37's, and the layouts came out the same
byte for byte: the routed DEF, netlist and parasitics of the top and the
slice's routed DEF have the checksums of run 37's, so run 37's picture
(``images/nat_top_routed_r37.png``) shows this layout too. Every figure of
the sign-off runs and of the project's scripts equals run 37's, and
``runs/signoff.csv`` did not change:

* slice: setup +56.4 ps, hold +13.7 ps, IR 0.45% and 0.55%, skew 18.6 ps;
* top: setup +15.7 ps (SS), hold +11.8 ps (FF), 418.72 mW in all, own power
  45.655 mW, 150,430 cells, 10,241 hold buffers;
* flat timing: setup +5.7 ps, hold +8.5 ps, skew 73.4 ps (SS) and 57.0 ps
  (FF);
* grid estimate 0.438% (VDD) and 0.409% (VSS); drop at clock buffers 1.80%
  and 1.89% in the slice, 0.69% and 0.77% at the top;
* SLVT 4.5% (slice), 7.4% (top), 6.1% over both levels;
* throughput 1,949 and latency 15 on sign-off's bench;
* scan shift through all 48 chains, the four-state reset run (9 of 9 outputs
  known and low), every SRAM at or above its power figure, and the hand-off
  check, 42 of 42.

The bench-dependent checks on the changed bench: coverage 100% of lines and
branches at both levels; mutants 96.7% of all and 95% of control mutants in
the slice, 96.7% and 100% at the top, with the survivors of run 37
(``slice_counters.sv:101`` and ``slice_pipe.sv:282`` in the slice,
``nat_fifo.sv:77`` at the top); gate-level simulation 24 of 24 at each
level.
