Run 29: where the candidate top's power can be recovered
=========================================================

The release 1.1 candidate (final DEF md5 0822f467, built from 141fdd2)
draws 43.21 mW of its own at the virus workload against release 1.0's
41.63 mW. Run 26 traced the 1.6 mW to the 679 clock gate copies, whose
clock pins load the part of the tree that switches every cycle. This run
splits the same power further and measures what cell changes on paths
with setup slack could win, on the routed layout with sign-off's
parasitics.

Power by group and kind
-----------------------

Sign-off's ``power/instances.tsv`` of run 28, at TT, grouped as in
``make power-groups``, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Registers
     - 39,743
     - 13.086
     - 1.314
     - 0.152
     - 14.553
   * - Repair buffers (setup, slew, ports, scan)
     - 28,700
     - 2.021
     - 8.205
     - 0.227
     - 10.453
   * - Clock buffers above the gates
     - 609
     - 3.050
     - 3.513
     - 0.002
     - 6.564
   * - Clock buffers below the gates
     - 3,570
     - 1.682
     - 2.611
     - 0.020
     - 4.313
   * - Other logic
     - 28,242
     - 2.065
     - 1.499
     - 0.101
     - 3.664
   * - Buffers and inverters from synthesis
     - 13,559
     - 0.250
     - 1.625
     - 0.020
     - 1.896
   * - Hold buffers
     - 9,685
     - 0.958
     - 0.289
     - 0.002
     - 1.249
   * - Clock gates
     - 679
     - 0.428
     - 0.088
     - 0.002
     - 0.517
   * - Top without the slices
     -
     -
     -
     -
     - 43.209

Leakage is 0.53 mW in all, 1.2% of the top's power. By threshold class,
in uW:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Leakage
     - Of which repair buffers
   * - SLVT
     - 20,012
     - 331.6
     - 200.3 (10,886 cells)
   * - LVT
     - 94,700
     - 193.2
     - 26.3 (17,189 cells)
   * - RVT
     - 10,075
     - 1.2
     - 0.1 (625 cells)

Leakage alone cannot give back 1.6 mW. The registers' internal power is
that of their clock pins: 37,461 of them are already SDFHx1 in LVT, the
smallest scan flop of the allowed classes (0.30 uW each), while 349
SDFHx4 in SLVT draw 2.4 uW each. Repair buffers spend most of their power
in switching, and a smaller buffer lowers that only by its own input
capacitance.

What cell changes can win
-------------------------

The trials read the routed top (``final.odb``) with sign-off's SS, FF and
TT extraction and sign-off's activity file, in one session with a slow,
a fast and a typical corner. Power was taken with the same per-cell call
as sign-off's power check. Before any change it gave 43.209 mW, the
sign-off figure. The wires stay as routed, so these are estimates.

The place-and-route tool's own power recovery (``repair_timing
-recover_power 100 -setup_margin 45``, and the same restricted to
downsizing, to threshold swaps and to buffer removal) changed no cell on
this database. Its table showed no resized gate and no removed buffer, and
the power stayed at 43.5 mW on the session's own reading.

``flow/common/power_recovery.tcl`` was then written for this. For each
register, buffer and logic cell off the clock network whose output has
more than 46 ps of setup slack at SS, it tries the equivalent cells of
smaller area and of a lower-leakage threshold that the flow allows (LVT,
and RVT for BUFx2 to BUFx4), smallest first. It keeps the first that
leaves 45 ps of setup slack on the cell's pins, its drivers' outputs, its
loads and its loads' outputs, keeps hold slack at 10 ps where it was
that or more, and keeps slew at its loads under 250 ps.

The first version checked only the cell's pins and its drivers. It changed
29,170 cells and reached 41.768 mW, but the worst setup slack fell from
+57.5 to +36.3 ps. The path (``g_slice[6].g_new[0].u_queue.count[1]`` to
``g_slice[6].u_request.g_group[3].bits[12]``) kept at least 46.4 ps
through its own pins after the first 15,000 changes and lost 10 ps in the
next 5,000, all of them buffers beside it. A slower edge at a side input
of a gate sets the gate's output slew, and so slows the path through the
gate's other input. The script now watches the loads' outputs too, and
afterwards takes back the changed cells on and beside each path under the
margin, until none is left. Four rounds took back 444 cells.

.. list-table::
   :header-rows: 1

   * - Trial on the routed top
     - Cells changed
     - Own power (mW)
     - Setup, SS (ps)
     - Hold (ps)
   * - As routed
     - 0
     - 43.209
     - +57.52
     - +11.84
   * - Built-in recovery, every move
     - 0
     - unchanged
     - +57.38
     - +11.84
   * - Own recovery, first version
     - 29,170
     - 41.768
     - +36.26
     - +10.01
   * - Own recovery, with loads and take-back
     - 28,827
     - 41.795
     - +45.00
     - +10.01

The second trial's changes by kind and group (each cell's own power,
before less after, in mW; the whole top fell by 1.414 mW because the
slower edges cost their loads some internal power):

.. list-table::
   :header-rows: 1

   * - Group
     - Threshold only
     - Size only
     - Size and threshold
     - All
   * - Repair buffers
     - 8,077 cells, 0.094
     - 5,900, 0.322
     - 4,875, 0.409
     - 18,852, 0.825
   * - Registers
     - 414, 0.062
     - 1,356, 0.178
     - 230, 0.140
     - 2,000, 0.380
   * - Other logic
     - 4,424, 0.220
     - 366, 0.006
     - 448, 0.044
     - 5,238, 0.269
   * - Buffers and inverters from synthesis
     - 827, 0.015
     - 1,175, 0.033
     - 735, 0.047
     - 2,737, 0.094
   * - All
     - 13,742, 0.391
     - 8,797, 0.538
     - 6,288, 0.639
     - 28,827, 1.569

The SLVT share fell from 16.0% to 7.1% of the top's cells.

What can be won and what cannot
-------------------------------

Downsizing and threshold swaps on paths with slack win about 1.4 mW,
most of it in the repair buffers and the registers that repair had sized
up. That leaves the top at 41.8 mW, 0.17 mW over release 1.0. The rest of
the 1.6 mW lies in the clock network above the gates (2.56 mW more than in
release 1.0), which no cell change off the clock network reaches. Buffer
removal was not measured by the script. The built-in recovery's buffer
removal took none out.

One group is left that slower logic makes larger than needed: the 9,685
hold buffers (1.25 mW). Downsizing slows the paths that hold buffers pad,
so some of them can come out. The flow step therefore also takes out hold
buffers whose hold slack, less 1.5 times their own delay, still keeps
12 ps, and puts back any whose removal leaves a load under the 10 ps hold
margin.

Where the step runs
-------------------

The step runs in the top's ECO stage, on the route stage's extraction
(``route.spef``), which run 15 found within 0.5 ps of sign-off's on 91 of
the 100 worst setup endpoints and pessimistic on the other nine. The tree
stage read the candidate's worst setup slack as +1.75 ps and global
routing as +50.65 ps, against +58.0 ps at sign-off, so a 45 ps margin
there would give back little or miss at sign-off, and the later repairs
would size cells up again. A threshold swap keeps a cell's footprint and
pins (the kit's views differ only in the threshold layer), so only the
nets of resized cells are routed again.
