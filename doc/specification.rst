Brechin-NAT specification
=========================

Brechin-NAT tracks the TCP sessions of a stateful NAT64 for one 800G packet
pipeline. Parsers deliver a 224-bit descriptor for every TCP packet on two
valid/ready streams, and the block answers each with a 160-bit verdict on one of
two verdict streams. The top hashes the IPv4-side session tuple of each
descriptor and sends it through a crossbar to one of ``SLICES`` slices. A slice
holds 1,024 sessions in four ways of 256 sets, runs the TCP states of RFC 6146
and the in-window checks, and writes the session back. Hairpinned packets and
IPv4 SYNs that arrive before their IPv6 SYN come back into lookup through a
recirculation and pending-SYN unit at the top.

The block is built in ASAP7 for 1.2 GHz at the SS corner (0.63 V, 100 C). Port
formats, the register map and the outcome of colliding requests are given in
the Brechin-NAT interface specification, and the clock, reset, scan and power
connections in the integration notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Sign-off configuration
     - Synthesized cells (registers)
     - Placed instances
   * - slice
     - ``nat_slice``
     - ``SLICES``
     - ``signoff/nat_slice.toml``
     - 12,115 (3,569)
     - 16,901 with taps and macros
   * - top
     - ``nat_top``
     - 1
     - ``signoff/nat_top.toml``
     - 82,164 (39,743) of its own
     - 114,694 without the slices

The counts are measured on the synthesized netlists and the placed layouts of
both levels. ``SLICES`` is the only parameter of ``nat_top`` and is accepted
from 5 to 8.
It is set to the value whose placed total comes nearest 300,000 instances,
which is 8, the top of the range (about 250,000 instances in all). Eight is
also the only value that meets the throughput goal. All logic works for every
value in the range, so no code assumes a power of two. The slice is chosen
from the upper half of the hash as ``(h[31:16] * SLICES) >> 16`` and the set is
``h[7:0]``. ``nat_slice`` has no parameters and does not know its own index.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk``
     - 833 ps
     - slices, ingress, crossbar, recirculation unit, time base
   * - ``cfg_clk``
     - 1,666 ps
     - AXI4-Lite slave and the configuration registers

``cfg_clk`` is divided from the source of ``clk`` outside the block, and each
of its rising edges coincides with a rising edge of ``clk``. Paths between the
two clocks are timed as synchronous paths, which gives them 833 ps in both
directions, and no synchronizer is used. Both trees are balanced against each
other at the top.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register domain. Both
inputs are asynchronous. Each passes through a two-flop synchronizer
(``reset_sync``, bypassed while ``test_mode`` is 1), whose output asserts at
once and releases on the second clock edge, and then through two plain flops,
so that the logic sees the assertion on a clock edge as well as the release.
The output of the second plain flop is the stop signal of the domain. The
core's stop signal then passes the same number of register stages to every
unit, the slice's port register included, so all core logic enters and leaves
reset in the same cycle. ASAP7 scan flops have no asynchronous reset, so every
register outside the two synchronizers uses a synchronous reset or none.

Core reset alone
   ``desc0_ready`` and ``desc1_ready`` are registered from the stop signal, so
   they fall three cycles before the logic behind them is reset. Every
   descriptor taken at ``clk`` edges 1 to 3 after ``rst_n`` falls, and every
   descriptor whose verdict has not been taken by edge 6, is discarded by the
   reset and gets no verdict. Every queue, the pending table, the counters and the
   time base are cleared. When the reset is released, each slice clears the valid bit of
   every session (256 write cycles, all ways at once) and the ready outputs
   stay low until the last slice has finished. The register domain keeps its
   values. Its AXI4-Lite port stays available for the configuration
   registers, but ``cfg_arready`` stays low for counter addresses while the
   core is in reset or clearing, and ``STATUS.busy`` reads 1 over the same
   time.

Register reset alone
   Every register returns to its reset value and the AXI4-Lite ready outputs
   are forced low from the register domain's stop signal. ``CTRL.enable``
   becomes 0, so the ingress stops accepting descriptors, and the descriptors
   already accepted finish with the settings they sampled. The core is not
   reset and keeps its sessions and pending entries.

A descriptor samples the pool settings at ingress and the timeouts and
``time_now`` when it enters its slice, so a setting that is written or reset in
mid-traffic never splits the processing of one descriptor. The cycle at which
each ready output falls and rises after each reset edge is tabulated in the
interface specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 833 ps, ``cfg_clk`` 1,666 ps
   * - ``shift``
     - 1
     - 1
     - both clock ports at 10 ns from the tester

Scan is full. Mux-D scan flops replace the plain flops after the floorplan and
placement stitches them. Each slice has four chains of 892 or 893 flops, and
the top has 16 of its own, which hold from about 200 (chain 0) to 2,636 flops.
The longest takes 26 us to load at 100 MHz. The slices' chains go straight to
top ports, so the top has ``16 + 4 * SLICES`` chains (48). The register
domain's flops form chain 0, which is timed against ``cfg_clk``. Clock gates
are ``ICGx*`` cells behind the ``clock_gate`` wrapper with their test enable
tied to ``scan_en``. The SRAM chip enables are held low while
``test_mode`` is 1. SRAM clocks are never gated.

In ``func`` mode ``scan_en`` is 0 and holds every scan flop on its data input,
and ``scan_out`` is not observed. The functional constraints of the top
therefore cut the paths of the scan ports and give them port budgets of
100 ps.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``nat_ingress``
     - top
     - three lanes (port 0, port 1, recirculation), each registering its
       descriptor, computing the hash, testing the pool for hairpins and
       picking slice and set, with a four-entry queue per lane
   * - ``nat_crossbar``
     - top
     - per slice a two-entry new-descriptor queue for each port with a bypass
       into the request register, a two-entry recirculation lane, the request
       register, result queues of four entries for each verdict port and two
       entries for the recirculation unit (one for new descriptors, one for
       second passes), and a pending slot for each port;
       the hairpin credits of each port, a verdict arbiter per port, and
       register stages for the shared signals near each slice column
   * - ``nat_recirc``
     - top
     - second-pass queue of 16 entries, pending-SYN table of eight entries for
       each port, and
       for each port a verdict queue of ``SLICES + 9`` entries for held, drop,
       final, reject and second-pass verdicts
   * - ``nat_regs``
     - top
     - AXI4-Lite slave, configuration registers and counter read-out, in
       ``cfg_clk``
   * - ``nat_timebase``
     - top
     - tick prescaler and the 16-bit ``time_now``
   * - ``slice_pipe``
     - slice
     - slot scheduler, bank access, forwarding, way match and victim choice,
       bank clear after reset
   * - ``slice_tcp``
     - slice
     - RFC 6146 states, in-window checks, session update and results
   * - ``slice_sweep``
     - slice
     - aging sweeper
   * - ``slice_counters``
     - slice
     - event counters and their read-out
   * - ``sram_256x128``, ``sram_256x64``
     - slice
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64``

