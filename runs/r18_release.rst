Run 18: release 1.0
===================

Release 1.0 is commit 8bc603a. This run is its release sign-off: one
``make signoff`` from a clean clone of that commit, with an empty ``build/``
and an empty HOME::

    make -j2 signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

so each level's whole sign-off is ``signoff run signoff/LEVEL.toml -j 14
--release``: every check, the release bars, and the figures compared with
``runs/signoff.csv`` as committed. The run started at 08:47 UTC. It rebuilt
both levels from the RTL (the top during the slice's sign-off), and wrote
the same final DEFs as run 17 and as CI (top md5 8583bf21, slice 9f25611b),
so the figures of runs 17 and 18 are of one layout.

nat_slice
---------

The slice's release run ended at 09:06 (1,085 s for its longest check)::

    PASS  placement, grid, size, macros, structure, crossings, design, equiv,
          parasitics, electrical, slack, corners, lvs, routing, rtl, bench,
          exceptions, constrained, clocks, sdc, coverage, drc, power,
          gatesim, mutants, ir, goals, record, lock
    N/A   frozen, rebuilt, antenna, levels, faults
    figures: bench_verdicts_per_kcycle=1949 bench_verdict_latency_cycles=15 synth_cells=12103
      die_area_um2=27429 core_area_um2=27063 cell_area_um2=2409.8 wire_length_um=2.8128e+05
      power_mw=46.717 period_ns=0.833 setup_slack_ns=0.059869 hold_slack_ns=0.006988
      timed_endpoints=17620 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS nat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

nat_top
-------

The top's release run started at 09:22. Its checks, in the order they
ended, with the notes that say what a check left out::

    PASS  lock, size, structure, design, bench (16 items), placement,
          coverage, equiv, crossings, mutants, gatesim, grid, rtl, macros
    PASS  power        4 of 4 items passed, 3149 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each nat_slice counts with the 46.72 mW of its own run
    PASS  parasitics, electrical, corners
    PASS  slack        42 of 42 items passed, 3192 s
            note: timed by the project's Liberty views as given, not flat: nat_slice
    PASS  ir           2 of 2 items passed, 5392 s
    PASS  drc          3 of 3 items passed, 8110 s
            note: the deck ran on 677 of the die's 3382 windows; --seed draws others
            note: 1308698 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  exceptions, constrained, clocks, sdc
    N/A   rebuilt, frozen, antenna

The routing check was still running when this was written.

The top's drop in its IR check is 0.99% on VDD and 0.97% on VSS against the
specification's 1.0% share, as in run 17. Its mutant draw leaves one
survivor, ``slice_sweep.sv:29`` (run 7), and passes its bar. Its
``rtl`` check rests 66 of 121,994 compare points on 20,000 random cycles
rather than a proof, as the note in the run says.

The project's own scripts
-------------------------

Taken when the run ends.

Figures against the README
--------------------------

Taken when the run ends.

What is signed off and what is not
----------------------------------

Taken when the run ends.

Views built
-----------

Taken when the run ends.
