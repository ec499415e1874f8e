Top floorplan and first placement
=================================

The top places the eight slices in two rows of four, all R0, with channels of
11.88 um in both directions, above a band that holds the ingress lanes, the
crossbar, the recirculation unit, and the registers and reset logic at its
west end. The die is 886.0 by 378.8 um. Rows exist only in the band and in the
channel between the slice rows. That channel is blocked while the cells are
spread and then takes the repeaters of the north row's pins.

The band's height was chosen from its horizontal routing. About 2,960 nets
cross the cut between the second and third slice columns, and M2, M4 and M6
give about 36 usable tracks per micron of height there, so the band needs at
least 82 um. The trial placements below were run in a scratch tree on the top
RTL as it stood before its first commit, with a trial slice view.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global route
   * - cells allowed in every channel
     - -623
     - -1.92e6
     - 4% of the die over capacity
   * - placement regions for each slice column
     - -2,716
     - -2.9e7
     - 19.5% over
   * - registers fixed under the slice pins
     - -184
     - -875,000
     - 0.5% over
   * - band of 85 um
     - -214
     - -14,300
     - routed
   * - band of 100 um, channel rows for repeaters only, density 0.6
     - not recorded
     - not recorded
     - 2.1% over
   * - the same at density 0.45 (adopted)
     - -75
     - -126
     - 0.0% over

The placer treats every region as exclusive, which is what made the region
trial so poor. The adopted floorplan was then run from the committed scripts
(3d0cdf1, RTL 257b825): placed WNS -29.9 ps and TNS -47.0 ps at SS with scan,
clock gates, 5% OCV and the specification's uncertainty, worst hold -3.2 ps
with ideal clocks, 74% of the core covered by slices and cells. The worst path
runs from a crossbar request register to slice 5 in the north row.

The early IR analysis of the bare top grid (scratch run, SS at 0.63 V, band
cells at activity 0.25, 57 mW at each slice's pins, 0.59 W in all) read at most
3.1 mV (VDD) and 3.6 mV (VSS) at the slice pins and 4.5 mV in the band away
from clock gates. The worst, 8.8 mV, sat at 189 clock gates that each still
drive about 240 flops before the clock tree. These figures are estimates and
do not rest on the specification's power-virus run. They are repeated after
the clock tree (the sign-off IR check of the next pass).
