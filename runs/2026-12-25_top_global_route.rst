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
