Recirculation livelock
======================

The testbench's ``retry_behind_second_pass`` test (run ``recirculation``)
parks twelve IPv4 SYNs whose tuples hash to slice 7, sets ``RETRY_INTERVAL``
to 1 and fills both ports with hairpinned data of 48 pairs whose outbound pass
and second pass both hash to slice 7. On the RTL of 32a4683 no verdict left
after about cycle 6,760:

::

   ERROR cycle 11849 [retry_behind_second_pass]: no verdict for 5000 cycles with 12 expected
   BENCH FAIL: hung

No resource was held in a cycle. Retries completed about every ten cycles,
but new hairpinned descriptors for slice 7 never started. Slice 7's single
recirculation result entry was free for exactly one cycle after each result
left. In that cycle the hairpin at the head of the new-descriptor queue asked
for a credit, whose registered grant arrived a cycle later and lapsed, while
the retry at the head of the recirculation lane could start and took the entry
again. The ingress lanes then filled with slice-7 hairpins and both
``descN_ready`` stayed low.

The fix (7a79839) keeps a granted credit with its slice until the hairpin
starts, so the hairpin competes with the lane in the cycle the entry frees and
the alternation applies, and it sends retries one at a time: a retry reserves
no result entry, its verdict entry is kept in the recirculation unit, and the
crossbar takes its result straight from the column register. The
specification's deadlock argument was rewritten for these rules.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passing
     - Second passes, retry test
     - Second passes, all-hairpin test
     - Verdicts per 1,000 cycles
     - Latency
     - Cells
     - Placed WNS (ps)
   * - 32a4683
     - 11 of 12
     - hung
     - 1,337
     - 1,949
     - 15
     - 84,678
     - -128.6
   * - 7a79839
     - 12 of 12
     - 189
     - 1,686
     - 1,949
     - 15
     - 82,164
     - +43.8

The placed top at 7a79839 (with the constraints of r05) has 114,702
instances, SLVT 6.4% of them, WNS +43.8 ps, TNS 0 and worst hold -6.5 ps with
ideal clocks. The message model still described the old retry rule when this
fix landed; the model was brought up to date afterwards. Retries now go one at
a time, so with sixteen parked entries each is retried at most every
``RETRY_INTERVAL`` cycles rather than exactly then.
