Runs
====

Each row is a run of the flow from committed files, or a trial named as such
in its record. Slack is at SS in func mode with scan flops, clock gates, 5%
OCV and the specification's uncertainty, on placement estimates with ideal
clocks. Hold is read with ideal clocks and is repaired only after the clock
tree. Runs 1 to 6 stopped at placement, so their overflow and DRC columns hold
trial global routes where one was made. Runs 8, 9 and 11 are routed and give
extracted slack from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1a
     - f5e9e92
     - slice
     - synthesis
     - -21.1 (ideal, before repair)
     - -195.9
     -
     -
     -
     - 12,642 cells
     - r01
   * - 1b
     - 257b825
     - top
     - synthesis
     - -290.8 (ideal, before repair)
     - -747,108
     -
     -
     -
     - 105,815 cells
     - r01
   * - 2a
     - 9ab473a
     - slice
     - placement
     - +60.0
     - 0
     - -8
     - none (trial global route)
     - not run
     - 16,424 um2, 60.6%
     - r02
   * - 2b
     - c8f6316
     - slice
     - placement
     - +39.4
     - 0
     - -7.4
     - not run
     - not run
     - 16,449 um2, 60.7%
     - r02
   * - 3
     - 3d0cdf1
     - top
     - placement
     - -29.9
     - -47.0
     - -3.2
     - 0.0% (trial global route)
     - not run
     - 244,637 um2
     - r03
   * - 4a
     - 32a4683
     - top
     - placement
     - -128.6
     - -281.7
     - not read
     - not run
     - not run
     - 241,733 um2
     - r04
   * - 4b
     - 3f269ff
     - slice
     - placement
     - +43.8
     - 0
     - -9.9
     - not run
     - not run
     - 16,412 um2, 60.6%
     - r02, r04
   * - 4c
     - 3f269ff
     - top
     - placement
     - -27.3
     - -27.3
     - not read
     - not run
     - not run
     - not read
     - r04
   * - 5
     - 284c0b4
     - top
     - placement
     - +32.5
     - 0
     - -6.8
     - not run
     - not run
     - 241,284 um2
     - r05
   * - 6
     - 7a79839
     - top
     - placement
     - +43.8
     - 0
     - -6.5
     - not run
     - not run
     - 241,236 um2
     - r06
   * - 8
     - 4a3c2cc
     - slice
     - sign-off
     - +51.9
     - 0
     - +3.3
     - 0
     - 0
     - 61.1%
     - r08
   * - 9
     - 4a3c2cc
     - top
     - sign-off
     - +26.1
     - 0
     - +4.1
     - 0
     - 0
     - 73.9%
     - r09
   * - 11a
     - 1836f2d
     - slice
     - sign-off
     - +59.9
     - 0
     - +7.0
     - 0
     - 0
     - 61.2%
     - r11
   * - 11b
     - 1836f2d
     - top
     - sign-off
     - +34.8
     - 0
     - -0.5
     - 0
     - not yet read
     - 74.4%
     - r11
   * - 12
     - 78fdee2
     - top
     - hold ECO, sign-off slack only
     - +34.8
     - 0
     - +2.1
     - 0
     - 0 (router)
     - 74.4%
     - r12
   * - 16
     - 9dd6863
     - top
     - sign-off power, IR, slack and electrical only
     - +42.7
     - 0
     - +0.1
     - 0
     - 0 (router)
     - 74%
     - r16
   * - 17
     - 0a2696a
     - top
     - sign-off
     - +42.7
     - 0
     - +11.5
     - 0
     - not finished
     - 74.1%
     - r17
   * - 17b
     - 0a2696a
     - top
     - sign-off power and IR again, with the slice's power
     - 
     - 
     - 
     - 
     - 
     - 74.1%
     - r17
   * - 18
     - 8bc603a
     - slice and top
     - release sign-off from a clean clone (make signoff, release bars)
     - +59.9 (slice), +42.7 (top)
     - 0
     - +7.0 (slice), +11.5 (top)
     - 0
     - 0 (drc check)
     - 61.2%, 74.1%
     - r18
   * - 19
     - d330ab1
     - slice and top
     - bench and mutants (layouts of run 18)
     - -
     - -
     - -
     - -
     - -
     - -
     - r19
   * - 20
     - 73d77ec
     - slice and top
     - hand-off views (layouts of run 18)
     - +42.7 (top, sign-off)
     - 0
     - +10.8 (top, FF, hand-off SDC)
     - -
     - -
     - -
     - r20
   * - 21
     - 8bc603a
     - top
     - analysis of run 18's layout
     - -
     - -
     - -
     - -
     - -
     - 23,337 hold buffers of 137,243 cells
     - r21
   * - 22
     - trial on 73d77ec
     - top
     - route stage
     - +54.6 (route stage, sign-off's extraction)
     - 0
     - +11.9
     - -
     - 0
     - 24,188.6 um2 cells, 15,622 hold buffers
     - r22
   * - 23
     - trial on 73d77ec
     - top
     - ECO and fill; sign-off slack only
     - +44.8 (sign-off)
     - 0
     - +11.6 (FF, sign-off)
     - -
     - 0
     - 24,009.0 um2 cells, 12,593 hold buffers
     - r23
   * - 24
     - trial on 73d77ec
     - top
     - route stage, stopped
     - -
     - -
     - -
     - -
     - -
     - 15,141 hold buffers inserted
     - r24
   * - 25
     - f045422
     - top
     - ECO and fill; sign-off slack, electrical, power
     - +58.0 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - -
     - 0
     - 23,554.5 um2 cells, 9,685 hold buffers
     - r25
   * - 26
     - 141fdd2
     - top
     - ECO (slew repeaters) and fill; sign-off slack, electrical, power
     - +58.0 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - -
     - 0
     - 9,685 hold buffers, 6 slew repeaters, 43.21 mW own power
     - r26
   * - 26b
     - trial on 141fdd2, 128-bit groups
     - top
     - ECO and fill; sign-off slack, electrical, power
     - +38.5 (sign-off)
     - 0
     - +11.9 (FF, sign-off)
     - -
     - 0
     - 10,618 hold buffers, 42.65 mW own power
     - r26
   * - 26c
     - trial on 141fdd2, 256-bit groups
     - top
     - route stage, stopped at global route
     - -77.3 (global route)
     - -14,410.6
     - -
     - -
     - -
     - 190 gate copies
     - r26
   * - 26d
     - trial on 141fdd2, smaller tree buffers
     - top
     - tree stage, stopped
     - -
     - -
     - -
     - -
     - -
     - 7,579 clock buffers, latency 810 to 1,005 ps
     - r26
   * - 26e
     - trial on 141fdd2, gate copies together
     - top
     - tree stage, stopped
     - +4.7 (tree stage)
     - -
     - +4.6 (tree stage)
     - -
     - -
     - 5,820 clock buffers
     - r26
   * - 27
     - abc5ac8
     - both
     - whole sign-off with the release bars, stopped in the top's DRC, LVS and routing checks
     - +58.0 (top, sign-off)
     - 0
     - +12.0 (top, FF, sign-off)
     - -
     - 0
     - 23,555.4 um2 top cells, 9,685 hold buffers, 417 mW in all
     - r27
   * - 28
     - 141fdd2's layout
     - top
     - sign-off's layout checks and --record, no release bars
     - +58.0 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - -
     - 0
     - 23,555.4 um2 cells, 416.9 mW in all
     - r28
   * - 29
     - trial on 141fdd2's routed top
     - top
     - power recovery on sign-off's parasitics, no new route
     - +45.00 (after recovery)
     - 0
     - +10.01
     - -
     - -
     - 28,827 cells changed, 41.80 mW own power (from 43.21)
     - r29
   * - 30a
     - trial, recovery in the ECO stage
     - top
     - ECO stage, detailed route left 199 violations
     - -
     - -
     - -
     - 1,269 (incremental)
     - 199
     - 15,008 cells resized
     - r30
   * - 30b
     - 67d90c6 with the net-name fix
     - top
     - route stage, resizing and threshold swaps
     - -71.86 (sign-off's extraction)
     - -
     - +11.66
     - 1,269 (incremental)
     - 0
     - 28,996 cells changed, 1,815 hold buffers out
     - r30
   * - 30c
     - 0e5542d
     - top
     - routed, threshold swaps only
     - +42.70 (sign-off's extraction)
     - 0
     - +12.00
     - -
     - 0
     - 25,718 cells changed, 1,751 hold buffers out
     - r30
   * - 32
     - 1248ac9
     - both
     - whole sign-off (--record), hand-off check failed
     - +39.1 (top, sign-off)
     - 0
     - +12.0 (top, FF, sign-off)
     - -
     - 0
     - 23,405.7 um2 top cells, 7,775 hold buffers, 41.92 mW own, 415.7 mW in all
     - r32
   * - 33a
     - trial, parent gates for 50 queues, run 32's slice views
     - top
     - routed
     - +27.7 (OpenSTA, sign-off's extraction)
     - -
     - -
     - -
     - 0
     - 41.69 mW own (sign-off's power check), 19,049 cells recovered
     - r33
   * - 33b
     - trial, parent gates with the review's enable, views from sign-off's extraction, setup threshold pass in the route stage
     - top
     - routed
     - +26.0 (sign-off)
     - 0
     - +11.9 (sign-off)
     - -
     - 0
     - 42.37 mW own, 23,846 cells recovered
     - r33
   * - 33c
     - trial, views from sign-off's extraction, no parent gates
     - top
     - detailed route stopped after 14 iterations
     - +39.88 (global route)
     - -
     - +8.01
     - 123 (incremental)
     - 577
     - -
     - r33
   * - 33d
     - trial, setup threshold pass at the start of the ECO stage (4f6cb5f)
     - top
     - routed
     - +34.5 (sign-off)
     - 0
     - +12.0 (sign-off)
     - -
     - 0
     - 41.92 mW own, 21 cells swapped
     - r33
   * - 34
     - c295071
     - both
     - whole sign-off (--record), hand-off check failed
     - +44.9 (top, sign-off)
     - 0
     - +12.0 (top, FF, sign-off)
     - -
     - 0
     - 23,405.7 um2 top cells, 7,775 hold buffers, 41.92 mW own, 415.7 mW in all
     - r34
   * - 35a
     - trial, c9b630d
     - both
     - routed, ``signoff run --only slack,electrical``
     - +24.0 (top, sign-off)
     - 0
     - -4.7 (top, FF, sign-off, 125 input ports)
     - -
     - 0
     - top 248,552 um2 design area, 75%
     - r35
   * - 35b
     - trial, 35a's route with the ECO stage of 3e2fe67
     - top
     - routed, ``signoff run --only slack``
     - +16.1 (sign-off)
     - 0
     - +3.4 (FF, sign-off)
     - -
     - 0
     - 271 hold buffers at input ports
     - r35
   * - 35
     - 3af3dc9
     - both
     - whole sign-off (--record), top failed electrical
     - +31.7 (top, sign-off)
     - 0
     - +11.2 (top, FF, sign-off)
     - -
     - 0
     - slice IR 0.98%, clock-buffer drop 2.46% (failed)
     - r35
   * - 35c
     - trial, 35's slice with the grid of 4d3c692
     - slice
     - routed, ``signoff run --only ir,slack``
     - +56.4 (sign-off)
     - 0
     - +13.7 (sign-off)
     - -
     - 0
     - slice IR 0.45%, clock-buffer drop 1.80% and 1.90% with 35's top
     - r35
   * - 36
     - 291e982
     - both
     - whole sign-off (--record), both levels pass
     - +30.8 (top, sign-off)
     - 0
     - +11.7 (top, FF, sign-off)
     - -
     - 0
     - 151,983 top cells, 9,010 hold buffers, 45.71 mW own, slice IR 0.45%
     - r36
   * - 37a
     - 9b4cad6
     - top
     - trial layout, slack and electrical: port check fails at cfg_awaddr[8]
     - +22.7 (top, sign-off)
     - 0
     - +11.2 (top, FF, sign-off)
     - -
     - 0
     - 100,469 synthesized top cells
     - r37
   * - 37
     - 113c3c9
     - both
     - whole sign-off (--record), both levels pass
     - +15.7 (top, sign-off)
     - 0
     - +11.8 (top, FF, sign-off)
     - -
     - 0
     - 150,430 top cells, 10,241 hold buffers, 45.66 mW own, flat setup +5.7
     - r37
   * - 38
     - 51e42fa
     - both
     - whole sign-off (--record) of the mended bench, both levels pass
     - +15.7 (top, sign-off)
     - 0
     - +11.8 (top, FF, sign-off)
     - -
     - 0
     - run 37's layouts byte for byte; bench at seeds 1 to 300, 3,600 of 3,600
     - r38

Records:

* r01_first_synthesis.rst: cell counts and the choice of eight slices
* r02_slice_placement.rst: slice outline, macro row and placement
* r03_top_floorplan.rst: band height, channel rows and the first top placement
* r04_top_trim_and_thresholds.rst: top size and the threshold mix
* r05_scan_ports.rst: scan ports in functional mode and the early sign-off run
* r06_recirculation_livelock.rst: the retry livelock and its fix
* r07_mutants.rst: mutant results at both levels and the tests added for them
* r08_slice_route.rst: slice clock tree, routing and sign-off
* r09_top_route.rst: top clock tree, routing, first full sign-off and RTL freeze
* r10_coverage_build.rst: the coverage build and the ingress hash
* r11_port_buffers_and_grid_drop.rst: port buffers, slew and hold margins, and the top grid's drop
* r12_top_hold_eco.rst: the hold ECO on the routed top
* r13_mutant_survivors.rst: the causes of the surviving mutants and their tests
* r14_scan_shift_full.rst: scan shift through every top chain with the slice netlists
* r15_timing_correlation.rst: the route stage's timing against sign-off's
* r16_top_grid_pin_columns.rst: the top grid under the slices' pin columns
* r17_top_tree_and_hold.rst: the top's tree skew limit, hold on sign-off's extraction and the full sign-off run
* r18_release.rst: release 1.0, its sign-off from a clean clone and the views built
* r19_sweeper_rate.rst: the sweeper's rate in a saturated slice and the last top mutant
* r20_handoff_views.rst: plain hand-off SDC, footprint area in the Liberty views and the check that reads them
* r21_top_hold_diagnosis.rst: where the release top's hold buffers and power go
* r22_gate_groups.rst: a gate copy for each 32-bit group and chains walked gate by gate (trial)
* r23_chains_by_gate.rst: chains shared out by clock gate and tree-stage hold repair without margin (trial)
* r24_route_stage_hold_only.rst: hold repaired at the route stage only (failed trial)
* r25_gate_groups_64.rst: gate copies for 64-bit groups, the layout at f045422
* r26_top_power_attempts.rst: the slew repeaters of the ECO stage, the cause of the top's extra power and five attempts at it
* r27_release_1_1_stopped.rst: the release 1.1 candidate's sign-off, stopped, and why release 1.0 stays the release
* r28_candidate_checks.rst: the candidate's DRC, LVS, routing and other layout checks, its recorded figures and the drop at clock buffers
* r29_top_power_diagnosis.rst: the candidate top's power by group, kind and threshold class, and what cell changes on paths with slack can win
* r30_power_recovery_stage.rst: power recovery in the ECO stage (failed), in the route stage with resizing (failed on setup) and with threshold swaps only
* r31_shared_helpers.rst: the clock walk, cell prefix list and checksum helper folded into one place each, with every output the same
* r32_whole_signoff.rst: the whole sign-off of HEAD with threshold-swap power recovery, against the release 1.1 rules
* r33_parent_gates_and_extraction.rst: one parent gate for each seldom-written queue (not taken), the routed gate on sign-off's extraction, and a threshold pass for setup in the ECO stage
* r34_whole_signoff.rst: the whole sign-off of HEAD with the ECO stage's setup threshold pass, against the release 1.1 rules
* r35_held_port_and_lifetimes.rst: the held verdict port, session lifetimes and chain 0's shift constraints laid out, the ECO stage on sign-off's port reference pins, the port buffer kept by power recovery and the slice's drop at its SRAM clock buffers
* r36_whole_signoff.rst: the whole sign-off of HEAD with the held-port, lifetime and flow fixes
* r37_retry_turns.rst: the pending table's retry turns, the port buffers kept through repair, and the whole sign-off of HEAD
* r38_bench_seeds.rst: the bench at many seeds, the bench faults that some seeds reached, the held-port floor, and the whole sign-off of HEAD
