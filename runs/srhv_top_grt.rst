Top placed and routed again after the first whole sign-off run
==============================================================

Runs ``srhv_i``, ``srhv_j`` and ``srhv_k`` (``build/srhv_i``, ``build/srhv_j``,
``build/srhv_k``) take the top's synthesis of run ``srhv_clock`` through the floorplan,
placement, clock tree and global route again, with fixes for the causes that the first
whole sign-off run found (run ``srhv_top_route``). Each was judged at global route.
Placement and the tree ran with eight threads (``srhv_k``'s tree with seven), global route
with eight (``srhv_k`` seven).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - cause, from run ``srhv_top_route``
     - fix
   * - 1,933 of the 2,031 detailed-route violations lay at x above 500 um, y 75 to 125 um:
       the egress fence spanned the spine's whole height and pushed the last column's
       AND-OR gates for lanes 6 and 7 into the 6 um strip of port buffers
     - the egress fence leaves 12 um free along both edges of the spine (32 x 74.8 um in
       place of 32 x 97.1 um; it held 932 um2 of cells in 3,100 um2)
   * - a select-tree net of 97 AND-OR gates in 40 x 13 um read 178 ps of slew placed and
       522 ps on global-route parasitics; 1,043 such pins missed the 320 ps limit routed
     - ``set_max_fanout 32`` before ``repair_design`` in placement
   * - the west column's select registers shared a clock leaf with sinks 100 um east; its
       buffer stood 140 um from them (251 ps clock slew at TT, at most 60)
     - ``repair_clock_nets -max_wire_length 100`` right after the tree
   * - result registers aimed 18 ps after the mean at FF came 37 ps after it at SS placed
       and up to 86 ps routed (at most 50)
     - the result registers are aimed 5 ps before the mean at SS
   * - scan chain 34 ended on ``u_counters.snapshot_value[6]``, unreset and clocked only on
       a snapshot, so ``scan_out[34]`` was unknown after reset
     - each chain ends on a synchronously reset register on the free clock
       (``u_ingress.lane_valid[0]``, ``u_sync.cmd_start``, ``u_command.tbl_wr_valid``,
       ``u_return.res_valid``, and ``u_sync.busy_last`` on the APB chain)

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what else changed
     - hold buffers after the tree (west of x = 25 um)
     - setup / hold after the tree, ps
     - overflow after 20 passes
     - setup / hold on global-route parasitics, ps
   * - ``srhv_clock`` (before)
     - none
     - 1,383 (993)
     - +4.7 / +8.7
     - 3,119
     - -193.7 / -37.2
   * - ``srhv_i``
     - also a 20% slew and capacitance margin in placement, sink clusters at most 60 um
       across, input registers aimed 25 ps early at SS
     - 1,831 (1,401)
     - +10.0 / +7.6
     - 19,944
     - -1,664.4 / -138.7
   * - ``srhv_j``
     - no margin, default clusters, input registers 22 ps early at FF as before
     - 1,822 (1,357)
     - +1.2 / +9.0
     - 12,783
     - -1,934.7 / -791.5
   * - ``srhv_k``
     - as ``srhv_j``, and an earlier clock net for the ingress gate is looked for within
       80 um when none lies within 30 um
     - 1,611 (1,144)
     - +1.8 / +8.3
     - 9
     - -158.7 / -143.0

In ``srhv_i`` the margin found 1,431 slew misses in placement (228 without) and added
4,422 buffers, none on the select trees. In ``srhv_i`` and ``srhv_j`` the ingress gate found
no earlier clock net within 30 um and stayed 5 to 10 ps after the mean, in place of about
20 ps before it, so hold on the header inputs took about 400 more buffers at the west end,
beside the ingress fence. Global routing then overflowed by 18,000 (``srhv_i``) and 11,400
(``srhv_j``) west of x = 25 um, and the ingress registers' clock leaves detoured: in
``srhv_j`` one of them read 2,051 ps of slew at a register's clock pin::

   2051.3    0.0 1332.6 ^ u_ingress.lane_data[340]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                            -1934.7   slack (VIOLATED)

In ``srhv_k`` the gate moved to a net within 80 um (278.1 to 263.8 ps at FF), 200 fewer hold
buffers went to the west end, and global route ended with an overflow of 9, in 14 min 36 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          9990540       4054417           40.58%             3 /  0 /  9

The east end, which held 3,119 overflow before, has one. On global-route parasitics
``srhv_k`` misses setup by 158.7 ps (TNS -8,934.6 ps, against -65,272.0 before), on the
reset tree from ``u_sync.core_rst_n`` and on ``apb_presetn`` to ``u_sync.apb_count``, and
hold by 143.0 ps (TNS -36,693.3 ps), in the egress fence between the counters' gated trees
and the result registers, where the shift links (QN into SI) run. The ECO stage repairs
both on extracted parasitics.

The ingress gate still lies about 4 ps before the mean at FF, not 22: moving the ingress
group, a third of the top's registers, moves the mean with it.

Detailed route of ``srhv_k``
----------------------------

``make top-route`` with seven threads took 50 min. Six search-and-repair passes left 1,285
violations, against 2,031 in run ``srhv_top_route``:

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
   * - ``srhv_top_route``
     - 40,522
     - 14,015
     - 9,156
     - 3,389
     - 2,468
     - 2,198
     - 2,031
   * - ``srhv_k``
     - 30,495
     - 10,446
     - 8,758
     - 2,474
     - 1,563
     - 1,320
     - 1,285

The east end, where 1,933 lay before, keeps 3. The rest lie at the west end beside the
ingress fence (606 at x 0 to 50 um, y 100 to 125 um; 419 at y 175 to 200 um) and 218 at
x 450 to 500 um, y 150 to 175 um. Kinds: 544 end-of-line keep-out, 388 shorts, 136 metal
spacing, 120 end-of-line spacing, 79 cut spacing, 18 cut shorts. The picture
(``runs/srhv_route_k.png``, drawn by ``flow/lane/picture.tcl`` from
``build/srhv_k/5_2_route.odb``) shows the egress fence (grey) at the east end with the free
rows along both spine edges.

.. image:: srhv_route_k.png
   :alt: routed top of run srhv_k before the ECO stage

The project's checks on the routed netlist
------------------------------------------

Run on ``build/srhv_k/5_2_route.odb`` with the signed-off lane
(``make xcheck scan-shift bist-netlist flat-timing check-targets
CHECK_TOP_ODB=build/srhv_k/5_2_route.odb CHECKS_DIR=build/checks_k``):

- ``xcheck``: PASS on the RTL and on the netlists; no ``scan_out`` bit is unknown after
  reset (``scan_out[34]`` was, in run ``srhv_top_route``).
- ``scan-shift``: PASS, 37 chains at the top and 4 in the lane. Its first run read the chain
  list of ``build/srhv`` (another build) and reported 3 chains wrong; the script now takes
  the list from the database's own folder.
- ``bist-netlist``: PASS, good macros pass and a stuck bit fails lane 5 only.
- ``flat-timing``: FAIL. Setup -130.4 ps at SS in func (``u_sync.cmd_select[1]`` to the
  counters' clock gates), hold -191.9 ps at SS and -101.5 ps at FF, between the counters'
  gated clock trees in the egress fence (``u_counters.g_counter[7].count[30]`` to
  ``u_counters.g_counter[17].count[3]``); shift -117.6 ps at SS on ``apb_presetn`` to
  ``u_sync.apb_count``, hold -17.2 ps at FF in shift::

     FAIL flat timing func ss: setup WNS -130.414 TNS -6225.005, hold WNS -191.941 TNS -50150.891 ps
     FAIL flat timing func ff: setup WNS 146.724 TNS 0.000, hold WNS -101.533 TNS -40448.457 ps
     FAIL flat timing shift ss: setup WNS -117.588 TNS -2820.704, hold WNS 30.910 TNS 0.000 ps
     FAIL flat timing shift ff: setup WNS 193.200 TNS 0.000, hold WNS -17.153 TNS -38.339 ps

- ``check-targets``: channels 11.664 um, SLVT 8.9% in all (22.8% of the top's own cells),
  layers within M1 to M6 and M1 to M7, lane utilization 52.83% pass. Nine top nets still
  cross a lane on M3 (40 on M6 before). Port-register clock arrival fails: routed, the
  ingress registers come up to 58 ps before the mean at SS and the result registers 46 ps
  after it on average and up to 80 ps; lane 5's registers that the top launches reach 166 ps
  before the mean. Aimed on placement parasitics, the offsets do not hold once the clock
  nets are routed::

     FAIL clock arrival at the spine registers at ss: 452.6 to 698.7 ps against the top's mean of 618.6 ps,
          worst 166.0 ps off (g_lane[5].u_lane/top_launch), at most 50.0 ps

The ECO stage
-------------

``make top-gds`` with fourteen threads ran the extraction and the ECO stage. Routed and
extracted, ``srhv_k`` read::

   ECO: routed top has setup -149.1 ps, hold -191.9 ps, 896 slew and 0 capacitance misses

``repair_clock_nets`` added 15 buffers on 12 nets, ``repair_design`` 492 buffers on 493
nets, and setup repair ended at -79.7 ps with 9 endpoints left; hold repair found 1,352
endpoints. ``global_route -end_incremental`` then ran on one thread for over an hour
without ending, and the stage was stopped before its detailed route (see below), so run
``srhv_k`` has no final database or GDS.

The ECO of the earlier database (``build/srhv_g``, scripts of commit 6058014) was also run
with eight threads while ``srhv_k`` routed: its repair brought setup from -310.0 to
-64.6 ps and hold from -27.9 to +5.0 ps (819 slew buffers, 550 hold buffers), and its
detailed route went from 55,203 violations at pass 0 to 13,246 at pass 1. It was stopped
there to give ``srhv_k`` the cores.
