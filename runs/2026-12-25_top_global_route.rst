.. ============================================================================
.. 2026-12-25_top_global_route.rst : top global routing probe
.. ============================================================================

=========================================
Run record: top global routing probe
=========================================

The top after its clock tree (RTL of 99d34c7, 15:55) was given one pass of
global routing with congestion allowed (M2 to M7, the platform's 0.25
adjustment, clocks on M4 to M7, no extra congestion iterations), to judge
the routing before any detailed route. The stock global route of the RTL
of 4862628 had still been removing overflow after 40 minutes and was
stopped. The probe's summary is given below.

::

  Layer   Resources  Demand   Usage (%)  Max H / Max V / Total Overflow
  M2      1134137    895498   78.96%     18 /  1 / 305648
  M3      1519325    643191   42.33%      1 /  6 /  36269
  M4      1172330    831109   70.89%     17 /  1 / 186125
  M5      1121894    293015   26.12%      1 /  6 /  16056
  M6       740076    451433   61.00%     10 /  0 /  53378
  M7       727109     31808    4.37%      0 /  2 /    988
  Total   6414871   3146054   49.04%     47 / 16 / 598464

The overflow is horizontal (62,923 of the 76,736 units of overflow that the
congestion report lists by cell) and lies in the spine from 100 to 450 um,
worst between 300 and 350 um, just east of the keep-out where the hub
stands. Over the slices the top has only M7, which runs north to south, so
every east-west wire of the top must pass through the spine on M2, M4 and
M6. The spine of 48.06 um was sized from the cell area of the first
placement, not from this horizontal demand, and it carries about twice the
tracks that it has. Vertical layers are lightly used (M5 26 %, M7 4 %).

The top cannot be routed on this floorplan. The choices are a spine sized
from the horizontal wire demand (about twice as tall, which makes the 2:1
die about 650 x 325 um), less top logic (the storage that the
specification asks for is most of it), or both. Detailed routing was not
started.

1 A taller spine
================

The same top (RTL of 99d34c7, flow of 7d4ef8a) was placed again on a 2:1
die of 660.96 x 330.48 um, whose spine is 100.98 um high instead of 48.06,
with DIE_AREA and CORE_AREA given on make's command line. One pass of
global routing on each globally placed database (before repair, no
clock tree) is compared in the following table.

============  ==================  ==================
Figure        555.12 x 277.56 um  660.96 x 330.48 um
============  ==================  ==================
M2 usage      74.7 %              19.1 %
M4 usage      68.8 %              21.9 %
M6 usage      59.8 %              22.6 %
total usage   47.1 %              17.2 %
overflow      544,183             59,998
wire length   2,034,417 um        1,801,622 um
============  ==================  ==================

The grid's cells differ in size between the two dies, so the overflow
counts compare only roughly, but the usage of the horizontal layers falls
to a fifth of their capacity and the wire is shorter. The overflow that is
left is mostly on M3 and M4. The taller die does not change the slices,
the 12 um channels or the keep-out rule; it is the next floorplan to take
through the clock tree and a full global route.

After repair the taller die's placement ends at -392.4 ps with TNS -295.5
ns, against -222.7 ps and -462.5 ns on the 555.12 um die: the TNS falls by
a third, but port 1's request pins now feed its req_ready, follow and
leader registers from farther away (-392.4 to -350.3 ps), and the reset
of u_slice7 reads -205.6 ps. Placing each port's pin registers near its
pins is the change that this floorplan needs next.
