Brechin-NAT integration notes
=============================

Brechin-NAT is delivered as one hard macro, ``nat_top``, which contains eight
copies of the hardened slice ``nat_slice`` (``SLICES = 8``). The DPU places two
copies of ``nat_top``. The block measures 884.304 by 378.810 um and has one
supply pair, VDD and VSS, on M9 straps over its whole area. Every signal pin
is on the south edge (streams, on M5) or on the west edge (register port,
clocks, resets and scan, on M4). Port formats and the register map are in the
Brechin-NAT interface specification, and the behaviour behind the ports in the
Brechin-NAT specification.

Figures that depend on the layout are taken from the runs named in
``runs/README.rst``. The release layouts are the slice of run 11 and the top
of run 17, and run 18 is their release sign-off from a clean clone of
release 1.0 (commit 8bc603a); it rebuilt the same layouts. Figures of earlier
runs are named as such.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - south
     - M5
     - 776: ``desc*``, ``verdict*``
     - x 4.128 to 859.752
     - 1.104
   * - west
     - M4
     - 208: ``cfg_*``, clocks, resets, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - y 4.128 to 93.576
     - 0.432
   * - whole area
     - M9
     - 141 VDD and 141 VSS straps, 2 um wide
     - y 2.151 to 376.659
     - 6.25 for each net

Pin positions are taken from ``nat_top.lef`` of run 17; its signal pins are
those of run 12, and only the supply pins moved with the grid of run 16.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Clocks
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns from the tester
     - slices, ingress, crossbar, recirculation unit, time base
   * - ``cfg_clk``
     - 1,666 ps
     - 10 ns from the tester, in phase with ``clk``
     - AXI4-Lite slave and the configuration registers (202 flip-flops)

``cfg_clk`` must be divided by two from the source of ``clk`` outside the
block, and each of its rising edges must reach its pin together with a rising
edge of ``clk``. The block has no synchronizer between the two domains. Its
constraints create ``cfg_clk`` in phase with ``clk`` and time every path
between them as a synchronous path of 833 ps. An offset between the two pins moves the setup and hold margins of those
paths one for one, so the chip must deliver both edges together. The margin
that such an offset may use is not yet reported by a project script.

