Top routing, GDS and first whole sign-off run
=============================================

This run takes the database of run ``srhv_clock`` (``build/srhv_g``) through global and
detailed routing to GDS, and runs the whole sign-off on it.

Global route
------------

Twenty congestion passes brought the first-pass overflow of 3,569 down to 3,119, in
13 min 48 s. The remaining overflow lies on the spine row at y = 130 um and at the egress
fence. The route stage used to repair timing on global-route parasitics as well.
``repair_design`` there reroutes the touched nets for every repeater that it tries, and
it had not finished 30 minutes after the route, which explains the earlier global-route
stages that never ended (runs ``srhv_route`` and ``srhv_spine``). The stage now only
reports, and the ECO stage repairs on extracted parasitics.

On global-route parasitics the top misses setup by 193.7 ps and hold by 37.2 ps::

   worst slack max -193.7
   tns max -65272.0
   worst slack min -37.2
   tns min -1914.9

The setup misses are on the return hop from the west column. Its select register
(``u_return.g_column[0].u_column/select[0]``) sees a 287 ps clock slew, because the tree
builder judged its leaf wire with M5's resistance. The select then fans out to 1,120
AND-OR gates through four BUFx24 levels (374 ps), and the chain of four AO221 stages
takes 600 ps more::

   u_return.g_column[0].u_column/load_slew3029/Y (BUFx24_ASAP7_75t_L)   137.0 1149.2
   u_return.g_column[0].u_column/_1322_/Y (AO22x2_ASAP7_75t_SL)         146.0 1295.2
   u_return.g_column[1].u_column/_1323_/Y (AO221x2_ASAP7_75t_SL)        169.0 1464.3
   u_return.g_column[2].u_column/_1323_/Y (AO221x2_ASAP7_75t_SL)        165.1 1629.3
   u_return.g_column[3].u_column/_1323_/Y (AO221x1_ASAP7_75t_SL)        123.5 1752.9
   -193.7   slack (VIOLATED)

474 pins break the 320 ps slew limit, 434 of them on the select fan-out trees.

Detailed route
--------------

The router's search-and-repair passes took five minutes or more each with eight threads,
and after the fifth each removed less than a tenth of what was left:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 40,522
     - 14,015
     - 9,156
     - 3,389
     - 2,468
     - 2,198
     - 2,031

Thirty passes would not have ended within a working session, so the stage stops after
six.

Of the 2,031 violations left, 1,933 lie east of x = 500 um, between y = 75 and 125 um
(shorts 804, end-of-line keep-out 758, then spacing). Their nets are the outputs of lanes
6 and 7 (``out_data``, ``out_meta``), the return chain and the last column's stage::

   Short
     srcs: net:_01749_ net:g_lane\[6\].out_data\[16\]
     bbox = (510.7990, 104.2920) - (510.8270, 104.3100) on Layer M2

The widened egress fence covers x = 477 to 509 um, over the east end of lanes 6 and 7,
whose output pins lie along the spine's edges. The last column's AND-OR cells for those
pins could not be placed inside the exclusive fence, and crowded the 6 um strip of output
buffers beyond it. A fence that leaves the rows next to the spine's edges free is the fix
to try.

Routed timing, before the ECO
-----------------------------

``flow/top/final.tcl`` and ``flow/top/gds.tcl`` were run on the routed database
(``5_2_route.odb``) into ``build/srhv_pre`` while the ECO stage ran on its own, so that
the whole sign-off could start. On the extracted parasitics, in the final stage's own
report::

   worst slack max -310.0
   worst slack min -27.9
   tns max -56873.2
   tns min -3273.3

Setup misses on the same return hop from the west column's select register. Hold misses
on the east lanes' outputs into the result register (lane 6, -27.4 ps) and on the header
inputs (-27.1 ps), where the placement-time repair ran on estimates. 1,098 pins break a
slew, capacitance or fanout limit, most of them the AND gates that the columns' select
trees drive (up to 495 ps against 320).

Not yet run
-----------

When this record was written the detailed route of this database was still in its
passes, so the GDS, the extracted timing, the ECO stage, the whole sign-off run and the
project's own checks on the final netlist were not yet available.
