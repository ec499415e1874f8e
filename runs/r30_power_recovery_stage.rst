Run 30: power recovery as a step of the top's flow
==================================================

Run 29 showed that cell changes on paths with setup slack win about
1.4 mW of the top's own power on the routed candidate, and that its hold
buffers could then shrink. This run puts that into the flow and builds the
top with it.

First place: the ECO stage (failed)
-----------------------------------

The step was first put into the top's ECO stage, which reads the routed
top with the route stage's sign-off extraction (``route.spef``), on a copy
of HEAD's ``build/`` from the route stage on. It changed 29,301 cells,
took 285 of them back in four rounds to hold 45.0 ps of setup, and resized
15,008, whose nets lost their wires. A second copy that also took out
spare hold buffers removed 1,982 and put none back.

The ECO stage's incremental global route started from the routed wires
and already overflowed its gcell edges by 1,269 tracks (GRT-1276). Legal
placement of the six slew repeaters moved 267 cells by more than 12 rows.
The detailed router began with 95,804 violations, ended with 199 after its
rounds (DRT-9910, "this layout does not close"), and the finish stage's
extraction stopped on 16 opens and shorts (RCX-0577). The step was moved
to the route stage, whose session holds the global route of the whole
top, ahead of the hold pass that already reroutes the nets it changes.

Second place: the route stage
-----------------------------

In the route stage the step runs after the routed repair, on the
extraction of the hold pass (``route_hold.spef``), and before that pass's
hold repair. The first build stopped after the step: the hold buffers'
removal handed back net objects that later removals had deleted
(``dbNet_getName: the object was destroyed``). It now hands back net names,
and the stage looks them up once the hold repair is done.

With that mended, the route stage (a clean clone of 67d90c6 with the fix,
8 threads, from the unchanged tree stage, cts.odb md5 fc42faa2) ran to its
end:

.. list-table::
   :header-rows: 1

   * - Step of the hold pass, sign-off's extraction
     - Result
   * - Power recovery
     - 29,189 cells changed, 193 taken back in three rounds, setup +45.00 ps
   * - Spare hold buffers
     - 1,815 taken out, none put back
   * - Hold repair
     - 1,213 buffers added, 57 cells resized
   * - Nets routed again
     - 31,188 touched; the incremental global route (50,673 nets) met the
       overflow of 1,269 tracks and stripped 23,116 more nets of their wires
   * - Detailed route
     - 98,905 violations in the first pass, 0 at the end
   * - Closing timing on sign-off's extraction
     - setup -71.86 ps, hold +11.66 ps; 1,148 endpoints under 45 ps, 37
       under 0

The worst paths end on rerouted nets whose drivers the step had made
smaller. ``_088991_`` went from INVx6 in SLVT to INVx1 in LVT, which met
45 ps on its old wire. Routed again, its net loads it with 38.3 fF, and the
edge reaches the slice's ``req_data[79]`` pin at 498.5 ps::

     1   38.3  498.5  173.6 1127.1 ^ _088991_/Y (INVx1_ASAP7_75t_L)
     1    6.2  174.6  134.9 1262.0 v rebuffer41599/Y (INVx1_ASAP7_75t_SL)
     1    7.7  123.7   79.7 1341.7 ^ rebuffer41596/Y (INVx1_ASAP7_75t_SL)
               124.2    4.3 1345.9 ^ g_slice[6].u_slice/req_data[79] (nat_slice)
                            -71.9   slack (VIOLATED)

The overflow of 1,269 tracks is in the route stage's own global route, and
the earlier hold passes rerouted too few nets to meet it. Resizing after
detailed routing therefore reroutes too much of the top to keep its
timing. The step now keeps every cell's size (``recovery_resize 0`` in the
route stage) and swaps thresholds only, whose cells keep their footprint
and pins, so only the nets at removed and added hold buffers are routed
again.

Threshold swaps only
--------------------

Rebuilt from the same tree stage with ``recovery_resize 0`` (0e5542d), the
hold pass gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Resizing and swaps (30b)
     - Swaps only (30c)
   * - Cells changed
     - 28,996 (193 taken back)
     - 25,718 (none taken back)
   * - Spare hold buffers taken out
     - 1,815
     - 1,751
   * - Nets routed again
     - 31,188, plus 23,116 stripped by the global route
     - 3,495
   * - Closing setup and hold, sign-off's extraction
     - -71.86 ps, +11.66 ps
     - +42.70 ps, +12.00 ps

The route stage took about 11 minutes against 8 before the step. Run 32
signed this layout off and measured its power.
