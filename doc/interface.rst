Brechin-NAT interface
=====================

Brechin-NAT takes TCP descriptors on two valid/ready streams and returns one
verdict for each on two more, in the ``clk`` domain. Configuration and counters
are read and written over a 32-bit AXI4-Lite slave in the ``cfg_clk`` domain.
The behaviour behind these ports is given in the Brechin-NAT specification.
This document gives what is seen at the ports, fully enough to verify from.

Streams
-------

A descriptor is accepted on the rising ``clk`` edge at which ``descN_valid`` and
``descN_ready`` are both high, and a verdict is taken on the edge at which
``verdictN_valid`` and ``verdictN_ready`` are both high. Once raised,
``verdictN_valid`` stays high with stable data until the verdict is taken or a
core reset clears it. The
block never depends on ``descN_valid`` to raise ``descN_ready``. Every stream
data and valid input goes straight into a register, every stream output comes
straight from a register. The load enable of each verdict output register is
``verdictN_ready`` or not ``verdictN_valid``, and ``verdictN_ready`` drives
nothing else, so each port moves at most one verdict a cycle.

``descN_ready`` is low while ``CTRL.enable`` is 0, while either domain is in
reset, while the core is clearing its sessions, and while the ingress lane of
that port has no room.
Every accepted descriptor gets exactly one final verdict on the port it came
from, unless a core reset discards it. A parked IPv4 SYN gets a held verdict
before its final verdict, on the same port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 1,666 ps, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``desc0_valid``, ``desc1_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc0_ready``, ``desc1_ready``
     - out
     - 1
     - ``clk``
     - descriptor ready
   * - ``desc0_data``, ``desc1_data``
     - in
     - 224
     - ``clk``
     - descriptor
   * - ``verdict0_valid``, ``verdict1_valid``
     - out
     - 1
     - ``clk``
     - verdict valid
   * - ``verdict0_ready``, ``verdict1_ready``
     - in
     - 1
     - ``clk``
     - verdict ready
   * - ``verdict0_data``, ``verdict1_data``
     - out
     - 160
     - ``clk``
     - verdict
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``cfg_clk``
     - write address channel
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``cfg_clk``
     - write data channel
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - ``cfg_clk``
     - write response channel
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 12
     - ``cfg_clk``
     - read address channel
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``cfg_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func`` mode, which holds every scan flop on
       its data input
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers and holds the SRAMs idle
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``16 + 4 * SLICES`` (48)
     - ``clk`` in ``shift``, chain 0 ``cfg_clk``
     - scan chains, of which 0 to 15 are the top's (about 200 flops in chain
       0, which holds the register domain's flops, and up to 2,636 in the
       others), and ``16 + 4*i`` to ``16 + 4*i + 3`` those of slice ``i``
       (892 or 893 flops each). ``scan_out`` is not observed in ``func`` mode,
       and the functional constraints cut these paths with port budgets of
       100 ps.

Pin order
~~~~~~~~~

The four streams leave the south edge on M5, from west to east, in the order
of the parsers and the translator. Port 0 and port 1 are interleaved byte by
byte, and each stream's valid and ready pins sit just west of its first byte.

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
   * - 1 to 10
     - ``desc0_valid``, ``desc0_ready``, ``desc0_data[7:0]``
   * - 11 to 20
     - ``desc1_valid``, ``desc1_ready``, ``desc1_data[7:0]``
   * - 21 to 452
     - ``desc0_data[15:8]``, ``desc1_data[15:8]``, ``desc0_data[23:16]``, and so
       on to ``desc1_data[223:216]``
   * - 453 to 462
     - ``verdict0_valid``, ``verdict0_ready``, ``verdict0_data[7:0]``
   * - 463 to 472
     - ``verdict1_valid``, ``verdict1_ready``, ``verdict1_data[7:0]``
   * - 473 to 776
     - ``verdict0_data[15:8]``, ``verdict1_data[15:8]``, and so on to
       ``verdict1_data[159:152]``

