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

The top's release run started at 09:22 and ended at 12:47. Its checks, in
the order they ended, with the notes that say what a check left out::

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
    PASS  lvs          7 of 7 items passed, 9338 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: nat_slice
    PASS  routing      6 of 6 items passed, 12356 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_verdicts_per_kcycle=1949 bench_verdict_latency_cycles=15 synth_cells=82097
      die_area_um2=3.3498e+05 core_area_um2=2.1407e+05 cell_area_um2=24682 wire_length_um=2.7338e+06
      power_mw=415.37 period_ns=0.833 setup_slack_ns=0.042703 hold_slack_ns=0.011475
      timed_endpoints=1.6472e+05 exceptions=14 excepted_endpoints=124 max_delays_ns=5.499
    SIGNOFF PASS nat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routing check took 3.4 hours: its strips of 4 cores waited behind the
DRC windows, and its first tile size left 504 markers on tile edges, none of
which the second tile size found again. The goals are the specification's
throughput (1,949 per 1,000 cycles, at least 1,900), latency (15 cycles, at
most 16) and die area (334,983 um2, at most 340,000).

The top's drop in its IR check is 0.99% on VDD and 0.97% on VSS against the
specification's 1.0% share, as in run 17. Its mutant draw leaves one
survivor, ``slice_sweep.sv:29`` (run 7), and passes its bar. Its
``rtl`` check rests 66 of 121,994 compare points on 20,000 random cycles
rather than a proof, as the note in the run says.

The project's own scripts
-------------------------

After both runs ``make signoff`` ran the project's own scripts on their
output, one after the other, and every one passed; ``make`` ended with
status 0 after 14,503 s (4 h 2 min) in all::

    PASS slvt/levels    11.2% of 254459 cells (nat_top and 8 copies of nat_slice), at most 32%
    PASS skew/SS/clk    14.7 ps over 3569 flip-flops (slice), at most 60 ps
    PASS drop/VDD       0.392% (2.74 mV) at clkbuf_leaf_34_clk from 1944 sources, at most 1%   (grid estimate)
    PASS drop/VSS       0.408% (2.86 mV) at clkbuf_leaf_13_clk from 1944 sources, at most 1%
    PASS clock/VDD/nat_slice    1.93% at g_slice[5].u_slice/clkbuf_leaf_8_clk_macro, at most 2%
    PASS clock/VSS/nat_slice    1.68% at g_slice[1].u_slice/clkbuf_2_1__f_clk_macro, at most 2%
    PASS clock/VDD/nat_top      0.87%;  PASS clock/VSS/nat_top  0.89%
    PASS rail/VDD               1.94%;  PASS rail/VSS           1.68%, at most 3%
    PASS setup/func/SS  42.3 ps;  PASS hold/func/FF  7.8 ps;  PASS hold/shift/FF  7.8 ps   (flat)
    PASS skew/SS/clk    65.8 ps over 68093 flip-flops of both levels, at most 120 ps   (flat)
    PASS channels       widest channel 11.88 um (at most 12), 0 overlaps
    PASS scan-chains    16 of 16 own chains ..., 32 of 32 chains through slices
    PASS every SRAM carries at least its specified power
    scan shift: all 4 chains pass            (slice)
    scan shift: all 48 chains pass           (top with the routed slice netlists)
    reset: all 9 outputs known and low

The broken inputs of the grid estimate, the macro power check, the scan
shift and the hand-off views were rejected as they must be.

Figures against the README
--------------------------

Every figure in the README's table of targets was compared with this run:
setup +59.9 ps (slice) and +42.7 ps (top), hold +7.0 ps and +11.5 ps, flat
+42.3 ps and +7.8 ps, SLVT 5.8%, 15.9% and 11.2%, skew 14.7 ps and 65.8 ps
(SS) and 46.5 ps (FF), IR 0.56% (slice), 0.99% and 0.97% (top),
clock-buffer IR 1.93% and 1.68%, rail 1.94% and 1.68%, channels 11.88 um,
outline 209.0 x 131.2 um at 61.2%, throughput 1,949 and latency 15, power
415.4 mW. All are the same as the runs the README named before, because the
layouts are the same, and the README now names this run for them.

What is signed off and what is not
----------------------------------

Both levels are signed off: SIGNOFF PASS under the release bars, in one
``make signoff`` from a clean clone of release 1.0, with every project
script passing. What the sign-off does not judge, or judges only in part:

* the SRAMs have no layout in the kit and only a typical timing view, so the
  GDS holds empty memory cells, LVS and DRC take them as their LEF pins, and
  every path through an SRAM is an estimate at SS and FF;
* the top's IR drop, 0.99% and 0.97%, rests on the specification's SRAM
  power figures and has 0.01 to 0.03% of margin;
* DRC runs on 677 of the top's 3,382 windows and 59 of the slice's 294, as
  the command draws them;
* ``slice_pipe.sv:281`` is neither caught nor proved equivalent (the one row
  of ``signoff/pending``), and ``slice_sweep.sv:29`` and
  ``slice_counters.sv:101`` survive with the reasons of run 7;
* the clock gates of the top's queues each drive a subtree over their whole
  queue (run 17), and route-stage setup on port paths reads up to 11 ps
  worse than sign-off's (run 15).

Views built
-----------

``make handoff`` (run by ``handoff-broken``) wrote ``build/handoff`` from
the databases of this run, with its manifest (level, file, kind, corner or
mode, md5, database, its md5, commit)::

    nat_slice  final.gds  nat_slice.lef  final.v  final.spef  nat_slice_{ss,ff,tt}.lib
               nat_slice_{func,shift}.sdc     database md5 f34aa018..., commit 8bc603a
    nat_top    final.gds  nat_top.lef  final.v  final.spef  nat_top_{ss,ff,tt}.lib
               nat_top_{func,shift}.sdc       database md5 5a10d710..., commit 8bc603a

The top's GDS (343.9 MB) holds the slice cell with the same 203,551 shapes
and 274,028 instances as the slice's own GDS. The top views give the clock
figures of the integration notes (``scripts/view_figures.py``, the same as
run 17's views). One SPEF serves both extraction corners, since the
platform has one set of rules.
