Mutants
=======

The sign-off command's mutant check draws 30 one-bit mutants over all modules
and 20 more in control logic at each level, and the testbench must catch 26
and 14 of them. The draw is fixed by the text of each expression, so the same
mutants return after each change.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench at
     - All modules
     - Control logic
   * - ``nat_slice``
     - 6d022a7 (RTL 7a79839)
     - 26 of 30
     - 15 of 20
   * - ``nat_top``
     - 6d022a7 (RTL 7a79839)
     - 20 of 30, failed
     - 17 of 20
   * - ``nat_slice``
     - 076cd8f
     - 29 of 30
     - 16 of 20
   * - ``nat_top``
     - 076cd8f
     - 27 of 30
     - 18 of 20

The new tests sit in the existing runs: ``window_bounds_exact``,
``maxend_kept_on_shrink``, ``end_advance_far``, ``paired_syns_every_slice``
and ``aging_across_time_wrap`` in ``directed``, ``pending_table_every_entry``
in ``pending``, ``saturated_slice_counters`` and tick periods with high bits
in ``registers``, and ``retry_beside_a_full_port`` in ``backpressure``. The
saturated-counter test keeps slice 0 full for about 132,000 cycles so that a
slice counter passes 2^16 and the forced sweep slot is seen under load. The
twelve runs now take about 7.4 s together.

Survivors that remain, each with what is known of it:

* top, ``nat_crossbar.sv:430`` (a retry taking a port reservation): a test
  was written for it and sees no lost verdict; the reservation is given back
  when the retry's result arrives. Not shown equivalent.
* top, ``nat_fifo.sv:71`` (the second-pass queue's write slot with two or
  more entries): not yet attempted.
* top, ``slice_sweep.sv:29`` (forced sweep after 1,022 slots instead of
  2,046): the specification bounds the interval without fixing it, and the
  mutant stays within the bounds.
* top control, ``slice_pipe.sv:221`` (``write_state`` inverted in slice 3)
  and ``nat_crossbar.sv:658`` (``recirc_full`` of slice 3): not caught, cause
  not found.
* slice, ``slice_counters.sv:101`` (``cnt_data[28]`` stuck at 0): needs 2^28
  events, out of reach of a short test.
* slice control, ``slice_pipe.sv:281``, ``:127``, ``:128`` and ``:280``
  (held-write state mask, ``x_valid``, ``y_valid`` reset value,
  ``held_here``): not analysed; ``:281`` only changes sweep writes into ways
  they invalidate and is probably equivalent.

The mutant harness stops a run at 13 s of processor time, and the
``registers`` run takes 5.6 s alone and 10 to 11 s when six runs share the
machine, so that margin is thin.