Sessions
--------

Hash and placement
~~~~~~~~~~~~~~~~~~

The hash ``h`` is CRC-32C with the reflected polynomial 0x82F63B78, an initial
value of 0xFFFFFFFF and a final XOR of 0xFFFFFFFF, computed over the 12 bytes of
the tuple ``{remote_port, remote_addr, nat_port, nat_addr}``. Byte 0 is
``tuple[7:0]`` and goes first, and the bits of each byte go least significant
first. The check value of the ASCII string "123456789" is 0xE3069283 (RFC 3720,
"Internet Small Computer Systems Interface (iSCSI)", appendix B.4). A session
is always looked up by its IPv4-side tuple, so both directions of a
connection meet in one slice and one set.

Session word
~~~~~~~~~~~~

Each way of a slice has a key bank (one ``fakeram_256x128``) and a state bank
(one ``fakeram_256x128`` and one ``fakeram_256x64``). The key word holds the
tuple (96 bits), the valid bit, the state (4), the last-seen time (16), the
window scale of each side (4 each) and 3 spare bits. The state bank holds for
each direction the highest sequence end sent (``end_seq``), the highest end the
receiver allows (``maxend``) and the largest window seen (``maxwin``), 32 bits
each. A window scale of 15 means that the side's SYN carried no window scale
option (RFC 7323, "TCP Extensions for High Performance", section 2, allows at
most 14).

Lookup and expiry
~~~~~~~~~~~~~~~~~

A descriptor hits a way whose key word is valid, holds the same tuple and has
not expired. A way has expired when ``(time_now - last_seen) mod 2^16`` exceeds
the timeout of its state, with ``time_now`` and the timeouts sampled as the
descriptor enters the slice. The transitory timeout applies to ``V6_INIT``,
``V4_INIT``, ``TRANS`` and ``V6_V4_FIN_RCV``, and the established timeout to
``ESTABLISHED``, ``V4_FIN_RCV`` and ``V6_FIN_RCV``. An expired way counts as
free.

An opening SYN is a descriptor with SYN set and ACK and RST clear. A descriptor
that misses is handled by the first matching row.

.. list-table::
   :header-rows: 1

   * - Pass
     - Descriptor
     - Result
   * - new
     - opening SYN from the IPv6 side
     - insert in state ``V6_INIT``, or drop with ``REASON_SET_FULL``
   * - second
     - opening SYN
     - insert in state ``V4_INIT``, or drop with ``REASON_SET_FULL``
   * - new
     - opening SYN from the IPv4 side
     - park (``RESULT_PARK``)
   * - retry
     - any
     - ``RESULT_RETRY`` carrying a drop with ``REASON_MISS``
   * - any
     - any other
     - drop with ``REASON_MISS``

An insert takes the lowest-numbered free way. It writes the tuple, valid, the
state, ``last_seen = time_now``, the SYN's window scale on its own side and 15
on the other. The sender's window record becomes ``end_seq = maxend = end`` and
``maxwin = max(window, 1)``, and the other side's record is zero. The verdict
is a forward with ``REASON_INSERTED`` and state before ``CLOSED``.

In-window checks
~~~~~~~~~~~~~~~~

