Run 35: the held verdict port, session lifetimes and chain 0's shift constraints
================================================================================

The RTL mends four defects in one pass. With one verdict port never ready,
results of that port waited in resources that the other port needs too, so
the other port stopped: a port 1 descriptor paired with a held port 0
descriptor of its set, a second pass waiting in a slice's recirculation lane
for result-queue room of its port, and a park waiting in the slice's single
recirculation result entry for verdict-queue room. Every in-window packet set
``last_seen``, against RFC 6146 section 3.5.2.2. The shift constraints timed
chain 0's scan ports on ``clk``. The fixes, the review of the new
recirculation (design review rows V1 and V2) and the tests are in the commits
from 96e163a to debc340; the specification, the interface specification, the
design review table and both protocol models follow them.

Synthesis
---------

The recirculation now reserves a place for every result that the
recirculation unit can be sent: a verdict queue of ``SLICES + 9`` entries a
port, a second-pass queue of 16, two result entries a slice, hairpin credits
of each port and a pending slot for each slice and port. Synthesized with the
slice views left out (``SLICE_VIEWS=``):

.. list-table::
   :header-rows: 1

   * - Level
     - 7f72c5a
     - 3af3dc9
   * - top cells, area
     - 82,055, 16,194.6 um2
     - 100,032, 19,599.2 um2
   * - slice cells (flow, with its views)
     - 12,103 (sign-off's count, run 34)
     - 12,143 (sign-off's count)

Bench runs on the simulator at seed 0, 7f72c5a against 3af3dc9: the workload
gives 1,942 verdicts per 1,000 cycles in both and the latency run 15 cycles in
both. The virus run takes 6,000 descriptors and 1,561 second passes in 5,000
cycles (6,462 and 1,660 before) and the all-hairpin recirculation run 976
second passes in 4,000 cycles (1,621 before), because each hairpin now sends
two results through the recirculation unit's single input.

Run 35a: a trial layout of c9b630d
----------------------------------

A clean clone of c9b630d (before the result entries were split by kind) was
laid out and timed with ``signoff run --only slack,electrical`` at both
levels. The slice passed (setup +54.1 ps, hold +13.3 ps). The top read setup
+24.0 ps at SS, inside the crossbar, and hold -4.7 ps at FF on 125 input-port
endpoints in both modes::

    fail hold/func/FF: -0.004709 ns (at least 0), desc0_data[66] to u_ingress.g_lane[0].u_first.g_group[1].bits[2]$_DFF_P_/D; 125 of 99218 endpoints miss

The route stage had left no endpoint under 5 ps of hold. Port delays count
from the register clock pin nearest the mean clock arrival, which the sign-off
helper picks. In the router's session it picks another pin among near-ties
(``u_crossbar.g_slice[0].g_new[0]...bits[0]`` against sign-off's
``u_crossbar.g_slice[4].g_new[0]...bits[54]``, both 447.2 ps mean at FF),
whose early arrival lies at least 10 ps later, the margin to which the route
stage repairs hold. The same cause set the hand-off check's FF setup 1.55 ps
off in run 34.

Fix (3e2fe67): the top's ECO stage writes the constraints of FF and of SS
with the hand-off script in an OpenROAD session, as sign-off's timer reads
them, applies their port delays, buffers every endpoint under 5 ps of hold at
FF, and runs its setup threshold pass with the SS delays. The hand-off script
itself now runs in that session too (d4f1af0). Run 35b, the new ECO stage on
run 35a's routed database: 271 hold buffers, then setup +16.1 ps and hold
+3.4 ps in ``signoff run --only slack``.

Run 35: the whole sign-off of 3af3dc9
-------------------------------------

A clean clone of adceede built both levels with ``make nat_top-final
nat_slice-abstract THREADS=8``; after ``git pull`` to 3af3dc9 only the ECO
stage and what follows it ran again (no endpoint under 5 ps with sign-off's
FF pins, worst setup +31.6 ps in the stage). ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` then ran::

    SIGNOFF PASS nat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   12 of 13 items passed, 1591 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_arvalid

The top's setup was +31.7 ps at SS (``u_crossbar.g_slice[4].u_recirc_queue``)
and its hold +11.2 ps at FF, its IR drop 0.99% (VDD) and 0.97% (VSS). The
slice's IR drop was 0.98% and 0.77%, against 0.56% for release 1.0's slice.

``cfg_arvalid``: the route stage's power recovery took out a hold buffer
whose input was the port's net, and the AND5 behind it moved onto the port.
Fix (28c5d8e): the recovery keeps a hold buffer on an input port's net.

Slice drop: the drop sat at the SRAM clock buffers (``BUFx12f``, two macro
clock pins each, switching every cycle) in the channels' top rows. The M6
straps' 5.4 um pitch ended 5 um below the core's top edge, so those rows were
fed through the thin M5 straps alone, and a buffer 3 um from an M5 strap fed
its current along the rails. Down the channel beside
``clkbuf_leaf_10_clk_macro`` the worst drop a row was::

    y (um)   125   126   127   128   129   130
    mV      0.04  0.17  0.43  0.69  0.95  6.85

The project's clock-buffer script, run by hand on the two levels' IR results,
failed::

    FAIL clock/VDD/nat_slice    2.46% at g_slice[5].u_slice/clkbuf_leaf_10_clk_macro (6.85 mV in the slice, 6.93 mV at its pins), at most 2%; 18 cells over
    FAIL clock/VSS/nat_slice    2.18% at g_slice[1].u_slice/clkbuf_leaf_10_clk_macro (5.41 mV in the slice, 6.81 mV at its pins), at most 2%; 5 cells over

Fix (4d3c692): one more pair of M6 straps along the top edge, and each SRAM
clock buffer that fits stands centred under a VDD and VSS pair of M5 straps.
Run 35c, a trial of the slice from its grid on with both changes: sign-off's
IR check 0.45% and 0.55%, setup +56.4 ps, hold +13.7 ps; with run 35's top
drops the clock-buffer script passed at 1.80% (VDD) and 1.90% (VSS), the worst
at ``clkbuf_leaf_10_clk_macro``, one of four buffers whose channel has no
strap pair clear of the macros' halos.

Run 35 went on to the top's remaining checks, but ``make signoff`` stops at
the top's failure, so the project's scripts and the hand-off views did not
run on it. Run 36 builds both levels again with the three fixes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (c295071)
     - Run 35a (trial)
     - Run 35 (3af3dc9)
   * - slice setup, hold
     - +59.9, +7.0 ps (release 1.0's slice)
     - +54.1, +13.3 ps
     - +54.1, +13.3 ps
   * - top setup (SS), hold (FF)
     - +44.9, +12.0 ps
     - +24.0, -4.7 ps
     - +31.7, +11.2 ps
   * - slice IR, VDD and VSS
     - 0.56% (release 1.0)
     - not run
     - 0.98%, 0.77%
   * - top IR, VDD and VSS
     - 0.99%, 0.97%
     - not run
     - 0.99%, 0.97%
   * - top electrical
     - pass
     - pass
     - fail (``cfg_arvalid``)

Not run on these layouts: flat timing, skew, SLVT share, grid estimate,
scan shift with the routed slices, the four-state reset run and the hand-off
views.
