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

.. image:: srhv_route.png

The picture was drawn by ``flow/lane/picture.tcl`` (the script behind
``make top-route-picture``) from ``build/srhv_pre/6_final.odb``, with the supply nets
hidden.

Whole sign-off run
------------------

``signoff run signoff/srhv.toml -j 11`` ran on the routed database before the ECO
(``build/srhv`` pointing at ``build/srhv_pre``), with power fed at the 810 bump points of
each rail. Every failure stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, bench, coverage, rtl, gatesim, placement, mutants
     - pass
   * - structure
     - fail: ``apb_paddr[1:0]`` unread. They are ignored by design, and an ``[[allow]]``
       entry with that reason was added after this run.
   * - lvs
     - fail: 37 shorts, one of them VDD to VSS, at the east end and the header pins
   * - grid, crossings, macros, power, parasitics, corners
     - pass
   * - drc
     - fail: 131 markers of 9 rules, at x = 509 to 514 um near y = 105 um
   * - ir
     - pass: worst drop 11.0 mV at TT (1.57% of 0.7 V), map ``runs/srhv_ir.png``
   * - electrical
     - fail: 1,043 pins over the 320 ps slew limit at SS, on the columns' select trees
   * - slack
     - fail: setup -310.0 ps (SS), hold -27.9 ps (SS and FF), output setup -101.5 ps
   * - clocks
     - fail: port skew 85.8 ps at SS on the result registers (1,308 of 2,221 port
       registers over 50 ps), clock slew 251.5 ps at TT on the west column's select
       register (47 pins over 60 ps)
   * - constrained, sdc
     - pass

::

   fail setup/func/SS: -0.31002 ns (at least 0), u_return.g_column[0].u_column/select[0]$_SDFF_PN0_/QN to u_return.res_result[201]$_DFF_P_/D
   fail hold/func/FF: -0.027391 ns (at least 0), g_lane[6].u_lane/out_data[85] to u_return.res_result[85]$_DFF_P_/D; 109 of 16286 endpoints miss
   fail slew/func/SS: 1043 pins over; worst u_return.g_column[1].u_column/_1495_/C 0.4946 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 3988 s

Exceptions pass. Routing fails 33 of its 37 rules (cut shorts on V2 to V4 and others,
at the same places), levels fails because the lane's sign-off report predates the
post-freeze change to ``rtl/top_return.sv``, and record fails because ``runs/signoff.csv``
has no row for the top. The verdict::

   SIGNOFF FAIL srhv (not signed off): 21 passed; failed: structure, routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

``make scan-shift xcheck bist-netlist flat-timing check-targets`` on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 37 chains at the top and 4 in the lane
   * - four-state, RTL and netlist
     - RTL pass. Netlist fail: ``scan_out[34]`` is unknown until the first counter
       snapshot, because chain 34 ends on ``u_counters.snapshot_value[6]``, which has no
       reset and is clocked only on a snapshot.
   * - BIST on the netlists
     - pass: every lane passes with good macros, and only lane 5 fails with bit 77 stuck
   * - flat timing
     - fail in every mode and corner: setup -310.0 ps and hold -47.7 ps at SS in func
   * - targets
     - pass: channels 11.664 um, SLVT 9.1%, lane utilization 52.83%, every signal net
       within its level's layers. Fail: result registers up to 94.4 ps after the mean at
       SS (mean 53 ps), and 40 top nets on M6 over a lane.

The result registers were aimed 18 ps after the mean at FF, which the clock stage read as
37 ps at SS, and routing added the rest. The flat run reads the lane's own flops within
12 ps of the mean.

Not run
-------

The ECO stage ran on three threads beside the sign-off run. After 78 minutes it was still
in the detailed route of its 2,951 changed nets, and it was stopped unfinished, so there is
no database after the ECO and no sign-off of one. The lane was not run again.