A hit first passes the window checks of G. van Rooij, "Real Stateful TCP Packet
Filtering in IP Filter", and only an in-window packet moves the state machine.
``S`` is the record of the sending side and ``R`` that of the other side.
Sequence numbers compare in serial order (RFC 9293, "Transmission Control
Protocol (TCP)"), so ``a <= b`` when ``b - a``, taken as a signed 32-bit number,
is zero or positive.

* ``end = seq + length + SYN + FIN`` (mod 2^32).
* Scaling is on when both stored window scales differ from 15, counting the
  scale that this packet's SYN records. The scaled window is the raw window for
  a SYN or when scaling is off, and otherwise ``window << wscale`` of the
  sender, as 32 bits.
* ``ackv`` is the acknowledgment number when ACK is set and ``R.end_seq``
  otherwise.
* When ``S.maxwin`` is 0 (the side has not been seen) the packet is in window
  and sets ``S.end_seq = S.maxend = end`` and ``S.maxwin = max(scaled, 1)``.
* Otherwise it is in window when all four hold: ``seq <= S.maxend``,
  ``end >= S.end_seq - R.maxwin``, ``ackv <= R.end_seq`` and
  ``ackv >= R.end_seq - max(S.maxwin, 66000)``. It then raises ``S.end_seq`` to
  ``end`` if ``end`` is later, and ``S.maxwin`` to the scaled window if that is
  larger.
* In both cases an in-window packet with ACK raises ``R.maxend`` to
  ``ackv + max(scaled, 1)`` if that is later.
* A SYN records its own side's window scale in the key word.

An out-of-window packet is dropped with ``REASON_WINDOW`` and writes nothing,
neither state nor time.

TCP states
~~~~~~~~~~

The states, transitions and session lifetimes follow RFC 6146, "Stateful
NAT64: Network Address and Protocol Translation from IPv6 Clients to IPv4
Servers", section 3.5.2. An in-window packet takes the first row of its state
that it matches, and a row marked yes in the last column sets the session's
lifetime by writing ``last_seen = time_now``.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next state
     - Sets ``last_seen``
   * - ``V6_INIT``
     - SYN from the IPv4 side
     - ``ESTABLISHED``
     - yes
   * - ``V6_INIT``
     - SYN from the IPv6 side
     - ``V6_INIT``
     - yes
   * - ``V4_INIT``
     - SYN from the IPv6 side
     - ``ESTABLISHED``
     - yes
   * - ``ESTABLISHED``
     - RST
     - ``TRANS``
     - yes
   * - ``ESTABLISHED``
     - FIN from the IPv4 side
     - ``V4_FIN_RCV``
     - no
   * - ``ESTABLISHED``
     - FIN from the IPv6 side
     - ``V6_FIN_RCV``
     - no
   * - ``ESTABLISHED``
     - any other packet
     - ``ESTABLISHED``
     - yes
   * - ``V4_FIN_RCV``
     - FIN from the IPv6 side
     - ``V6_V4_FIN_RCV``
     - yes
   * - ``V4_FIN_RCV``
     - any other packet
     - ``V4_FIN_RCV``
     - yes
   * - ``V6_FIN_RCV``
     - FIN from the IPv4 side
     - ``V6_V4_FIN_RCV``
     - yes
   * - ``V6_FIN_RCV``
     - any other packet
     - ``V6_FIN_RCV``
     - yes
   * - ``TRANS``
     - any packet without RST
     - ``ESTABLISHED``
     - yes

Any other in-window packet leaves the state and ``last_seen`` as they are, so
``V6_V4_FIN_RCV`` is left only by expiry, a transitory timeout after it was
entered. The verdict of a hit is a forward with ``REASON_SESSION``. The
default timeouts follow the same section. At the reset tick period of
300,000,000 cycles (0.25 s at 1.2 GHz) the established timeout of 29,760
ticks is 2 h 4 min, the transitory timeout of 960 ticks is 4 min and the SYN
timeout of 24 ticks is 6 s.

Aging
~~~~~

The sweeper reads one set in every slot that no descriptor uses, taking the
sets in turn, and invalidates every valid way of that set that has expired
against the current ``time_now`` and timeouts. A slice accepts at most 2,047
descriptor slots in a row, so the sweeper also gets a slot at least every
4,096 cycles whatever the load. It takes no more than that under load: a slice
fed a descriptor in every slot gives the sweeper exactly one slot in 2,048 and
starts 2,047 descriptors in every 4,096 cycles. A whole sweep then takes at
most about 1.05 million cycles (0.9 ms), far below the 4.5 h in which the
16-bit time wraps at the reset tick period, so an expired session never looks
fresh again.

Slice pipeline
--------------

The banks are single-port, so a slice alternates read cycles and write cycles
and starts at most one operation (a descriptor or a sweep) every two cycles. A
descriptor reads all 12 banks at its set in a read cycle and writes both banks
of the chosen way in a later write cycle. A hit always rewrites the key bank
(state, last-seen time) and both state banks. A sweep writes only key banks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - 0
     - t - 1
     - request register, slot scheduler
   * - 1
     - t
     - bank read (address, chip enables)
   * - 2
     - t + 1
     - read-data registers, tuple match and expiry of the held write
   * - 3
     - t + 2
     - held write merged, forwarding from the slot ahead, four-way tuple
       compare and expiry, hit, free ways, victim
   * - 4
     - t + 3
     - state fields forwarded, way select, expiry correction, state machine,
       window checks (first half)
   * - 5
     - t + 4
     - window checks (second half), new session entry, result
   * - 6
     - t + 5
     - bank write, result to the crossbar

Two-cycle update rule
~~~~~~~~~~~~~~~~~~~~~

An operation started two cycles or more after another sees that operation's
update, whatever the sessions and sets involved. A read in cycle ``t`` misses
only the writes of cycles ``t + 1`` (the operation two slots ahead) and
``t + 3`` (the operation one slot ahead). Both are forwarded, matched on set and
way.

* The last bank write is held for one more cycle. At stage 3 it replaces the
  read data of every way it wrote in the same set.
* The operation one slot ahead has chosen its way and decided on its insert by
  the end of its stage 4. Its tuple, valid bit and way replace the read data in
  the younger operation's stage 3 compare, free-way test and victim choice, so
  an insert is seen by the next packet of any session in the set, and a sweep
  deletion frees its way at once.
* The window result of the operation one slot ahead is known only in its stage
  5, which is the younger operation's stage 3. Stage 3 therefore takes that
  way as live and computes its expiry both for the entry the ahead operation
  would write (its new state, and its own time if it sets ``last_seen``) and
  for the stored one. Stage 4 selects with the window result, and a way that
  turns out expired is removed from the hit and returned to the free ways
  before the victim is chosen.
* The state, time and window fields of the operation one slot ahead, leaving
  its stage 5, replace the younger operation's data at the input of stage 4.

The loop from stage 4 through stage 5 and back to stage 4 is the critical
logic of the design. Sweep slots pass through the same forwarding and decide at
stage 4.

Hairpins and pending SYNs
-------------------------

A new descriptor from the IPv6 side whose remote address matches
``POOL_PREFIX`` in its upper ``POOL_LENGTH`` bits is hairpinned, tested with the
settings sampled at ingress. A pool length of 0 turns hairpinning off, and a
length above 32 acts as 32. The outbound pass is looked up like any new
descriptor. If its verdict would be a forward, the slice still writes the
session update and sends ``RESULT_SECOND`` instead, which carries the
descriptor with ``nat_addr`` and ``remote_addr`` exchanged, ``nat_port`` and
``remote_port`` exchanged and ``dir = 1``. The recirculation unit queues it and feeds it through
the recirculation lane of the ingress into the target slice's recirculation
lane, and the second pass makes the verdict, which returns through the
recirculation unit. If the outbound pass drops, it makes its own verdict,
sends no second pass and returns its credit. A second
pass never hairpins again, and a second-pass SYN that misses is inserted in
state ``V4_INIT`` rather than parked, because its outbound pass has shown that
the connection starts inside.

A new opening SYN from the IPv4 side that misses is parked. The recirculation
unit stores it in a free entry of the pending table, where a counter starts
counting the ticks of ``time_now`` since the park, and sends a held verdict
(``ACTION_HELD``, ``REASON_PARKED``, states ``CLOSED``, handle fields 0) at
once. The table has eight entries for each port (entries 0 to 7 for port 0, 8
to 15 for port 1), so a port whose verdicts are not taken fills only its own.
If the port's eight entries are in use the unit sends a drop with
``REASON_PENDING_FULL`` instead. An entry's retry interval starts when its held verdict has left its
verdict port, and the entry is retried with ``PASS_RETRY`` and its slot number
each time ``RETRY_INTERVAL`` cycles have passed. The table has at most one
retry in flight, and entries that are due take turns. Each port's entries are
retried in rotating order, and the two ports alternate while both have entries
due. A retry is sent only while the retry entry of its port's verdict queue is
free, and it keeps that entry until its result returns, so due entries of a
port whose entry is taken wait in their place in that port's rotation and the
other port's entries go ahead. An entry with a retry in flight is neither
retried nor expired. When the retry's result returns:

* A verdict with a reason other than ``REASON_MISS`` (a hit, possibly dropped
  for its window) goes to the entry's port and frees the entry.
* A miss on an entry whose tick count has reached ``TIMEOUT_SYN`` gives a
  reject (``ACTION_REJECT``, ``REASON_SYN_TIMEOUT``, handle fields 0) and
  frees the entry.
* Any other miss restarts the retry interval.

Every parked SYN therefore gets its held verdict first and then exactly one
final verdict on the same port.

Credits and queues
------------------

The crossbar reserves space for every result that a request may give before
it raises ``req_valid``, so a slice result is never refused and the slice has
no ``res_ready``. A new descriptor reserves an entry in its slice's result
queue for its port. Each slice has two recirculation result entries, one for
new descriptors and one for second passes. A new hairpinned descriptor and a
new IPv4-side opening SYN reserve the first, and every second pass reserves the
second, since its verdict goes through it to the recirculation unit. Neither
kind waits for an entry that the other takes. A retry reserves nothing, because only one retry is in flight and its
result goes to the recirculation unit ahead of the queued results. The
reservation that the result did not use is released when the result leaves the
slice.

The results that the recirculation unit is sent all have a place reserved
before their descriptor starts, so it takes every one at once:

* A new hairpinned descriptor starts only while its slice holds a hairpin
  credit of its port. Each port has eight. A hairpin waiting at the head of
  its new-descriptor queue takes a credit as soon as one is granted, one slice
  a cycle for each port, and its slice keeps the credit until the descriptor
  starts. The credit returns when the outbound pass makes its own verdict, or
  when the second pass's verdict leaves the recirculation unit for its verdict
  port.
* A new IPv4-side opening SYN starts only while its slice's pending slot for
  its port is free, and takes it. The slot returns with the SYN's own verdict,
  or when its held verdict or ``REASON_PENDING_FULL`` drop leaves the
  recirculation unit.
* The second-pass queue holds one second pass for every credit of both ports
  (16). Each verdict queue holds one verdict for every pending slot and every
  credit of its port and one for a retry (``SLICES + 9``).

The slice pulses ``recirc_credit`` with the verdict of a descriptor that could
have recirculated (a hairpinned outbound pass or an IPv4-side opening SYN), so
the crossbar frees its recirculation result entry and its credit or slot.

Each slice has a new-descriptor queue for each port and a recirculation lane
of two entries that new descriptors never use. The two ports take turns when
both can start, and so do the lane and the new descriptors. The ingress lanes
pop independently, so descriptors of one set from the two ports reach a slice
in either order, and the order in which they start is free, also when both
reach the crossbar in the same cycle. Descriptors of one port start in the
order accepted, so a new descriptor waits behind a hairpin or an IPv4-side
opening SYN of its port and slice that waits for a credit or the slot.

A verdict port that is never ready stops only its own descriptors. Its result
queues, then its new-descriptor queues and its ingress lane fill, and its
credits, slots and verdict queue in the recirculation unit end held by its own
results. No resource shared by the two ports waits for a verdict port:

* A second pass needs only a recirculation result entry of its slice, whose
  results the recirculation unit takes at once, so the recirculation lanes and
  the ingress recirculation lane drain whatever the verdict ports do.
* A park is always taken, and its verdict uses its slot's queue entry. Each
  port parks in its own eight pending entries.
* A retry of the held port is never started once its retry entry is taken,
  and the retry choice passes over that port's entries.

The loop cannot deadlock or starve with both ports ready, for these reasons:

* A retry waits only for the request register, which the alternation gives it.
* A second pass waits only for its slice's second-pass result entry, and
  every result in those entries is taken in bounded time.
* A credit or slot is held by one descriptor until its verdict leaves, and
  verdict queues drain whenever their ports take transfers.
* A park and a retry result end in the pending table or in a verdict, and the
  table drops a port's parks when that port's entries are in use.

The protocol model below checks this argument at its smallest size.

Latency
-------

Without contention, a verdict made in a slice (an insert, a hit or a miss)
raises its ``verdictN_valid`` 12 or 13 cycles after the edge on which
``descN_valid`` and ``descN_ready`` are both high, and a held verdict 14 or 15
cycles after it. The extra cycle is a wait for the slice's next read slot,
which comes every other cycle. Hairpinned descriptors take longer, because
their second pass adds a round through the recirculation unit. The limit is 16.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice verdict
     - Held verdict
   * - ingress (hash register, lane queue)
     - 2
     - 2
   * - crossbar request register, through the new-descriptor queue's bypass
     - 1
     - 1
   * - slice request register, after a wait of up to one cycle for a read slot
     - 1 or 2
     - 1 or 2
   * - slice stages 0 to 5
     - 6
     - 6
   * - crossbar column register (stage 6)
     - 1
     - 1
   * - crossbar result register and verdict queue of the recirculation unit
     - 0
     - 2
   * - verdict arbiter and output register
     - 1
     - 1
   * - total
     - 12 or 13
     - 14 or 15

The input register is loaded on the edge that takes the descriptor and is not
counted. A verdict arbiter built in two levels would add one cycle (16). The
slices retire ``SLICES / 2`` descriptors a cycle against two offered, so on
evenly hashed sessions eight slices are limited by the two inputs (2,000
verdicts per 1,000 cycles). The workload run measures 1,949. The goal of 1,900
is reached only because each slice has a result queue and a new-descriptor
queue for each verdict port, so a full queue for one port never stops the
other port's verdicts.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

The 256x128 macro measures 16.72 by 84.0 um and the 256x64 macro 16.72 by
42.0 um, so the 12 macros of a slice cover 8 x 1,404.5 + 4 x 702.2 = 14,045 um2.
The first estimate, with about 3,600 um2 of cells at the required 62%
utilization, gave a core of (14,045 + 3,600) / 0.62 = 28,460 um2, or 213 by
133 um at 1.6:1. The floorplan recomputes the outline from the synthesized
netlist (scan flops and two hold buffers per macro input counted, 15% growth
for taps, repair and clock cells) at 62% and 1.6:1, which gives a slice of
209.3 by 131.2 um (core 208.2 by 130.1 um). Placement reaches 60.6%
utilization.

The macros stand upright in one row along the north edge, ten columns wide:
the eight 256x128 macros, and the four 256x64 macros stacked two high. Ten
columns take 167.2 um and leave five pin channels between columns that face
each other (one ``MY``, one ``R0``). The first estimate gave about 9 um for
each. In the outline as built they are 7.5 to 7.9 um, because utilization was
kept at 62% rather than widening the channels. Global routing of a trial
placement showed no overflow, and no channel is narrower than 7 um. A channel
carries the pins of two macros (534, 276 of them inputs that need hold
buffers). The rest of the pins leave on M5 over the macros, which block only
M1 to M4. The logic band below the macros is 130.1 - 84 = 46 um high.

Top band
~~~~~~~~

The slices stand in two rows of four with channels of 11.88 um. The band along
the south edge holds ingress, crossbar and recirculation unit. Its height is
set by the horizontal routing at the cut between the second and third slice
columns. Descriptors enter at the west half of the south edge and verdicts
leave at the east half, so the cut carries the three ingress lanes to the east
slices, the result queue heads of the west slices on their way to the verdict
arbiters and the recirculation unit, and the shared signals, counters and
scan. The first estimate was about 3,400 nets. The count at the floorplan is
about 2,960. M2, M4 and M6 give 64 horizontal tracks per um (pitches 36, 48
and 64 nm), of which about 36 are usable, so 2,960 nets need at least 82 um.
The band is 100 um and the die 886.0 by 378.8 um. A verdict arbiter in two
levels can shorten the cut at one cycle of latency. The north row's buses
cross the south row on M7, which the slices leave free. The net count remains
an estimate until the top's global route.

IR budget
~~~~~~~~~

The requirement allows 3% static drop at 1.25 times power-virus power and 2% at
any clock buffer. Static drop scales with current, so at virus power the limits
are 2.4% and 1.6% over both levels. They are shared out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - At any cell
     - At clock buffers
   * - top grid (M8 and M9 mesh, band grid)
     - 1.0% (7 mV)
     - 1.0%
   * - slice grid
     - 1.4%
     - 0.6%
   * - total at virus power
     - 2.4%
     - 1.6%

Sign-off judges the per-level limits of 1.0% and 1.4%, and a script of the
project's own judges the clock buffers over both levels. The top's 7 mV are
split again: 4 mV for the M8/M9 mesh and 3 mV for a specified grid from M7 to
M1 over the south band, whose cells draw their current through it.

At virus activity the block draws about 2 W/mm2 (the 96 SRAMs alone 310 mW).
Bumps sit at a 50 um pitch alternating VDD and VSS, so each VDD bump feeds
about 5,000 um2, or 10 mW, which is about 15 mA. For a load spread evenly
around a bump, the peak drop in a mesh of sheet resistance ``Rs`` is about
``I * Rs / (2 * pi) * (ln(r / r0) - 1/2)``, which is 0.25 ``I * Rs`` for a feed
radius ``r`` of 40 um and a source radius ``r0`` of 5 um. 4 mV therefore needs
about 1.1 ohm a square for each net, which the straps of each net reach by
covering about 36% of M8 and of M9, with via arrays at every crossing and
source points on the straps under each bump. The first IR run of the top grid
includes the band's cell loads as well as the slices' power at their pins.

Every macro is charged its specified power (3.0 mW for a 256x128, 1.8 mW for a
256x64) whatever its simulated enables, because no run accesses more than 62.5%
of macro-cycles (a descriptor reads 12 macros and writes 3 in two cycles). The
SRAM Liberty gives about 3.23 mW per macro from clock-pin energy alone
(1.345 pJ for each of the two clock edges of a cycle at 1.2 GHz), which is at
or above those figures. All results
that rest on the macro figures are estimates.

Skew and port budgets
~~~~~~~~~~~~~~~~~~~~~

Each slice builds its own tree with at most 60 ps of skew over its flip-flops.
The top tree balances to the insertion delay in the slices' timing views, so
skew across the hierarchy stays within 120 ps in flat timing. Slice ports are
registered on both sides, and the slice budget gives 500 ps to the outside on
each port against the mean clock arrival. Of those 500 ps, clock to output
(about 50 ps), the skew across the hierarchy (120 ps) and the setup
uncertainty (25 ps) leave the top about 300 ps for a crossing of up to 250 um
on M7. The descriptor and verdict inputs arrive 330 ps into the cycle and the
outputs must leave 375 ps before its end, so every data and valid input goes
straight into a register and every stream output comes straight from one. A
ready input only drives the load enable of its output register. AXI4-Lite pins
get 830 ps on each side of the 1,666 ps ``cfg_clk`` period.

The SRAM clock-to-data of 218 ps becomes 240 ps under the 10% derate applied
to the typical-only macro views, so read data is registered right after the
macro. Every macro input needs 50 ps of hold at every corner, which the SRAM
clock pins (tapped ahead of the register tree) and a few buffers provide.

Power recovery
~~~~~~~~~~~~~~

Once the top is routed, its route stage gives setup slack beyond 45 ps at
SS back for power, on sign-off's extraction of the layout. Every register,
buffer and logic cell off the clock network takes the lowest-leakage
threshold allowed for its size (LVT, or RVT for BUFx2 to BUFx4) that keeps
45 ps of setup slack on its own pins, its drivers' outputs, its loads and
their outputs. It must also keep hold slack of 10 ps where it had that
much, and slew under 250 ps at its own and its loads' outputs. Changes that together still
leave a path under 45 ps are undone on and beside that path. The 45 ps is
release 1.0's sign-off setup slack of 42.7 ps, plus the 0.5 ps by which
the route stage's timing on this extraction can read better than
sign-off's, rounded up for the nets that are routed again. Cells keep
their sizes, because a threshold swap keeps the footprint and pins while a
new size reroutes its nets, which then come out longer around the top's
congestion.

Slower cells give hold paths slack. A hold buffer comes out where the hold
slack through it, less 1.5 times its own delay, keeps 12 ps, and is put
back if a load then reads under 10 ps. Only the nets of removed and added
hold buffers are routed again.

The hold pass and its routing can take a few picoseconds back from paths
near the margin (run 32 left one slice input at +39.1 ps in sign-off). The
top's ECO stage therefore ends by reading setup on sign-off's extraction of
its own routed result, and gives every path under 45 ps faster thresholds
on its cells, which keep their footprints and wires.

Floorplan and clocking
----------------------

In the slice, the read-data registers and forwarding multiplexers sit in the
logic band next to the channels, and the request and result logic next to the
south edge. Every signal pin is on the south edge, facing the crossbar, in the
order the top assigns. The grid has M1 and M2 rails, M5 straps across the
macros (whose supply pins are M4 stripes) and M6 straps, which are the slice's
supply pins. Signals use M1 to M6.

The top places all slices ``R0``. The recirculation unit sits in the band next
to the crossbar, and the register block and the reset logic at the band's west
end next to the AXI4-Lite and test pins. The descriptor and verdict pins are on
the south edge in the order given in the interface specification. M7 carries
the via stacks from the mesh down to the slices' M6 straps. The mesh is
denser over the south band and over each slice's logic band.

Cells are LVT, with SLVT where a path needs it, at most 32% of instances.
Synthesis reads only the LVT and SLVT libraries. RVT cells are kept for
hold buffers, and for the BUFx2 to BUFx4 buffers that power recovery
chooses at the top. The
``cfg_clk`` tree is balanced to the ``clk`` registers of the band. The SRAM clock
pins are taken early on purpose and their skew is reported apart from the
flip-flops'.

In the slice, the SRAM clock pins leave the register tree and hang on a branch
of their own from the clock port, a buffer at the port and a leaf buffer at
every macro (each clock pin loads 25 fF). The branch reaches the macros about
30 ps ahead of the flip-flops at SS. At the top, ``cfg_clk`` drives far fewer
registers than ``clk``, so its root is delayed by a chain of buffers until
its mean arrival is within one buffer's delay of the ``clk`` registers' mean.
Scan chains are stitched by location after placement and walked again leaf by
leaf once the trees stand, so that consecutive flops of a chain share a leaf
buffer wherever they can.

Every clock-gated register of the top (queue words, request, column, result
and verdict output registers, the ingress stages and the pending entries) is
split into groups of up to 64 bits, each with its own copy of the clock gate
on the same enable. The bits of a wide word are placed along the band next
to their bus, so one gate for the whole word would drive a deep subtree over
up to 390 um, and its registers would be clocked apart from those of their
sources and loads. At the top the chains of one clock also share their flops
out again once the tree stands, gate by gate along a path through the
gates' centres, so that a gate's flops follow one another in one chain.
Each chain keeps its length, its scan ports and its parity. The top's M5 straps stop 1.08 um short of every
slice, because the slices' signal pins stand on M5 at their south edges.

Verification
------------

A SystemVerilog reference model at transaction level predicts every verdict,
and the self-checking top-level testbench compares them. The slice is tested
where it stands, inside the top. The testbench has 12 runs, chosen by
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``smoke``
     - hash check value, slice spread, one connection, short traffic,
       counters, a spell in ``test_mode`` with scan shifting and a connection
       after it
   * - ``workload``
     - both inputs full of evenly hashed sessions with verdict ports always
       ready, no empty input cycle, and at least 1,900 verdicts per 1,000
       cycles, printed as ``FIGURE verdicts_per_kcycle N``
   * - ``latency``
     - 160 isolated descriptors (hits, misses, inserts, parked SYNs) within 16
       cycles, printed as ``FIGURE verdict_latency_cycles N``, then the
       two-cycle update rule at spacings of 2, 4 and 6 cycles, packets two and
       four cycles after an insert, two SYNs to one set (on both ports, in
       either order), and a session chased by the sweeper
   * - ``virus``
     - both inputs full of hits that rewrite both banks, a quarter of them
       hairpinned, with no empty input cycle and recirculation kept busy (the
       activity for power and IR)
   * - ``recirculation``
     - all-hairpin traffic with many second passes aimed at one slice, a
       second pass behind new descriptors, a retry behind a second pass
   * - ``hairpin``
     - hairpin connection through open, data and close, hairpinned misses,
       full sets and out-of-window segments, second-pass misses, credits,
       pool settings, recirculation and port 1 sharing a slice
   * - ``pending``
     - parked SYNs completed by an IPv6 SYN, expiry, ``TIMEOUT_SYN`` written
       while parked, full table, order of held and final verdicts, retries in
       flight at expiry, verdict ports ready at random, counters, and port 0
       parks beside a stopped port 1, each held within 16 cycles and final
       within one retry interval of its session's insert. Due entries take
       turns: a port 0 SYN beside port 0 parks that keep returning and port 1
       parks always due, a port 0 SYN beside a port 1 whose retry entry is
       taken, and the first SYN of each port with all 16 entries in use are
       each final within 400 cycles of their session's insert, and every
       reject at a timeout of one tick comes within 400 cycles of its expiry
       tick
   * - ``reset_core``
     - core reset in light and full traffic and with verdicts waiting, the
       ready and verdict edges, discarded descriptors, configuration kept,
       counter read and first descriptors at the end of the clear
   * - ``reset_cfg``
     - register reset in mid-traffic with hairpins in flight, the ready
       edges, a write held through the reset, defaults, ``enable`` cleared in
       mid-traffic
   * - ``backpressure``
     - verdict ports not ready at random, both held not ready (no descriptor
       taken), port 0 held not ready while port 1 gives at least 750 verdicts
       per 1,000 cycles, port 1 held not ready while port 0 gives at least 450
       in 600 cycles, port 0 held not ready while port 1 gives at least 900
       per 1,000 on sessions that both ports share, port 1 held not ready
       while port 0 gives at least 800 per 1,000 with hairpins, mixed hairpin
       and pending traffic with both ports stalling at random, parks waiting
       for their slice's slot, the ninth park of a stopped port, and the last
       slice saturated by one session, in which the sweeper ages one session
       every 4,096 cycles and no more
   * - ``registers``
     - reset values, unmapped addresses, read and write, byte strobes,
       read-only registers, read and write to one register in one cycle,
       address and data apart, ``TIME_NOW`` ticks, counters, and the
       sweeper's forced slots in a saturated slice 0
   * - ``directed``
     - TCP states, miss rules, full sets, window checks, window scale,
       timeouts and their boundary, refresh at the timeout edge, the events
       that set a session's lifetime, sweeper

Only ``workload`` and ``latency`` print those figures. Sign-off's power and IR
checks use ``virus``. The tests named after design review findings and model
counterexamples are listed in the design review table and below.

Protocol models
---------------

Two Murphi models run under ``make model`` (rumur, one thread, five minutes
a run), the message model at two sizes. All three runs pass. ``make -C model
counterexamples`` undoes each fix in turn and requires every such model to
fail.

Message model
~~~~~~~~~~~~~

``model/messages.m`` holds the message protocol among ingress and crossbar, two
slices, the recirculation unit and the pending table. Three descriptors are
accepted (two on port 0, one on port 1), each a plain packet, a hairpin or an
IPv4 opening SYN, to either slice and with either target slice for a second
pass. A second run has one slice and a third descriptor on port 0, which can
park again in an entry that a retry has freed. The slice finishes one request
at a time and chooses each outcome that the rules allow (forward or drop of an
outbound pass, hit or park of a SYN, hit or miss of a retry). A pending entry
may pass its timeout at any point, and either verdict port may stop for good
at any point while the other still takes verdicts.

.. list-table::
   :header-rows: 1

   * - Resource
     - Model
     - Design
   * - new-descriptor queue per slice and port
     - 1
     - 2
   * - recirculation lane per slice
     - 1
     - 2
   * - result queue per slice and port
     - 1
     - 4
   * - recirculation result entries per slice
     - 1 for new descriptors, 1 for second passes
     - same
   * - hairpin credits per port
     - 1
     - 8
   * - pending slot per slice and port
     - 1
     - 1
   * - pending entries per port
     - 2 on port 0, 1 on port 1
     - 8
   * - second-pass queue
     - 2 (one per credit)
     - 16
   * - verdict queue of the recirculation unit per port
     - 4 (``SLICES + CREDITS + 1``)
     - ``SLICES + 9``

The crossbar's rules are modelled as built. A hairpin at the head of its
new-descriptor queue asks for a credit of its port, the slices of a port are
granted in rotating order, and the grant stays with the slice until the
hairpin starts. An IPv4 opening SYN takes its slice's pending slot for its
port. A hairpin or SYN reserves the slice's new-descriptor recirculation
entry, and a second pass the second-pass entry. Both kinds of result leave
the slice in one queue in arrival order. The ports take turns on every load,
and the lane and the new descriptors only when both could start. A retry is
sent only while no retry is in flight. An entry is open while it is due and
its port's retry entry is free. Each port takes its open entries in rotating
order from the last one it sent, and the ports take turns while both have an
open entry.

The model checks the following.

* Ownership. Each accepted descriptor is in exactly one place (queue, lane,
  slice, result queue, recirculation queue, pending entry without a retry in
  flight, its retry, or its final verdict).
* Holders. Each taken credit, pending slot, retry entry and recirculation
  result entry is held by exactly one descriptor, no queue overflows and no
  reservation exceeds its queue.
* Data. A verdict leaves on its descriptor's port, a forward of a hairpin
  comes from its second pass, and a reject is given only to a parked SYN.
* Order. A parked SYN's held verdict leaves before its final verdict, and it
  gets exactly one final verdict.
* Held port. A park is dropped only while its port's own pending entries are
  in use or that port has stopped. From every reachable state, every
  descriptor of a port still taking verdicts can still get its final verdict,
  also when the other port has stopped (liveness), and no reachable state is
  stuck.
* Starvation. A new descriptor that could start is passed by at most
  ``PASSED_LIMIT`` starts of the lane or the other port before it starts. An
  open pending entry of a port with H entries is passed by at most H - 1
  retries of its own port and H of the other port before its retry is sent.
  Murphi checks no fairness, so these bounds stand in for a check that every
  waiting descriptor and every due entry goes.

The bound of the design is three starts: a lane start holding the turn, one
start of the other port, which then leaves the port turn to the waiting
descriptor, and a second lane start with the turn that start passed on.
Second passes never take a new descriptor's entry, so nothing holds it off in
between. The first lane start needs a turn won by a fourth descriptor, so the
model's limit is 2 with three descriptors and 3 with four. A limit of 1 fails
in the first run (an IPv4 opening SYN is passed twice).

A port's rotation moves only with its own retries and never past an open
entry, so at most the H - 1 other entries of the port go first. Each retry
gives the turn to the other port, so that port sends at most one retry ahead
of each retry of the waiting entry's port, H in all. A port whose retry entry
is taken has no open entry, and the retries sent meanwhile are not counted.
The design's limits are 7 and 8 retries. Both limits are reached in the second
run, and each fails when lowered by one (the own-port limit on port 0, the only
port with a rotation).

The passing runs of the message model are the following.

.. list-table::
   :header-rows: 1

   * - Run
     - Slices
     - Descriptors (port 0, port 1)
     - States
     - Time
   * - ``messages``
     - 2
     - 2, 1
     - 2,440,866
     - 252 s
   * - ``one_slice``
     - 1
     - 3, 1
     - 1,779,387
     - 153 s

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` clocks the slice pipeline cycle by cycle at two sets and
two ways, with the alternation of read and write cycles, the held last write,
the key and state forwarding from the operation one slot ahead, the expiry
correction, sweep slots and inserts. Three sessions belong to set 0 and one to
set 1, and the banks may start out holding sessions 0 and 1 in set 0 and the
set 1 session. Three descriptors (an opening SYN, an in-window packet or an
out-of-window packet of any session) and one sweep of either set are started
in any slots with any gaps. An in-window hit sets the lifetime only when its
event names one, and only session 0's hits may leave it. ``time_now``
advances at any cycle, by two ticks in all, with a timeout of one tick. A
sequential reference table, updated in start order, gives the expected
result. The model checks that each operation's stage 3 view holds exactly the
sessions that the reference holds live in that set, that a hit reads the
reference's data and time, that the outcome (hit, window drop, insert, full
set, miss) matches, that a session never matches or is written in two ways,
and that an insert never overwrites a live session. The passing run explores
11,562,398 states in 225 s.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Undoing each fix gives a counterexample. The second column is the message of
the failed check.

.. list-table::
   :header-rows: 1

   * - Switch (fix undone)
     - Failed check
     - Counterexample
     - Test
   * - ``SHARED_LANE`` (separate recirculation lane, R1)
     - deadlock
     - Port 0's first hairpin holds the port's credit, and its second pass
       waits for room in port 0's new-descriptor queue of slice 0, where the
       second hairpin waits for that credit.
     - ``R1_all_hairpin_traffic``, ``R1_second_pass_behind_new_descriptor``
   * - ``RETRY_BEFORE_HELD`` (retries after the held verdict, R6)
     - final verdict ahead of the held verdict
     - An IPv4 SYN parks, its retry starts before the held verdict leaves and
       hits, and the hit leaves first as a slice verdict.
     - ``R6_final_before_held``
   * - ``EXPIRE_IN_FLIGHT`` (no expiry with a retry in flight, R6)
     - one owner per descriptor
     - A parked SYN times out and expires while its retry is in flight, so it
       has a reject verdict and a retry at once.
     - ``R6_retry_in_flight_at_expiry``
   * - ``SHARED_CREDITS`` (credits per port, I13)
     - deadlock
     - Port 0's two hairpins hold both credits of the shared pool behind
       port 0's stopped verdict port, and port 1's hairpin never gets one.
     - ``verdict1_held_hairpins_flow``
   * - ``SHARED_TABLE`` (pending entries per port, V1), one slice
     - park dropped while its port has a free entry
     - Port 0's three SYNs park in all three entries of the shared table, and
       port 1's SYN that misses next is dropped.
     - ``ninth_park_of_a_stopped_port``
   * - ``SHARED_ENTRY`` (entries split by kind and turn on contention, V2)
     - IPv4 opening SYN starved
     - A port 0 SYN parks in slice 0. Port 0's next SYN, free to start, is
       passed by the first SYN's retry, by port 1's SYN and by the next retry.
     - none
   * - ``SECOND_PASS_WAITS`` (second pass needs only its result entry, I13)
     - deadlock
     - Port 0's IPv4 SYN fills port 0's result queue of slice 0, and port 0
       stops. Port 0's second pass then waits at the head of slice 0's lane
       for that queue, and port 1's second pass waits behind it.
     - ``verdict1_held_hairpins_flow``
   * - ``PARK_WAITS`` (park always taken, I14)
     - deadlock
     - Port 0's SYNs park in both slices, and port 0 stops with a held
       verdict queued. The park of slice 0 waits for that queue and holds the
       slice's entry, so port 1's SYN for slice 0 never starts.
     - ``verdict1_held_port0_parks``, ``parks_wait_for_their_slot``
   * - ``SHARED_ROTATION`` (a retry rotation for each port and turns between
       the ports)
     - pending entry starved by retries of the other port
     - Port 0's SYNs park in entries 0 and 1 and port 1's SYN in entry 2. The
       retry of entry 0 misses, and the rotation goes on to entry 1, so port
       1's entry is passed by two retries of port 0.
     - ``due_entries_take_turns``, ``random_parks_expire_in_turn``
   * - ``NO_KEY_FORWARD`` (key forwarding from the slot ahead, R2)
     - compare sees a different set of sessions
     - An opening SYN inserts, and a packet of the same session two cycles
       later does not see the insert.
     - ``R2_two_syns_one_set``, ``R2_packet_two_cycles_after_insert``
   * - ``NO_HELD_WRITE`` (held last write, R3)
     - compare sees a different set of sessions
     - An opening SYN inserts, and a packet of the same session started four
       cycles later does not see the insert.
     - ``R3_spacing_with_sweeper_slots``,
       ``R3_packet_four_cycles_after_insert``
   * - ``NO_STATE_FORWARD`` (state forwarding at stage 4)
     - hit on stale session data
     - A packet two cycles after an insert hits the new way but reads the
       bank's old data.
     - ``two_cycle_update_rule``
   * - ``STALE_EXPIRY`` (expiry correction for the way ahead)
     - compare sees a different set of sessions
     - A session at the edge of its timeout is refreshed by a hit, the time
       ticks, and the next packet two cycles later tests expiry against the
       stored time and misses.
     - ``refresh_at_timeout_edge``
   * - ``AHEAD_ALWAYS_REFRESHED`` (lifetime set only by the events that name
       it, I15)
     - compare sees a different set of sessions
     - An in-window hit that does not set the lifetime is followed two cycles
       later by a packet that takes the hit's time and sees the expired
       session live.
     - ``lifetime_both_fins``, ``lifetime_rst_in_trans``,
       ``lifetime_ipv6_init``, ``lifetime_ipv4_fin``

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

* Hairpin credits belong to a port, and a credit returns with the outbound
  pass's own verdict or when the second pass's verdict leaves its port's
  verdict queue. A pool for both ports is drained by the stopped port's
  hairpins.
* A waiting hairpin keeps its credit until it starts. With a grant of one
  cycle the message model starved it behind the retries of a parked SYN.
* Pending slots exist for each slice and port and are taken by IPv4 opening
  SYNs only, and a park's verdict has an entry in the recirculation unit's
  verdict queue, so a park never waits for a verdict port.
* Each port has eight pending entries of its own. A shared table is filled by
  a stopped port's parks.
* A second pass needs only its result entry and sends its verdict through the
  recirculation unit, whose verdict queue holds one verdict for every slot and
  credit of its port and one for a retry.
* A retry skips a port whose retry entry is taken, and it keeps that entry
  until its result returns.
* Each port's pending entries are retried in their own rotating order, and the
  ports take turns. One rotation over the table let a port's due entries wait
  behind every due entry of the other port, and passed a port's higher entries
  again each time a lower entry finished and parked anew.
* The second-pass queue holds a second pass for every credit of both ports.
* Turns between the lane and the new descriptors pass only on contention.
* The recirculation result entries are split by kind, so a hairpin or IPv4
  opening SYN never waits for an entry that a second pass takes.
* A pending entry counts its held verdict as gone when the verdict port takes
  it, not when the recirculation unit's queue lets it go, because the port can
  stay not ready for any time.
* A retry's result goes through the recirculation unit, never straight to a
  verdict port, so that the entry is freed exactly once.
* The expiry of a way refreshed by the operation one slot ahead cannot be
  taken from the stored time, and its window result arrives too late for a
  plain compare. Stage 3 computes both expiries and stage 4 selects, as
  described in the pipeline section.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model covers three descriptors at two slices and four at one
slice, with the resource sizes of its table, which keep each run within five
minutes. It reduces a slice to one request at a time with a free choice of
lookup outcome, the ingress lanes and the verdict arbiters to any order, a
verdict port to one verdict a step (the output register and its spare, which
can take two verdicts, are not modelled), and time to one timeout event per
entry. Second passes and retries enter the slices' lanes straight from the
second-pass queue and the pending table, so the shared recirculation lane of
the ingress is not modelled. A credit is granted in one step to one slice,
whereas the crossbar grants a cycle later, so the starvation bound counts
starts, not cycles. A pending entry is due as soon as its held verdict has
left or its retry has missed, since the retry interval is not modelled. A
retry is chosen in the step that sends it. The design chooses a cycle ahead,
so a retry chosen just before an entry became open can be sent after it, and
the retry bounds apply to the retries chosen while the entry is open. A
retry's result reaches the recirculation unit in the step that ends the retry,
so two retry results meeting in the crossbar are not modelled. Sets are not
modelled, so the order of two descriptors of one set on both ports is covered
by ``verdict0_held_shared_sessions`` only. The fairness of the other arbiters
is covered by the testbench only.

The pipeline model covers three descriptors and one sweep, two sets and two
ways in place of 256 and four, one timeout value for all states, and an
abstract session record (a count of updates and the last-seen time) in place
of the TCP state and windows. The bank clear after reset, the counters and the
results to the crossbar are not modelled.
