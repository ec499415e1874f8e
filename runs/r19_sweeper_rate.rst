Run 19: the sweeper's rate in a saturated slice
===============================================

Since run 7 the top's mutant draw has left ``slice_sweep.sv:29`` alive. The
mutant sets bit 10 of the constant that clears ``slots_waited`` after a sweep
slot, in slice 7 only. The count then starts at 1,024, so a saturated slice
forces a sweep slot after 1,022 descriptor slots instead of 2,046, and the
sweeper takes a slot every 2,048 cycles instead of every 4,096. That still
meets the bound of the specification, section Aging, which gives the sweeper
a slot at least every 4,096 cycles. No test looked at the other side, so the
mutant halved nothing that the testbench measured.

Every forced slot is a descriptor slot lost to a saturated slice, so the
sweeper must take no more of them than the bound needs. The specification
now states the rate as well as the bound: a slice fed a descriptor in every
slot gives the sweeper exactly one slot in 2,048 and starts 2,047
descriptors in every 4,096 cycles. The RTL is unchanged.

Test
----

The saturated-slice flood of the ``registers`` run became the task
``sweeper_under_load`` with the slice as its argument, and its check gained
an upper bound. Every set of the slice holds one session that expires early
in the flood, so each forced slot ages exactly one session, and the aged
counter, read twice over ``N`` times 4,096 saturated cycles, must rise by
``N - 2`` to ``N + 1``. The ``registers`` run keeps its flood of slice 0
(``N`` = 28, unchanged), and the ``backpressure`` run gains
``sweeper_slots_in_a_saturated_slice``, which floods the last slice (``N`` =
8) after the random traffic has stopped. The slice is the one that the draw
hit, and with slice 0 the test covers both ends of the crossbar.

.. list-table::
   :header-rows: 1

   * - Build
     - ``registers``, slice 0
     - ``backpressure``, slice 7
   * - RTL as frozen
     - 28 aged in 114,688 cycles, pass
     - 8 aged in 32,768 cycles, pass
   * - ``slots_waited`` cleared to 1,024 in every slice (a hand-made build)
     - 56 aged, BENCH FAIL
     - 16 aged, BENCH FAIL

The ``backpressure`` run now takes 3.7 s of processor time (1.1 s before).
The longest run, ``registers``, takes 7.2 s, inside the mutant check's
13 s limit.

Sign-off
--------

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on both
levels, with the layouts of run 18, at d330ab1::

    nat_top    PASS  lock, design, bench (16 items), coverage, gatesim (24 items), mutants
               mutants_percent=100.0 control_mutants_percent=100.0
               10,all,caught,test=backpressure,"rtl/slice_sweep.sv:29: bit 10 of a constant inverted ..."
    nat_slice  PASS  lock, design, bench (15 items), coverage, gatesim (24 items), mutants
               note: survivor 3 (all): rtl/slice_counters.sv:101: counters.cnt_data[28] stuck at 0
               note: survivor 90 (control): rtl/slice_pipe.sv:281: pipe.write_state stuck at 1 ...

The top's draw is caught in full (30 of 30 and 20 of 20). The slice keeps
its two survivors. ``slice_counters.sv:101`` needs 2^28 events in one
counter, and the sign-off command's rules keep a testbench from reaching
inside the design to preset it. ``slice_pipe.sv:281`` stays in
``signoff/pending`` (run 13). Throughput and latency are unchanged (1,949
verdicts per 1,000 cycles, 15 cycles), and so is the ``virus`` run, so the
power and IR figures of run 18 stand.