Both trees are built inside the block and balanced against each other. The
``cfg_clk`` root is delayed by buffers until its mean arrival is within one
buffer's delay of the ``clk`` registers. The arrivals at the flip-flops,
counted from the pins, come from flat timing of both levels on run 17's
sign-off parasitics (``scripts/flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` at 68,093 flip-flops (ps)
     - Skew (ps)
     - ``cfg_clk`` at 202 flip-flops (ps)
     - Skew (ps)
   * - SS
     - 661.8 to 727.6
     - 65.8
     - 661.0 to 665.7
     - 4.8
   * - FF
     - 423.1 to 469.6
     - 46.5
     - 390.3 to 393.1
     - 2.8

The block's own limit is 120 ps of skew across the hierarchy. The timing
views give the insertion delay the chip's tree must balance to, as minimum
and maximum clock tree paths. Those figures include the SRAM clock pins,
which each slice taps 8.5 to 14.7 ps ahead of the mean of its flip-flops at
SS (``make levels-skew``, run 11), and the on-chip variation derates, so
their range is wider than the flat figures.
At 20 ps of input transition the views of run 17's layout give the figures
below (``scripts/view_figures.py`` on ``nat_top_ss.lib``, ``nat_top_tt.lib``
and ``nat_top_ff.lib``, rising edge). Run 17's tree is deeper than run 12's
(its skew limit is 25 ps), which put 68 to 81 ps on ``clk`` at SS:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk`` min / max (ps)
     - ``cfg_clk`` min / max (ps)
   * - ``nat_top_ss.lib``
     - 636.1 / 736.7
     - 658.2 / 676.7
   * - ``nat_top_tt.lib``
     - 497.3 / 569.1
     - 490.4 / 503.1
   * - ``nat_top_ff.lib``
     - 410.7 / 473.4
     - 390.6 / 400.7

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low
     - through a two-flop synchronizer and two plain flops
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - asynchronous, active low
     - through a two-flop synchronizer and two plain flops

The chip needs no reset synchronizer of its own. Either reset may be asserted
and released at any time, alone or with the other, and each resets only its
own domain. At power-up both must stay asserted until both clocks run.

``rst_n`` alone
   ``desc0_ready`` and ``desc1_ready`` fall three ``clk`` edges after
   ``rst_n`` falls, and descriptors taken in those three cycles get no
   verdict. Queues, pending table, counters and time base are cleared. After
   release every slice clears its sessions (256 cycles), ``STATUS.busy``
   reads 1 until the clear ends, and the ready outputs rise at ``clk`` edge
   266. The registers keep their values.

``cfg_rst_n`` alone
   The registers return to their reset values, so ``CTRL.enable`` becomes 0
   and the ingress stops taking descriptors. The AXI4-Lite ready outputs stay
   low while the register domain is in reset. Descriptors already taken finish
   with the settings they sampled. Sessions, pending entries and counters are
   kept.

After power-up software sets ``CTRL.enable``, whose reset value is 0. The
edge at which every ready output falls and rises after each reset edge is
tabulated in the interface specification, section "Reset edges". While
``test_mode`` is 1 both resets bypass their synchronizers and act directly,
so the tester controls them.

In ``func`` mode each reset is constrained as a wire to its synchronizer of
at most one period of its clock (833 ps for ``rst_n``, 1,666 ps for
``cfg_rst_n``), without clock latency and without a hold check.

Test and scan
-------------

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
     - both clock pins at 10 ns

Scan is full, with mux-D flops. ``test_mode`` stays 1 through shift and
capture. It bypasses the reset synchronizers and holds every SRAM chip
enable low. ``scan_en`` also drives the test enable of every clock gate. In
``func`` mode ``scan_en`` must be held at 0, which keeps every scan flop on
its data input, and ``scan_out`` is not observed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
     - Clock in ``shift``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 200 (register domain)
     - ``cfg_clk``
   * - 1 to 15
     - ``scan_in[1:15]``, ``scan_out[1:15]``
     - 2,635 (chain 1), 2,636 (chains 2 to 15)
     - ``clk``
   * - ``16 + 4 * s`` to ``19 + 4 * s``
     - those of slice ``s``, 0 to 7
     - 892, 892, 892, 893
     - ``clk``

The chain lengths come from ``scan_chains.txt`` of both levels (the slice of
run 11, the top of run 17; the top's order of flops changed with the
placement of run 16, its lengths did not). The 48 chains hold 68,291 flops, and the
longest takes 26.4 us to load at 100 MHz. Scan shift simulation passes every
chain of both levels, with the routed slice netlists in place in the top
(run 14; run 18 again).

Port budgets
------------

Every external delay is counted from the mean arrival of the port's clock at
the block's registers, not from the clock pin. The chip meets these budgets
when its own registers are clocked at the block's insertion delay, which the
timing views carry. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs
see 10 fF in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input max / min (ps)
     - ``func`` output max / min (ps)
     - ``shift`` in and out max / min (ps)
   * - ``desc*_valid``, ``desc*_data``, ``verdict*_ready``
     - ``clk``
     - 330 / 0
     -
     - 3,000 / 0
   * - ``desc*_ready``, ``verdict*_valid``, ``verdict*_data``
     - ``clk``
     -
     - 375 / 0
     - 3,000 / 0
   * - AXI4-Lite ``cfg_*`` channels
     - ``cfg_clk``
     - 830 / 0
     - 830 / 0
     - 3,000 / 0
   * - ``scan_in[1:47]``, ``scan_out[1:47]``
     - ``clk``
     - 100 / 0, path cut
     - 100 / 0, path cut
     - 3,000 / 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 100 / 0, path cut
     - 100 / 0, path cut
     - 3,000 / 0

Every stream data and valid input goes straight into a register and every
stream output comes straight from one. ``verdictN_ready`` drives only the
load enable of its output register. Both modes hold 25 ps of setup and 8 ps
of hold uncertainty and derate cell and net delays by 5% early and late.

Pin order
---------

The four streams leave the south edge from west to east, descriptors first.
Port 0 and port 1 are interleaved byte by byte, the bits of a byte go from
the lowest to the highest, and each stream's valid and ready pins sit just
west of its first byte.

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
     - x (um)
   * - 1 to 10
     - ``desc0_valid``, ``desc0_ready``, ``desc0_data[7:0]``
     - 4.128 to 14.064
   * - 11 to 20
     - ``desc1_valid``, ``desc1_ready``, ``desc1_data[7:0]``
     - 15.168 to 25.104
   * - 21 to 452
     - ``desc0_data[15:8]``, ``desc1_data[15:8]``, and so on to
       ``desc1_data[223:216]``
     - 26.208 to 502.032
   * - 453 to 462
     - ``verdict0_valid``, ``verdict0_ready``, ``verdict0_data[7:0]``
     - 503.136 to 513.072
   * - 463 to 472
     - ``verdict1_valid``, ``verdict1_ready``, ``verdict1_data[7:0]``
     - 514.176 to 524.112
   * - 473 to 776
     - ``verdict0_data[15:8]``, ``verdict1_data[15:8]``, and so on to
       ``verdict1_data[159:152]``
     - 525.216 to 859.728

The west edge holds these groups from south to north, each channel's pins in
name order:

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
     - y (um)
   * - 1 to 106
     - AXI4-Lite channels: write address, write data, write response, read
       address, read data
     - 4.128 to 49.488
   * - 107 to 112
     - ``cfg_rst_n``, ``cfg_clk``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - 49.920 to 52.080
   * - 113 to 208
     - ``scan_in[i]``, ``scan_out[i]`` in pairs from chain 0 upward
     - 52.512 to 93.552

Positions are pin edges from the block's origin in ``nat_top.lef``. Each pin
is 0.024 um wide and centred on a track of its layer, at 0.012 + n * 0.048
um.

Supplies and bumps
------------------

VDD is 0.7 V nominal. The block is timed at 0.63 V (SS, 100 C), 0.70 V (TT,
25 C) and 0.77 V (FF, 0 C). Its supply pins are the M9 straps of the top
mesh, 2 um wide and running the full height. VSS and VDD alternate every
3.125 um, starting with VSS at x 3.089 um and VDD at x 6.214 um, so each
net repeats every 6.25 um. The mesh is fed only by bumps over the
block and needs no connection at its edges.

.. list-table::
   :header-rows: 1

   * - Bump sites
     - Value
   * - Pitch
     - 50 um in x and y, 18 columns by 8 rows
   * - First site (centre)
     - (17.152, 14.405) um from the block's origin, VDD
   * - Nets
     - alternating like a checkerboard, 72 VDD and 72 VSS
   * - Pad
     - 16 um, over three M9 straps of its own net
   * - Feed points
     - nine along each strap under the pad, 1.75 um apart, 1,944 for each net

The power grid script writes the site list to ``build/nat_top/bumps.csv``,
and ``signoff/nat_top_bumps.toml`` holds the feed points that sign-off's IR
check uses (``make bump-sources`` checks the two agree). At power-virus
activity the block draws 415 mW (run 17's power check). Each slice copy draws
46.7 mW of it, 40.7 mW of which in its 12 SRAMs. SRAM clocks are never gated, so
the 96 SRAMs draw their power whenever ``clk`` runs. Spread evenly, 417 mW at
0.7 V is 8.3 mA per VDD bump, and 10.3 mA at 1.25 times that power.

IR drop
-------

The requirement allows 3% static drop on each rail at 1.25 times power-virus
power. Drop scales with current, so at virus power that is 2.4%. The
specification gives 1.0% of it to the top grid and 1.4% to a slice grid.
Sign-off's IR check runs at virus power, with the instance powers of its own
power check, and judges each level against its share.

.. list-table::
   :header-rows: 1

   * - Part
     - Limit at virus power
     - VDD
     - VSS
     - Source
   * - slice grid
     - 1.4%
     - 0.56% (3.93 mV)
     - 0.37% (2.60 mV)
     - slice sign-off, run 11
   * - top grid, sign-off's check
     - 1.0%
     - 0.99% (6.95 mV)
     - 0.97% (6.81 mV)
     - top power and IR checks, runs 16 and 17
   * - top grid, grid estimate
     - 1.0%
     - 0.392% (2.74 mV), 2.18 mV at a slice
     - 0.408% (2.86 mV), 2.66 mV at a slice
     - ``make levels-grid-ir``, run 17

Sign-off's top check draws each slice's current at the centres of its supply
pins, one column down the middle of the slice, which is where its worst
points lie, and the top grid carries a band of M7 straps over each of those
columns for it (runs/r16). The grid estimate spreads that current over all
of the slice's pin connections, as the slice's own grid does. Both rest on the specification's SRAM power (3.0 mW
for a 256x128 macro and 1.8 mW for a 256x64 at one access a cycle), so every
IR figure is an estimate.

The shares add up to the whole 3%, so by allocation the block leaves nothing
of it to the chip. The drop of bumps, package and the chip's own supply
network is not in these figures. With sign-off's drops of both levels added
at each cell (``make levels-ir``, run 17), the worst rail drop is
1.94% on VDD (10.9 mV, in slice 5) and 1.68% on VSS at 1.25 times virus
power, which leaves 1.06% and 1.32% of the 3% to the chip. The maps of
these runs are drawn by ``scripts/ir_map.py`` (``make ir-maps``).

.. list-table::
   :header-rows: 1

   * - Map
     - Picture
   * - Top VDD, sign-off's check, before the grid work (run 11)
     - .. image:: ../runs/images/nat_top_ir_vdd_before_grid.png
          :width: 480
   * - Top VDD, sign-off's check, after the grid work (run 16)
     - .. image:: ../runs/images/nat_top_ir_vdd_after_grid.png
          :width: 480
   * - Top VSS, before (run 11)
     - .. image:: ../runs/images/nat_top_ir_vss_before_grid.png
          :width: 480
   * - Top VSS, after (run 16)
     - .. image:: ../runs/images/nat_top_ir_vss_after_grid.png
          :width: 480
   * - Top VDD and VSS, grid estimate (run 17)
     - .. image:: ../runs/images/nat_top_ir_vdd_grid_estimate.png
          :width: 480
       .. image:: ../runs/images/nat_top_ir_vss_grid_estimate.png
          :width: 480
   * - Slice VDD and VSS, sign-off's check (run 11)
     - .. image:: ../runs/images/nat_slice_ir_vdd.png
          :width: 480
       .. image:: ../runs/images/nat_slice_ir_vss.png
          :width: 480

Every map is drawn at virus power (1.0 times) and scaled to its level's
share (1.0% at the top, 1.4% in the slice); drops at 1.25 times are 1.25
times those shown. All of them rest on the specification's SRAM power and
are estimates.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Minimum ``clk`` period (ps)
     - Minimum ``cfg_clk`` period (ps)
   * - ``nat_top_ss.lib``
     - SS, 0.63 V, 100 C
     - 817.7
     - 847.6
   * - ``nat_top_tt.lib``
     - TT, 0.70 V, 25 C
     - 639.4
     - 601.9
   * - ``nat_top_ff.lib``
     - FF, 0.77 V, 0 C
     - 540.0
     - 464.5

Periods are those of run 17's views (``scripts/view_figures.py``). Each view
is written from the routed layout and its parasitics at one corner and
includes the slices through their own views of the same corner. At SS the 571
input pins load 0.68 to 19.2 fF (2.26 fF for the median pin) and accept 272
to 320 ps of transition. The outputs may drive 92.16 fF (46.08 fF on 147
``verdict*_data`` bits) with at most 320 ps of transition. Each pin's figures
are in the views.

The SRAM macros have a single typical view (0.7 V, 25 C), which is used at
every corner with a derate of 10% early and late on the macro arcs in the
slice constraints. Every path that starts or ends at an SRAM is therefore an
estimate at SS and FF, and so are the slices' views and the top views that
include them.

Two copies in the DPU
---------------------

Both copies are placed ``R0``, the orientation in which the block was
analysed. Mirroring or turning a copy moves its stream pins off the south edge
or reverses their order, and a turn by 90 degrees crosses the preferred
directions of the routing layers. The origin of an ``R0`` copy must lie on a
multiple of 0.048 um in both axes, so that its M4 and M5 pins stay on the
platform's tracks.

The abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing over the block and reaches it only at its pins. The south edge needs
room for 776 nets on M5 at 1.104 um and the west edge for 208 nets on M4 at
0.432 um. The block's signal pins stand on its outline, and its own cells
keep 2.16 um inside it.

The supply mesh of each copy is complete and is fed from bumps straight
above it, so the two copies need no grid connection to each other or to the
chip's grid at their edges. The IR figures above hold only for the bump sites
listed in ``bumps.csv``. The block's width and height are not multiples of
50 um, so on one chip-wide 50 um bump grid both copies keep those sites only
if their origins differ by a multiple of 50 um in each axis and an even
number of sites in total, which keeps the VDD and VSS pattern. A second copy
900 um east of the first (18 sites) leaves 15.696 um between the outlines,
and one 400 um north (8 sites) leaves 21.190 um. With other bump sites the
top's IR check must be run again on the chip's list.

Hand-off
--------

``make handoff`` collects the views of both levels into ``build/handoff``, one
folder for each level, and ``scripts/handoff_manifest.py`` lists them in
``build/handoff/MANIFEST.tsv``. The manifest gives every file's level, kind,
corner, mode or both, checksum and the script that wrote it, the database it
was written from with that database's checksum, and the commit. The script fails
when a view is missing, empty or not a copy of the file it came from, when a
file is not a view, and when a LEF, Liberty or SDC view is older than the
flow's checksum of its database.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each level's folder
     - Written by
     - Notes
   * - GDS
     - ``final.gds``
     - ``flow/common/finish.tcl``
     - the top holds the slice layout, and each slice the cells of its SRAM
       macros
   * - LEF
     - ``<level>.lef``
     - ``flow/common/abstract.tcl``
     - abstract, obstruction over the whole outline
   * - Liberty
     - ``<level>_ss.lib``, ``<level>_ff.lib``, ``<level>_tt.lib``
     - ``flow/common/abstract.tcl``
     - one corner a session; the top's include the slices; the cell's area
       is the LEF footprint (27,429.441 um2 for the slice, 334,983.198 um2
       for the top), while the flow's own views, which the top's synthesis
       reads, keep the standard-cell area
   * - Netlist
     - ``final.v``
     - ``flow/common/finish.tcl``
     - routed, without fill, decap and tap cells
   * - SPEF
     - ``final.spef``
     - ``flow/common/extract.tcl``
     - sign-off's extraction of the final layout, one file for every corner
   * - SDC
     - ``<level>_<mode>_<corner>.sdc`` for ``func`` and ``shift`` at
       ``ss``, ``ff`` and ``tt`` (``nat_top_func_ff.sdc``)
     - ``scripts/handoff_sdc.tcl``
     - plain SDC of each mode at each corner, see below

Each hand-off SDC is written from the routed layout. The script reads the
project's constraint file of that mode as sign-off does, in an OpenROAD
session on the final DEF with the clock tree built and the hand-off
parasitics loaded, and writes out each constraint command as it was called.
Each corner's SDC is written in a session with that corner alone, as
sign-off times them. That covers the clocks, clock
uncertainty, case analysis, derates, port drivers and loads, port delays and
exceptions. Object lists become ``get_ports``, ``get_pins``, ``get_clocks``
and ``get_lib_cells`` queries of the routed netlist, with whole buses as
``name[*]``. A port delay keeps its clock and the reference pin that sign-off
uses at that corner, the register clock pin nearest the mean clock arrival,
and a comment above its first use gives that pin's arrival. The pin can
differ from one corner to another, so each file is valid at its own corner
only. The project's comments are copied in place, so every exception keeps
its written reason.
The file sources nothing, builds no list in Tcl and calls no procedure of
the project or of sign-off. It ends with ``set_propagated_clock``, because
the netlist holds the clock tree.

``make handoff`` then reads each SDC in a new OpenSTA session at its own
corner, with only the hand-off netlist, the kit's cell Liberty, the SRAM
Liberty (and the slice views at the top) and the hand-off SPEF. In that session
``source`` is an error. The check fails on any error or warning from the
netlist on, on an unconstrained endpoint, and on a worst setup or hold slack
more than 1 ps from sign-off's at that corner and mode for the same final
DEF. Two warnings of the timer are accepted only where a written exception
explains each listed object. The reset inputs ``rst_n`` and ``cfg_rst_n``
have no input delay, because ``set_max_delay`` bounds them. In functional
mode the 48 endpoints that only the scan inputs reach (the first flop of
each top chain and the slices' ``scan_in`` pins) are unconstrained, because
``set_false_path -from`` cuts the scan inputs. The check traces every
unconstrained endpoint back to its start points and accepts it only when all
of them are ports that such a false path names. Sign-off's figures come from ``signoff run --only slack`` runs of both
levels, or from the whole sign-off run when ``make signoff`` calls it. It
also compares the area of every Liberty view with the LEF's ``SIZE``. The
kit's clock gates give their clock arc the condition ``ENA + !ENA SE``,
which OpenSTA takes as false when ``SE`` is held at 1 by case analysis, so
in shift mode every gated register would be unclocked. The check sessions
read a copy of the kit's sequential Liberty without that condition, as
sign-off does. A chip-level tool that evaluates the condition correctly
needs no such copy. ``make handoff-broken`` shows that the check fails on
the project's own constraint file, which sources sign-off's helper, and on
a Liberty view whose area is not the footprint.

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``) are abstracts of
the platform with no layout. In both GDS files their cells are present and
empty, so the chip must merge the real memory layout under those names
before its own DRC and LVS. The slice cell inside the top's GDS holds the
same 203,551 shapes and 274,028 instances as the slice's own GDS (both files
as built by the release run, run 18, read with KLayout).
