Run 20: hand-off SDC and Liberty that chip integration can read
===============================================================

Release 1.0's hand-off folder had two views that a chip team could not use
as they stood. Each SDC was the project's constraint file, which sources
the sign-off command's helper by its installed path, calls its
``at_mean_arrival`` and builds port lists in Tcl loops, so any other timing
tool stopped at its ``source`` line. Each Liberty view gave the area of the
level's standard cells (16,169.253 um2 for the slice, 154,035.630 um2 for
the top) rather than its footprint (27,429.441 and 334,983.198 um2), so a
chip floorplan that reads it counts half of each block.

Fix
---

* ``scripts/handoff_sdc.tcl`` runs the project's constraints on the routed
  database with the hand-off parasitics at SS, FF and TT, and writes every
  constraint command as it was called: object lists as queries of the
  routed netlist, port delays with their clock and the reference pin that
  the helper chose, and the project's comments in place. The file says on
  its first line that it is generated and by which script.
* The hand-off SPEF is sign-off's extraction of the final DEF
  (``flow/common/extract.tcl``). It is the same file, except for its date
  line, as sign-off's ``parasitics/SS.spef`` at both levels.
* ``flow/common/abstract.tcl`` writes a hand-off copy of each Liberty view
  whose cell area is the LEF footprint. The flow's own views keep the
  standard-cell area, because the top's synthesis reads the slice's view
  for its layout estimate: a trial with the footprint in the flow's view
  changed the top's synthesis (81,800 cells instead of 82,105) and hence its
  layout.
* ``make handoff`` reads each SDC in a new OpenSTA session with only the
  hand-off netlist, the kit's cell Liberty, the SRAM Liberty (and the slice
  views at the top) and the hand-off SPEF, with ``source`` made an error. It
  fails on any error or warning from the netlist on, on any unconstrained
  endpoint that no written exception explains, and on a worst slack more
  than 1 ps from sign-off's for the same final DEF. It also holds every
  Liberty area to the LEF. ``doc/integration.rst`` says how each accepted
  warning is traced.

Run
---

A clean clone of 73d77ec with an empty ``build/`` ran::

    make handoff-broken THREADS=4 SIGNOFF_CORES=4

in 1 h 17 min (rc 0). It built both levels from the RTL, with the same
final DEFs as release 1.0 (top md5 8583bf21, slice 9f25611b), ran
``signoff run --only slack`` on both levels for the figures to match, and
wrote 18 views with their manifest. Every one of the 42 checks passed:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - TT setup / hold (ps)
   * - slice, func
     - 59.87 / 29.15 (59.87 / 28.66)
     - 188.41 / 7.20 (188.64 / 6.99)
     - 151.71 / 14.58 (151.75 / 14.83)
   * - slice, shift
     - 6,783.86 / 29.15 (6,783.50 / 28.66)
     - 6,879.78 / 7.20 (6,879.75 / 6.99)
     - 6,847.60 / 14.58 (6,847.57 / 14.83)
   * - top, func
     - 42.70 / 17.71 (42.70 / 17.71)
     - 215.95 / 10.80 (216.60 / 11.48)
     - 156.37 / 17.75 (155.90 / 17.75)
   * - top, shift
     - 2,747.05 / 17.71 (2,747.05 / 17.71)
     - 2,861.92 / 10.80 (2,861.92 / 11.48)
     - 2,820.73 / 17.75 (2,820.73 / 17.75)

Sign-off's figures are in parentheses. The largest difference is 0.68 ps
(top hold at FF). At the top in functional mode the check accepted the two
reset inputs, which ``set_max_delay`` bounds, and the 48 endpoints that
only the scan inputs reach, each traced to ports that ``set_false_path
-from`` cuts. The kit's Liberty files gave their own 30 warnings 1212 in
every session, which are counted and not judged.

The broken case of ``make handoff-broken`` reads the slice's own
constraint file and a view whose area was set to 1::

    FAIL area/nat_slice/SS: Liberty area 1.000 um2, LEF footprint 27429.441 um2
    FAIL sdc/nat_slice/func/SS: Error: nat_slice_func.sdc, 24 a hand-off SDC must not source a file: /opt/signoff/sdc.tcl
    FAIL hand-off views: 3 faults

Not checked
-----------

The SDC was read only in OpenSTA. In shift mode the sessions read a copy of
the kit's sequential Liberty without the clock gates' arc condition, as
sign-off does, because OpenSTA takes that condition as false under case
analysis; a tool that evaluates it needs no copy.
