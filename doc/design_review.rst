Brechin-NAT design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. Rows R1 to
R20 are the faults they showed in the plan, and rows C1 to C5 those shown in
the plan once the first fixes were in. Rows I1 to I17 are faults found later in
the implementation, by sign-off runs, the project's scripts, mutants and runs
with one verdict port held not ready.
Rows Q1 and Q2 come from the review of the split clock gates of the top's
registers (release 1.1). That review worked full, empty, push and pop in
one cycle, a reset in mid-traffic and scan shift through both queue
organisations at depths 1 to 4, and compared the old and new units cycle by
cycle on random stimulus in two simulators; it found no change of function.
Rows V1 and V2 come from the review of the recirculation that mends I13 and
I14. That review worked each verdict port held not ready for good, the bound
of every queue, the loop at 5 to 8 slices with both ports ready, the order of
held and final verdicts, latency, throughput and resets through the new
credits and slots.
Each row gives the failing case, the fix, and the test or run that covers
it. Tests are
named as the testbench prints them, within the runs chosen with
``+test=NAME``. The protocol models run under ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All-hairpin traffic. A slice's queue fills with new hairpins waiting for
       a credit, while the credits are held by second passes queued behind a
       second pass for that slice. The loop deadlocks.
     - serious
     - A two-entry recirculation lane per slice that new descriptors never
       use. The credit is checked in the crossbar and returns when the second
       pass enters a lane.
     - message model (``SHARED_LANE`` gives the deadlock),
       ``R1_all_hairpin_traffic``, ``R1_second_pass_behind_new_descriptor``
       and ``retry_behind_second_pass`` in the ``recirculation`` run
   * - R2
     - One free way, two IPv6 SYNs of new sessions two cycles apart. The
       second does not see the first's insert at stage 3, so both take the
       same way, or a packet of the new session misses.
     - serious
     - Tuple, valid bit, way and insert decision of the operation one slot
       ahead join the stage 3 compare, free-way test and victim choice.
     - pipeline model (``NO_KEY_FORWARD`` gives a counterexample),
       ``R2_two_syns_one_set`` and ``R2_packet_two_cycles_after_insert`` in
       the ``latency`` run
   * - R3
     - Packets of one session four cycles apart with an idle slot between. The
       second reads before the first writes and nothing forwards the write, so
       it undoes the update. A sweep in that gap can delete a refreshed
       session.
     - serious
     - The last bank write is held one more cycle and replaces read data at
       stage 3. Sweep slots pass through the same forwarding.
     - pipeline model (``NO_HELD_WRITE``), ``two_cycle_update_rule``,
       ``R3_spacing_with_sweeper_slots`` and
       ``R3_packet_four_cycles_after_insert`` in the ``latency`` run
   * - R4
     - Hairpinned connection. The second pass is an IPv4 SYN that misses and
       parks, and nothing can create its session, so it is rejected after six
       seconds.
     - serious
     - A second-pass SYN that misses is inserted in ``V4_INIT``. Only new
       IPv4 SYNs park.
     - ``R4_hairpin_connection`` in the ``hairpin`` run
   * - R5
     - A hairpinned packet whose outbound pass drops gets no verdict, or its
       second pass hits the reverse session and forwards it.
     - serious
     - An outbound pass that drops makes its own verdict, sends no second pass
       and returns its credit.
     - ``R5_hairpinned_miss``, ``R5_hairpinned_syn_set_full``,
       ``R5_hairpinned_out_of_window``, ``R5_second_pass_miss`` and
       ``R5_credits_return`` in the ``hairpin`` run
   * - R6
     - A retry is in flight when its entry expires. The slot is reused and the
       retry's hit gives the old SYN a second verdict. With the port not
       ready, the final verdict can also overtake the held one.
     - serious
     - Retries start after the held verdict has left its port. An entry with
       a retry in flight is neither retried nor expired, and expiry is decided
       on the retry's result.
     - message model (``RETRY_BEFORE_HELD``, ``EXPIRE_IN_FLIGHT``),
       ``R6_pending_held_across_expiry``, ``R6_retry_in_flight_at_expiry`` and
       ``R6_final_before_held`` in the ``pending`` run
   * - R7
     - IR split of 1.6% top and 0.8% slice. A slice clock buffer next to the
       band could see 2.5% at 1.25 times virus power, against 2%.
     - serious
     - At virus power the top gets 1.0%, a slice 1.4% at any cell and 0.6% at
       its clock buffers.
     - sign-off IR at both levels, the project's clock-buffer IR script over
       both levels
   * - R8
     - ``descN_ready`` stayed high for several edges after ``rst_n`` fell, and
       the descriptors accepted then were lost.
     - serious
     - The ready outputs fall from the reset stop signal, ahead of the logic
       behind them. The interface specification gives the edge.
     - ``R8_core_reset_light_traffic`` and
       ``R8_accepted_descriptors_answered_or_discarded`` in the ``reset_core``
       run, which checks the ready edge
   * - R9
     - Latency was counted as 13 cycles, without the wait for a read slot.
     - minor
     - Counted with the slot wait. The design takes 15 of the 16 allowed.
     - ``latency_isolated`` in the ``latency`` run
       (``FIGURE verdict_latency_cycles``)
   * - R10
     - No run can access every macro every cycle (at most 62.5% of
       macro-cycles), so simulated activity understates macro power.
     - minor
     - The IR analysis charges every macro its specified power whatever its
       enables.
     - sign-off power, ``power/instances.tsv``
   * - R11
     - Hairpin second passes took ingress lanes from new descriptors.
     - minor
     - A third ingress lane for recirculation.
     - ``virus`` and ``R1_all_hairpin_traffic`` (``recirculation`` run)
       with both inputs full
   * - R12
     - Settings, counters, time and reset ran up to 1 mm from the register
       block in one cycle.
     - minor
     - Register stages near each slice column.
     - flat timing across the hierarchy
   * - R13
     - Counter reads were accepted while the core was in reset.
     - minor
     - ``cfg_arready`` stays low for counter addresses while the core is in
       reset or clearing.
     - ``R13_counter_read_after_clear`` in the ``reset_core`` run
   * - R14
     - A register reset in mid-traffic changed settings under descriptors in
       flight.
     - minor
     - Each descriptor uses the settings it sampled at ingress and slice
       entry.
     - ``C2_register_reset_mid_traffic`` in the ``reset_cfg`` run
   * - R15
     - A ready input cannot go straight into a register at one transfer a
       cycle.
     - minor
     - A ready input drives only its output register's load enable.
     - port budgets in sign-off timing, ``verdict_ports_random_ready`` in the
       ``backpressure`` run
   * - R16
     - A slice fed a descriptor every slot never swept, so 16-bit times could
       wrap and expired sessions look fresh.
     - minor
     - The sweeper takes a slot every 4,096 cycles whatever the load.
     - ``sweeper_ages_sessions`` in the ``directed`` run, ``virus`` run,
       ``saturated_slice_counters`` (``registers``, slice 0) and
       ``sweeper_slots_in_a_saturated_slice`` (``backpressure``, slice 7),
       which also fail when the sweeper takes more than one slot in 4,096
       cycles under load
   * - R17
     - Twelve upright macros in a 213 um slice left six pin channels of about
       2 um for about 534 pins each.
     - serious
     - The four 256x64 macros stack two high, so ten columns leave five
       channels, 7.5 to 7.9 um wide at 62% utilization.
     - slice global route (no overflow) and hold repair, recorded in runs/
   * - R18
     - A 52 um band had about as many horizontal tracks as nets at its busiest
       cut, before any local wiring.
     - serious
     - A band of 100 um (die 886.0 by 378.8 um), with a two-level verdict
       arbiter as the fallback.
     - top global-route congestion and overflow, recorded in runs/
   * - R19
     - The top grid's share rested on an unsized mesh. The measured ASAP7
       mesh (about 8.8 ohm a square) would give about 4.4% against 1.0%.
     - serious
     - Mesh sized per net, with via arrays and sources under the bumps, and an
       IR run of the bare top grid first.
     - early top-grid IR run and top sign-off IR, maps before and after
   * - R20
     - The top's scan chains were twice the slices' length (about 19,000
       flops on eight chains).
     - minor
     - 16 chains of the top's own, its size taken from its first synthesis.
       They hold from about 200 to 2,636 flops, a slice's 892 or 893.
     - chain lengths in the scan stitch report
   * - C1
     - With the recirculation lane served first, steady hairpin traffic to one
       slice starves the port traffic queued for it.
     - serious
     - Lane and new-descriptor queue take turns when both can start.
     - ``C1_recirculation_and_port1_share_a_slice`` in the ``hairpin`` run
   * - C2
     - The asynchronous assertion of a synchronized reset reached synchronous
       logic between clock edges, and ready could fall in the same cycle as
       the logic behind it was reset.
     - serious
     - Two plain flops after each synchronizer. Ready is forced low a cycle
       ahead of the reset of the logic behind it.
     - ``core_reset_with_verdicts_waiting`` (``reset_core`` run) and
       ``C2_register_reset_mid_traffic`` (``reset_cfg`` run), which check the
       ready and verdict edges
   * - C3
     - One result queue per slice. A verdict waiting for one port blocks the
       other port's verdicts, capping throughput at about 1,875 per 1,000
       cycles against the goal of 1,900.
     - serious
     - Separate result queues per verdict port and for the recirculation
       unit, and a new-descriptor queue per port.
     - ``C3_random_hashing_throughput`` in the ``workload`` run (1,949
       verdicts per 1,000 cycles), ``C3_verdict0_held_port1_flows`` in the
       ``backpressure`` run
   * - C4
     - A window scale of 0 could not be told from an absent option, so
       scaling turned on when only one side had offered it.
     - serious
     - The value 15 means absent, and scaling is on only when both SYNs
       carried the option.
     - ``C4_window_scale_absent`` in the ``directed`` run
   * - C5
     - The M8/M9 mesh alone used the top's whole 1.0% (7 mV), leaving nothing
       for the band's own grid under the crossbar.
     - serious
     - 4 mV for the mesh (about 1.1 ohm a square), 3 mV for a south-band grid
       from M7 to M1, and the early IR run with the band's cell loads.
     - early top-grid IR run with the band's loads, top sign-off IR
   * - I1
     - The top's tree builder spent up to 50 ps of skew on setup and clocked
       capture registers late. Hold repair at the tree stage found 10,254
       endpoints short and stopped at its buffer limit, 35,270 hold buffers
       were in the routed top, and hold at FF ended 0.5 ps short.
     - serious
     - Skew limit of 25 ps at the top (14,306 buffers at the tree stage,
       23,337 in the routed top).
     - runs/r17, top sign-off slack
   * - I2
     - Each queue word's clock gate drives a subtree over the whole queue, so
       word-to-word paths part 110 to 170 ps above the flops and carry the
       on-chip variation of that part as hold pessimism.
     - moderate
     - None yet. The tree builder made no copies of the gates.
     - runs/r17 (open)
   * - I3
     - The route stage's own extraction read the top's hold at FF about
       10 ps better than sign-off's, so its hold repair mended nothing that
       sign-off saw.
     - serious
     - The top's route stage repairs hold again on sign-off's extraction
       and writes the ECO list itself.
     - ``make timing-correlation`` (runs/r15), runs/r17
   * - I4
     - The IR check draws a slice's current at its pin centres, one column
       down the slice, and read 1.50% and 1.68% at the top against 1.0%.
     - serious
     - An M7 band over each column, a 2 um M8/M9 mesh aligned to the bumps,
       feed points along each pad.
     - top sign-off ir (runs/r16)
   * - I5
     - Slices 1, 2, 5 and 6 lie 14.6 um from a bump column and take the top's
       worst drop; no channel width brings every column nearer.
     - moderate
     - None beyond I4. The margin under 1.0% is 0.01 to 0.03%.
     - runs/r16
   * - I6
     - The write-state mutant of slice 3 survived, because no run inserted
       into an expired way and sent the same session one slot later.
     - serious
     - New test on every slice after the aging timeouts.
     - ``R2_packet_one_slot_after_insert_over_expired_way`` (``directed``)
   * - I7
     - A retry's port reservation leaking went unseen. The earlier test's
       SYN was dropped by a full pending table, so no retry was made.
     - serious
     - One retry per slice per round, then full port queues.
     - ``retries_keep_port_room`` (``backpressure``)
   * - I8
     - ``recirc_full`` stuck low went unseen, because the recirculation unit
       never refused a result.
     - serious
     - Traffic that keeps the recirculation result entries full.
     - ``R1_all_hairpin_traffic`` (``recirculation``) and
       ``virus_sessions`` (``virus``)
   * - I9
     - The held-write merge on another set's way, the second-pass queue with
       two entries at a push, and the slice counters after a clear with
       expired sessions were never exercised.
     - moderate
     - Tests for each.
     - ``R3_other_set_two_slots_after_a_write`` (``latency``),
       ``second_passes_behind_a_stopped_port`` (``backpressure``),
       ``slice_counters_after_clear`` (``reset_core``)
   * - I10
     - ``slice_pipe.sv:282`` changes only an idle bank's write-data pins and
       no test can see it. Its equivalence proof ends undecided.
     - minor
     - None. Listed in signoff/pending.
     - ``make mutant-equiv`` (runs/r13, undecided)
   * - I11
     - The top's scan shift ran with each slice boxed as shift registers.
     - moderate
     - The shift now runs through all 48 chains with the routed slice
       netlists in place, and a broken-chain case must fail.
     - ``make scan-shift-top``, ``scan-shift-top-broken`` (runs/r14)
   * - I12
     - ``verdict0_ready`` held low, both ports sending ACKs of the same
       sessions. A port 1 descriptor that met a port 0 descriptor of its set
       at the crossbar waited for it, and port 0's descriptor could not
       start, so port 1 stopped.
     - serious
     - Descriptors of one set on both ports start in either order.
     - ``verdict0_held_shared_sessions`` (``backpressure``)
   * - I13
     - ``verdict1_ready`` held low with hairpins on both ports. A port 1
       second pass at the head of a slice's recirculation lane waited for
       result-queue room of port 1, and the ingress recirculation lane, the
       second-pass queue and the shared credits stopped behind it, so port
       0 stopped.
     - serious
     - Hairpin credits for each port. A second pass needs only a
       recirculation result entry, and its verdict goes through the
       recirculation unit, whose verdict queue has an entry for every credit.
     - message model (``SECOND_PASS_WAITS``),
       ``verdict1_held_hairpins_flow`` (``backpressure``)
   * - I14
     - ``verdict1_ready`` held low with port 1 parks. A port 1 park waited in
       its slice's one recirculation result entry for verdict-queue room of
       port 1, and a port 0 IPv4 SYN for that slice never started.
     - serious
     - A pending slot for each slice and port, whose verdict has an entry in
       the recirculation unit's queue, so a park is always taken.
     - message model (``PARK_WAITS``), ``verdict1_held_port0_parks``
       (``pending``), ``parks_wait_for_their_slot`` (``backpressure``)
   * - I15
     - An in-window packet set ``last_seen`` in every state, so a session in
       ``V6_V4_FIN_RCV``, ``TRANS`` or ``V6_INIT`` stayed alive on packets
       that RFC 6146 section 3.5.2.2 does not let set the lifetime.
     - moderate
     - Only the events that the RFC names set ``last_seen``, also in the
       forwarding to the next slot.
     - pipeline model (``AHEAD_ALWAYS_REFRESHED``), ``lifetime_both_fins``,
       ``lifetime_rst_in_trans``, ``lifetime_ipv6_init`` and
       ``lifetime_ipv4_fin`` (``directed``)
   * - I16
     - The shift constraints timed ``scan_in[0]`` and ``scan_out[0]``
       against ``clk``, although chain 0 holds the register domain's flops
       on ``cfg_clk``.
     - minor
     - Chain 0's ports count from ``cfg_clk`` in both modes.
     - ``make floorplan-top`` (scan-clocks) and ``floorplan-broken-scan``
   * - I17
     - ``RETRY_INTERVAL`` 1, four port 1 entries always due, and port 0
       entries 0 to 6 finishing and parking again while entry 7's session is
       inserted. The retry choice had one rotation over all sixteen entries
       and skipped port 0 while its retry entry was taken, so the rotation
       moved into port 1's half and restarted at entry 0, and entry 7 was
       not retried for as long as the traffic went on.
     - serious
     - Each port's entries have their own rotation, moved only by that
       port's retries, and the ports alternate while both have entries due.
     - message model (``SHARED_ROTATION``), ``due_entries_take_turns``,
       ``retries_pass_a_held_port``, ``full_tables_take_turns`` and
       ``random_parks_expire_in_turn`` (``pending``)
   * - V1
     - A verdict port that stops after parking keeps its pending entries,
       which are neither released nor retried, so the shared 16-entry table
       dropped the other port's IPv4 SYNs with ``REASON_PENDING_FULL``.
     - serious
     - Eight pending entries for each port.
     - ``ninth_park_of_a_stopped_port`` (``backpressure``)
   * - V2
     - The turn between a slice's recirculation lane and its new descriptors
       moved on loads that met no competition, so a hairpin waiting for a
       recirculation result entry could be passed by the lane without bound
       while the other port loaded plain descriptors.
     - moderate
     - The turn passes only when the other side could have started, and each
       slice keeps one recirculation result entry for new descriptors and
       one for second passes, so the two never compete for an entry.
     - message model (``SHARED_ENTRY``); no testbench test
   * - Q1
     - Split into 32-bit groups, the top's registers had 1,289 gate copies,
       each a clock of its own in the simulator. The bench's runs then took
       47 s together instead of 24 s, over the 40 s that sign-off asks for.
     - moderate
     - Groups of 64 bits.
     - bench time in ``signoff run --only bench`` (runs/r25)
   * - Q2
     - Each group wrote its slice of one output variable from a process of
       its own, so one variable had several ``always_ff`` drivers. The
       simulator's lint stopped on it with default options.
     - minor
     - A register of its own for each group, assigned to its slice of the
       output.
     - lint of ``gated_register`` with default options