Within a byte the bits go from the lowest to the highest. The west edge holds,
on M4 from south to north beside the band: the AXI4-Lite channels in the order
write address, write data, write response, read address, read data (each
channel's pins in name order), then ``cfg_rst_n``, ``cfg_clk``, ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in
pairs from chain 0 upward.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - returned in the verdict
   * - 47:16
     - ``nat_addr``
     - IPv4 address of the NAT64 binding
   * - 63:48
     - ``nat_port``
     - port of the NAT64 binding
   * - 95:64
     - ``remote_addr``
     - remote IPv4 address
   * - 111:96
     - ``remote_port``
     - remote port
   * - 112
     - ``dir``
     - 0 from the IPv6 side, 1 from the IPv4 side
   * - 120:113
     - ``flags``
     - TCP flags: FIN 113, SYN 114, RST 115, PSH 116, ACK 117, URG 118, ECE 119,
       CWR 120
   * - 152:121
     - ``seq``
     - sequence number
   * - 184:153
     - ``ack``
     - acknowledgment number
   * - 200:185
     - ``window``
     - window field as received
   * - 204:201
     - ``wscale``
     - window scale option of a SYN, 15 when the option is absent
   * - 220:205
     - ``length``
     - TCP payload length in bytes
   * - 223:221
     - reserved
     - ignored

The session tuple is bits 111:16.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - tag of the descriptor
   * - 17:16
     - ``action``
     - 0 forward, 1 drop, 2 reject, 3 held
   * - 23:18
     - ``reason``
     - see the table below
   * - 27:24
     - ``state_before``
     - session state before the packet
   * - 31:28
     - ``state_after``
     - session state after the packet
   * - 34:32
     - ``handle_slice``
     - slice that processed the descriptor
   * - 36:35
     - ``handle_way``
     - way of the session, 0 when ``handle_valid`` is 0
   * - 44:37
     - ``handle_set``
     - set of the session, 0 when ``handle_valid`` is 0
   * - 45
     - ``handle_valid``
     - 1 when the verdict names a session that was hit or inserted
   * - 47:46
     - reserved
     - 0
   * - 143:48
     - ``tuple``
     - the tuple as looked up, swapped for a second pass
   * - 159:144
     - reserved
     - 0

.. list-table::
   :header-rows: 1

   * - Reason
     - Code
     - Action
     - Cause
   * - ``REASON_SESSION``
     - 0
     - forward
     - in-window hit
   * - ``REASON_INSERTED``
     - 1
     - forward
     - opening SYN inserted a session
   * - ``REASON_MISS``
     - 2
     - drop
     - no session and no insert or park
   * - ``REASON_SET_FULL``
     - 3
     - drop
     - opening SYN found no free way
   * - ``REASON_WINDOW``
     - 4
     - drop
     - hit, out of window
   * - ``REASON_PARKED``
     - 5
     - held
     - IPv4 SYN parked in the pending table
   * - ``REASON_PENDING_FULL``
     - 6
     - drop
     - IPv4 SYN found its port's eight pending entries in use
   * - ``REASON_SYN_TIMEOUT``
     - 7
     - reject
     - parked SYN expired without a session

.. list-table::
   :header-rows: 1

   * - State
     - Code
   * - ``CLOSED``
     - 0
   * - ``V6_INIT``
     - 1
   * - ``V4_INIT``
     - 2
   * - ``ESTABLISHED``
     - 3
   * - ``V4_FIN_RCV``
     - 4
   * - ``V6_FIN_RCV``
     - 5
   * - ``V6_V4_FIN_RCV``
     - 6
   * - ``TRANS``
     - 7

``state_before`` is ``CLOSED`` on a miss. ``state_after`` is the new state on a
hit or insert, the unchanged state on a window drop, and ``CLOSED`` on any
verdict without a session. ``handle_valid`` is 1 exactly when a session was hit
or inserted. On every verdict made in a slice the crossbar fills
``handle_slice`` with the slice that processed the descriptor, also when
``handle_valid`` is 0, and ``handle_way`` and ``handle_set`` are 0 then. A
held, pending-full or reject verdict carries the tag, the tuple, ``CLOSED`` in
both state fields and zero handle fields. A final verdict produced by a retry
is the verdict of that retry's lookup, with the slice that made it.

Slice ports
-----------

``nat_slice`` has no parameters. Every input and output is registered inside
the slice. All pins are on the south edge on M5, in the order request stream,
shared state, ``rst_n``, test and clock, counter read-out, result stream, from
west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - the slice takes the request in this cycle if ``req_valid`` is high
   * - ``req_data``
     - in
     - 240
     - request, format below
   * - ``res_valid``
     - out
     - 1
     - result valid, never refused
   * - ``res_data``
     - out
     - 231
     - result, format below
   * - ``recirc_credit``
     - out
     - 1
     - one-cycle pulse with the verdict of a new hairpinned request or a new
       IPv4-side opening SYN
   * - ``time_now``
     - in
     - 16
     - current time in ticks
   * - ``cfg_timeout_est``, ``cfg_timeout_trans``
     - in
     - 16 each
     - timeouts in ticks
   * - ``cnt_select``
     - in
     - 3
     - counter number
   * - ``cnt_data``
     - out
     - 32
     - selected counter
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

The slice has no ``res_ready`` because the crossbar reserves the result queue
entries a request may need before it raises ``req_valid``. The slice does not
know its index, so it leaves ``handle_slice`` at 0 and the crossbar fills it in.

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 223:0
     - ``desc``
     - the descriptor, swapped for a second pass
   * - 224
     - ``port``
     - verdict port
   * - 226:225
     - ``pass``
     - 0 new, 1 second pass, 2 retry
   * - 227
     - ``hairpin``
     - new IPv6-side descriptor whose remote address lies in the pool
   * - 231:228
     - ``slot``
     - pending-table entry of a retry
   * - 239:232
     - ``set``
     - ``h[7:0]``

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - see below
   * - 2
     - ``port``
     - verdict port of the request
   * - 6:3
     - ``slot``
     - pending-table entry, kept from a retry
   * - 230:7
     - ``payload``
     - verdict in bits 159:0 of the payload, or a descriptor

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Payload
     - Goes to
   * - ``RESULT_VERDICT``
     - 0
     - verdict
     - result queue of verdict port ``port``
   * - ``RESULT_SECOND``
     - 1
     - second-pass descriptor (addresses and ports exchanged, ``dir`` 1)
     - recirculation queue
   * - ``RESULT_PARK``
     - 2
     - the IPv4 SYN descriptor unchanged
     - pending table
   * - ``RESULT_RETRY``
     - 3
     - verdict of the retry's lookup (a miss is a drop with ``REASON_MISS``)
     - pending table

Registers
---------

Registers are 32 bits wide at byte addresses, in the ``cfg_clk`` domain. Bits
not listed read 0 and ignore writes. ``cfg_wstrb`` is honoured byte by byte.
A write or read to an unmapped or misaligned address is ignored or reads 0, and
gets ``SLVERR`` (2'b10). A write to a read-only register is ignored and gets
``OKAY``. Counters are 32 bits, wrap, and are cleared by the core reset only.
``cfg_awready`` and ``cfg_wready`` rise together for one cycle, in the cycle
after both the address and the data channel are valid, so a write is accepted
as one transfer. ``cfg_arready`` likewise rises for one cycle after
``cfg_arvalid``, and is low while the read channel is idle. The slave holds one
write and one read at a time. A register read returns ``cfg_rvalid`` in the
cycle after its acceptance, and a counter read 4 ``cfg_clk`` cycles later than
a register read (5 after its acceptance). ``cfg_bvalid`` rises in the cycle
after the write's acceptance, and a read accepted after a write's acceptance
returns the written value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - 0
     - RW
     - 0
     - ``enable``: descriptors are accepted while 1
   * - 0x004
     - ``STATUS``
     - 0
     - RO
     - 1 during reset
     - ``busy``: the core is in reset or clearing its sessions
   * - 0x008
     - ``POOL_PREFIX``
     - 31:0
     - RW
     - 0
     - NAT64 pool address
   * - 0x00C
     - ``POOL_LENGTH``
     - 5:0
     - RW
     - 0
     - pool prefix length (0 turns hairpinning off, above 32 acts as 32)
   * - 0x010
     - ``TIMEOUT_EST``
     - 15:0
     - RW
     - 29760
     - established timeout in ticks
   * - 0x014
     - ``TIMEOUT_TRANS``
     - 15:0
     - RW
     - 960
     - transitory timeout in ticks
   * - 0x018
     - ``TIMEOUT_SYN``
     - 15:0
     - RW
     - 24
     - pending-SYN timeout in ticks
   * - 0x01C
     - ``RETRY_INTERVAL``
     - 15:0
     - RW
     - 4096
     - ``clk`` cycles between retries of a pending entry (0 acts as 1)
   * - 0x020
     - ``TICK_PERIOD``
     - 31:0
     - RW
     - 300000000
     - ``clk`` cycles per tick of ``time_now`` (0 acts as 1)
   * - 0x024
     - ``TIME_NOW``
     - 15:0
     - RO
     - 0
     - current time in ticks
   * - 0x040
     - accepted, port 0
     - 31:0
     - RO
     - 0
     - descriptors accepted on port 0
   * - 0x044
     - accepted, port 1
     - 31:0
     - RO
     - 0
     - descriptors accepted on port 1
   * - 0x048
     - verdicts, port 0
     - 31:0
     - RO
     - 0
     - verdicts taken on port 0, held verdicts included
   * - 0x04C
     - verdicts, port 1
     - 31:0
     - RO
     - 0
     - verdicts taken on port 1, held verdicts included
   * - 0x050
     - held
     - 31:0
     - RO
     - 0
     - SYNs parked in the pending table
   * - 0x054
     - pending full
     - 31:0
     - RO
     - 0
     - SYNs dropped because the pending table was full
   * - 0x058
     - pending expiries
     - 31:0
     - RO
     - 0
     - reject verdicts for expired pending entries
   * - 0x05C
     - second passes
     - 31:0
     - RO
     - 0
     - second passes taken into the recirculation queue
   * - 0x100 + 0x20 s + 4 c
     - slice counters
     - 31:0
     - RO
     - 0
     - counter ``c`` of slice ``s`` (``s < SLICES``), below

.. list-table::
   :header-rows: 1

   * - ``c``
     - Counter
     - Counts every
   * - 0
     - lookups
     - descriptor looked up, of any pass
   * - 1
     - hits
     - lookup that found its session
   * - 2
     - inserts
     - session inserted
   * - 3
     - misses
     - lookup that found no session
   * - 4
     - set full
     - opening SYN dropped for a full set
   * - 5
     - window
     - hit dropped for its window
   * - 6
     - parks
     - IPv4 SYN sent to the pending table
   * - 7
     - aged
     - way invalidated by the sweeper

``cfg_arready`` stays low for a counter address (0x040 to 0x05C, and the slice
counters) from the ``cfg_clk`` edge after ``STATUS.busy`` is set until the
``cfg_clk`` edge after it clears. Configuration registers stay readable and
writable then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Descriptors of one session on one port
     - Processed in the order accepted, each seeing the updates of the ones
       before. Their verdicts leave in that order unless one is hairpinned or
       parked. New descriptors of one set on one port are also processed in
       the order accepted.
   * - Descriptors of one session, or of one set, on both ports
     - Order free, also when both reach the crossbar in the same cycle. The
       one processed second sees the first's update, so of two opening SYNs
       for one free way either may be inserted, and the other gets
       ``REASON_SET_FULL``, or hits if it is the same session.
   * - Descriptors of both ports for one slice
     - Taken in turn when both can start.
   * - Verdicts of different sessions
     - Order free, within a port and across ports.
   * - A second pass or retry and a new descriptor for one slice
     - Taken in turn when both can start. The order between them is free, and
       the one processed second sees the first's update.
   * - A descriptor and the sweeper on one set
     - Order free. The verdict is the same either way, because an expired way
       already counts as free to a lookup. Only the aged counter differs. After
       a timeout is raised, a session that had expired under the old value may
       be found or not, depending on whether the sweeper reached its set first.
       If it is found while a later insert of its tuple holds a lower way, two
       live ways match, and the lower-numbered way, which holds the later
       insert, hits.
   * - An opening SYN into a full set
     - Dropped with ``REASON_SET_FULL``. No session is replaced.
   * - Two parked SYNs of one port and one free pending entry of that port
     - The first to reach the recirculation unit is parked, the other gets
       ``REASON_PENDING_FULL``. Parks of the other port use its own entries.
   * - A retry against the SYN timeout
     - Decided on the retry's result. A hit gives the final verdict of the
       hit even after ``TIMEOUT_SYN`` has passed. A miss gives a reject once
       the entry has counted ``TIMEOUT_SYN`` ticks of ``time_now`` since its
       park, else another retry.
   * - An IPv6 SYN that creates the session of a parked IPv4 SYN
     - The parked SYN's next retry after the insert hits. The held verdict is
       always taken before the final verdict.
   * - An AXI read and write to one register accepted in the same
       ``cfg_clk`` cycle
     - The read returns the value before the write.
   * - A counter read while the counter counts
     - Returns the value at some cycle between the read's acceptance and its
       response. The order against an increment in that window is free.
   * - A setting written in mid-traffic
     - Each descriptor uses the pool settings and ``enable`` sampled at
       ingress, and the timeouts and ``time_now`` sampled as it enters its
       slice. Counted in ``clk`` edges from the ``cfg_clk`` edge that accepts
       the write, new pool settings apply to descriptors accepted from edge 1,
       ``descN_ready`` follows a new ``enable`` from edge 2, and new timeouts
       apply to descriptors that enter their slice from edge 3.
       ``TIMEOUT_SYN`` and ``RETRY_INTERVAL`` apply from the next retry
       result and the next restart of an entry's interval. A shorter
       ``TICK_PERIOD`` restarts the count at the new period when more cycles
       remain than the new period holds, so the next tick comes at most the
       new period plus 4 ``clk`` cycles after the write's acceptance.
       Clearing ``enable`` lowers both ``descN_ready``, and the descriptors
       already accepted get their verdicts.
   * - A verdict port held not ready
     - Its result queues and then its new-descriptor queues fill, and its
       ``descN_ready`` falls when its ingress lane fills. The other port keeps
       flowing, with its hairpins and parked SYNs, because no resource that
       both ports use waits for a verdict port. At ``SLICES`` = 8, with
       ``verdict0_ready`` held low port 1 gives at least 985 verdicts per
       1,000 cycles on in-window ACKs of 400 sessions that both ports share
       and a fifth of misses, and with ``verdict1_ready`` held low port 0
       gives at least 960 on the same traffic with a tenth of new hairpinned
       descriptors (half opening SYNs and half ACKs of fresh tuples in the
       pool). Both are floors over a window of 10,000 cycles that starts once
       the port has been held for 6,000. No figure is given for other slice counts.

Reset edges
~~~~~~~~~~~

Edges are rising edges of the named clock, counted from the first one after
the reset input changes.

.. list-table::
   :header-rows: 1

   * - Event
     - Output
     - Edge
   * - ``rst_n`` falls
     - ``desc0_ready`` and ``desc1_ready`` low
     - ``clk`` 3
   * - ``rst_n`` falls
     - ``STATUS.busy`` set
     - ``clk`` 3
   * - ``rst_n`` falls
     - no counter read accepted after this edge
     - ``clk`` 5
   * - ``rst_n`` falls
     - waiting ``verdictN_valid`` cleared, units and slices in reset
     - ``clk`` 6
   * - ``rst_n`` rises
     - slices leave reset and start the session clear
     - ``clk`` 7
   * - ``rst_n`` rises
     - session clear ends (256 clear cycles)
     - ``clk`` 263
   * - ``rst_n`` rises
     - ``desc0_ready`` and ``desc1_ready`` high (``enable`` 1), first
       descriptor taken at edge 267
     - ``clk`` 266
   * - ``rst_n`` rises
     - a ``STATUS`` read accepted at this edge or later returns 0
     - ``cfg_clk`` 134
   * - ``rst_n`` rises
     - counter reads accepted
     - ``cfg_clk`` 135
   * - ``cfg_rst_n`` falls
     - ``cfg_awready`` and ``cfg_wready`` low (``cfg_arready`` is low
       while idle)
     - ``cfg_clk`` 2 at the latest
   * - ``cfg_rst_n`` falls
     - registers at reset values, ``enable`` 0
     - ``cfg_clk`` 4
   * - ``cfg_rst_n`` falls
     - ``desc0_ready`` and ``desc1_ready`` low
     - ``clk`` 4 when the first ``clk`` edge is also a ``cfg_clk`` edge,
       else ``clk`` 5
   * - ``cfg_rst_n`` rises
     - a write held through the reset is accepted
     - ``cfg_clk`` 7

Descriptors taken at ``clk`` edges 1 to 3 after ``rst_n`` falls get no
verdict. A core reset leaves the registers, and a register reset leaves the
sessions, the pending entries and the counters, as they are.
