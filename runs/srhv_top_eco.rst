Top ECO, final database and GDS, second whole sign-off run
===========================================================

Run ``srhv_k_full`` (``build/srhv_k_full``) takes the routed and extracted top of run
``srhv_k`` (see the record of run ``srhv_top_grt``) through the ECO, final and GDS stages
of ``make top-gds`` with the scripts of commit 7974a73, with seven threads. The routed
database and its parasitics are those of ``srhv_k``, hard-linked; every later file is the
run's own. ``build/srhv`` points to it, and sign-off and the project's checks read it.

The ECO stage
-------------

Commit 8d438b5's ECO stage repaired on the extracted parasitics and then called
``global_route -end_incremental``, which had not ended after an hour on one thread. The
same stage with ``-congestion_iterations 3`` was run once more on ``srhv_k`` beside
``srhv_k_full``: 50 minutes in, a stack trace still showed it in the maze passes of
``endIncremental``, and it was stopped. Without incremental routing, repair took under ten
minutes, so the stage now routes the whole top again after repair, with the route stage's
layer adjustments and 20 congestion passes, then six detailed-route passes.

From the stage's log::

   ECO: routed top has setup -149.1 ps, hold -191.9 ps, 896 slew and 0 capacitance misses
   ECO: u_counters.g_counter[17].u_gate.u_icg at 417.6 ps of clock slew, now ICGx4
   ECO: 11 clock gates resized
   [INFO RSZ-0048] Inserted 15 buffers in 12 nets.
   [INFO RSZ-0038] Inserted 492 buffers in 493 nets.
   [INFO RSZ-0051] Resized 249 instances: 77 up, 1 up match, 0 down, 171 VT
   [INFO RSZ-0046] Found 1298 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4169 hold buffers.
   ECO: wires of 34769 nets removed, the top is routed again
   Total          9990540       4084522           40.88%             5 /  0 / 130
   [INFO DRT-0267] cpu time = 05:18:43, elapsed time = 00:57:50, memory = 13795.03 (MB), peak = 14948.75 (MB)
   ECO route: 2109 violations left

Counter 17's clock gate (ICGx1) drove its gated tree's root buffer, 12 um away, over
137.6 um of wire that the detailed router had taken round a crowded spot; its tree came
300 ps after its neighbours' and the scan links between them missed hold by 191.9 ps.
Eleven gates over 60 ps of output slew became ICGx4, and hold repair then started at
-112.8 ps in place of -191.9 ps.

Setup repair ended at -60.6 ps (7 endpoints, the ingress valid registers). Detailed
routing went 11,738, 10,319, 4,021, 2,829 and 2,109 violations after passes 1 to 6
(``srhv_k``: 10,446 to 1,285). Of the 2,109, 843 lie in the west 10 um and 1,221 at
x = 470 to 480 um, y = 140 to 190 um, at the egress fence's west edge, where the hold
buffers of the result register gathered (``srhv_k``: 221 there).

Final timing
------------

The final stage extracts the routed top and reports at the flow's two corners::

   worst slack max -593.2
   worst slack min -26.1
   tns max -237976.0
   tns min -836.0

The worst setup path is the return chain from the west column's select register to
``u_return.res_result[27]``: it runs through three ``HB1xp67`` cells that ``repair_design``
had inserted as long-wire repeaters (``u_return.g_column[1].u_column/wire6143`` and
others) at 250 to 510 ps of slew. The ECO had freed the hold cells for every repair, and
``repair_design`` took them for 383 of its repeaters; new nets had no parasitics during
repair (EST-0027), so their delay showed only once the top was routed again. The stage
now frees the hold cells for hold repair alone (``flow/top/eco.tcl``, after commit
7974a73; not yet run on this database).

Layout picture: ``runs/srhv_final.png`` (the final database, written by
``flow/lane/picture.tcl``).

Sign-off
--------

``signoff run signoff/srhv.toml -j 8`` on ``build/srhv`` (pointing to
``build/srhv_k_full``), with the pending list of commit 7974a73, took 89 minutes. Its
verdict and failing items, shortened::

   OPEN  lvs          6 of 7 items passed, 2421 s
         fail shorts: 207 shorts: VDD to _01009_ to _01118_ to _01147_, VSS to _00721_ to _00855_ to _01390_, hdr_data[775] to hdr_meta[42], ...
   OPEN  electrical   1 of 19 items passed, 2913 s
         fail slew/func/SS: 871 pins over; worst output1756/A 0.7356 ns (at most 0.32), ...
         fail capacitance/func/SS: 36 pins over; worst wire6249/Y 36.89 fF (at most 23.04), ...
   OPEN  slack        27 of 45 items passed, 2914 s
         fail setup/func/SS: -0.59321 ns (at least 0), u_return.g_column[0].u_column/select[1]$_SDFF_PN0_/QN to u_return.res_result[27]$_DFF_P_/D; 1384 of 16475 endpoints miss, by 236.8 ns in all
         fail output_setup/func/SS: -0.17077 ns (at least 0), u_return.res_result[570]$_DFF_P_/QN to res_data[570]; 10 of 1192 endpoints miss
         fail hold/func/SS: -0.011755 ns (at least 0), u_sync.u_core_reset_sync.u_stage2/QN to u_sync.cmd_row[55]$_DFF_P_/SI; 5 of 16286 endpoints miss
         fail hold/func/FF: -0.026117 ns (at least 0), u_ingress.lane_valid[2]$_SDFF_PN0_/QN to g_lane[2].u_lane/in_valid; 132 of 16286 endpoints miss
         fail setup/shift/SS: -0.055213 ns (at least 0), apb_presetn to u_sync.apb_count[4]$_SDFF_PN0_/D; 27 of 16473 endpoints miss
   PASS  ir           2 of 2 items passed, 3835 s
   OPEN  drc          3 of 13 items passed, 4619 s
         fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' at (476.35, 166.91) in srhv, ...
   OPEN  clocks       15 of 24 items passed, 4728 s
         fail port_skew/func/SS/clk: 0.11226 ns (at most 0.05), u_ingress.lane_valid[2]$_SDFF_PN0_/CLK at 0.4897, mean 0.602; 11 of 2222 port registers over
         fail slew/func/TT: 88.805 ps (at most 60), u_return.g_column[2].u_column/select[0]$_SDFF_PN0_/CLK; 19 of 3301 pins over
   OPEN  routing      4 of 36 items passed, 5351 s
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row srhv:levels: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL srhv (not signed off): 22 passed; failed: levels; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The levels check itself passed (the lane signed off); its pending row was removed, and
each other row was brought to this run's figures. IR drop read 1.5914% on VSS and 1.5719%
on VDD (at most 1.76), 159.5 mW on the workload at TT; the map is ``runs/srhv_ir.png``.

Project checks
--------------

``make -k xcheck scan-shift bist-netlist flat-timing check-targets CHECKS_DIR=build/checks_kfull``
on the final databases of the lane and of this run::

   xcheck netlist: PASS
   scan_shift lane: PASS
   SCAN PASS: 37 chains
   bist_netlist good: PASS: BIST_FAIL 00000000, stuck macros 0
   bist_netlist stuck: PASS: BIST_FAIL 00000020, stuck macros 1
   FAIL flat timing func ss: setup WNS -593.208 TNS -238495.484, hold WNS -24.156 TNS -78.710 ps, 0 loaded nets without parasitics (extracted)
   FAIL flat timing shift ss: setup WNS -55.213 TNS -391.612, hold WNS -24.156 TNS -33.506 ps, 0 loaded nets without parasitics (extracted)
   FAIL flat timing func ff: setup WNS -24.343 TNS -48.218, hold WNS -42.133 TNS -2900.200 ps, 0 loaded nets without parasitics (extracted)
   FAIL flat timing shift ff: setup WNS 222.966 TNS 0.000, hold WNS -42.133 TNS -232.885 ps, 0 loaded nets without parasitics (extracted)
   PASS widest of 6 channels between lanes 11.664 um (at most 12 um)
   PASS SLVT share total with 8 lanes 8.7% (16281 of 186686 cells, at most 32%)
   FAIL clock arrival at the spine registers at ss: 449.3 to 691.0 ps against the top's mean of 602.0 ps, worst 152.7 ps off (g_lane[5].u_lane/top_launch), at most 50.0 ps
   FAIL clock arrival at the spine registers at ff: 270.2 to 425.2 ps against the top's mean of 363.8 ps, worst 93.6 ps off (g_lane[5].u_lane/top_launch), at most 50.0 ps
   FAIL top signal routing over the lanes on M7 only (7 nets on other layers over a lane: net7 on M3, net39 on M3, net1153 on M3)
   PASS lane utilization at the floorplan 52.83% (53% +-0.5)

The four-state check now passes on the final database: each top chain ends on a reset
register (it failed on the database of run ``srhv_top_route``).

Run srhv_l: the ingress fence moved
-----------------------------------

Of the 1,285 violations that detailed routing left in run ``srhv_k``, 1,061 lay in the
west 10 um (516 at y = 110 to 120 um, 434 at y = 170 to 190 um): shorts and end-of-line
keep-outs on M2 to M4 among the header buffers. The 3 um strip between the die edge and
the ingress fence held 28 um2 of cells in each 30 um2 slice of 10 um (``4_cts.odb``: 331
header buffers, 163 hold buffers, 51 spine repeaters and 34 of the first column's AND-OR
gates for the pins of lanes 0 and 1 in y = 110 to 130 um alone), the same crowding that
the egress fence's margins had cured at the east end.

Run ``srhv_l`` (``build/srhv_l``, the synthesis of ``srhv_k``) moves the ingress fence to
x = 6 um and keeps it 12 um off both edges of the spine (16 x 74.8 um, 1,089 instances),
with the other scripts of commit 7974a73 and seven threads, from the floorplan on:

.. list-table::
   :header-rows: 1

   * - stage
     - ``srhv_k``
     - ``srhv_l``
   * - tree: setup / hold (placement parasitics)
     - +1.8 / +8.3 ps
     - -0.8 / +8.8 ps
   * - global route: overflow after 20 passes
     - 9
     - 0 (7 min 46 s)
   * - global route parasitics: setup / hold
     - -158.7 / -143.0 ps
     - -125.9 / -32.7 ps
   * - detailed route, violations after passes 0 to 6
     - 30,495, 10,446, 8,758, 2,474, 1,563, 1,320, 1,285
     - 31,564, 9,065, 7,653, 1,183, 343, 103, 44 (50 min)
   * - routed and extracted, at the start of the ECO
     - setup -149.1, hold -191.9 ps, 896 slew misses
     - setup -153.9, hold -41.0 ps, 1,002 slew misses

Of the 44 violations left, 18 lie at x = 20 to 30 um, y = 170 to 180 um, 10 in the west
10 um and 12 at the east end. The stage's log was cut short by a second ``make`` that was
started on the same build while the stage wrote its database and was stopped within
seconds; the log in the build folder was rebuilt from the first ``make``'s output, and the
database is the first one's.

In ``srhv_l``'s ECO (hold cells freed for hold repair alone), one clock gate was resized,
setup repair ended at -39.7 ps (50 endpoints) and hold repair took 1,985 buffers
(``srhv_k_full``: 4,169).

Clock estimate against the routed tree
--------------------------------------

Mean rising clock arrival at SS on ``srhv_l``'s routed database, extracted and with the
tree stage's estimate (``set_wire_rc -clock -layer M5``) and others, over 64 registers of
each group::

   extracted      mean  606.9  res  618.9  ingress  597.6  counters  569.8  select  537.9  lane pins  285.2
   place M5       mean  563.9  res  569.2  ingress  559.7  counters  550.6  select  547.0  lane pins  287.4
   place M4       mean  585.2  res  589.6  ingress  583.9  counters  567.9  select  558.8  lane pins  304.4
   place M3       mean  590.4  res  588.5  ingress  593.0  counters  568.1  select  550.6  lane pins  335.5

The lane trunk's estimate holds (285.2 against 287.4 ps), but the register tree comes
43 ps later routed than the tree stage reckoned, so the lanes' flops, aimed at the mean,
run early against the top's registers. No setting of one layer matches both; this is
recorded for the tree stage and not yet acted on.

Run srhv_l: ECO, final database and GDS
---------------------------------------

``make top-gds`` on ``build/srhv_l`` with the scripts of commit 91a9c7b (the ECO's hold
cells freed for hold repair alone) and seven threads. The ECO's global route overflowed
by 0 (8 min 34 s), and detailed routing left 31,914, 9,270, 8,368, 1,692, 641, 260 and
132 violations after passes 0 to 6 (49 min); 41 of the 132 lie at x = 470 to 480 um,
y = 130 to 140 um, and 44 at x = 20 to 30 um, y = 110 to 130 um. No ``HB1xp67`` repeater
is left in the final netlist. The final stage read::

   worst slack max -303.8
   worst slack min -67.7
   tns max -119762.0
   tns min -1448.8

The worst setup path is again the return chain from the west column's select register
to ``u_return.res_result[741]``: each column's AO221 drives 25 to 30 fF of wire, 120 to
175 ps a stage, and the hold buffer that repair put on the result register's input
(``hold6973``, HB4xp67) takes 189 ps at 233 ps of slew once the top is routed again.
Hold repair found 1,112 endpoints, the worst (-62.9 ps) on ``u_return.res_result[182]``,
which a lane's output feeds; the result registers' tree arrives after the lanes' launch
(see the clock estimate above).

Run srhv_l: partial sign-off
----------------------------

With ``build/srhv`` pointed to ``build/srhv_l``,
``signoff run signoff/srhv.toml --only lvs,routing,slack,clocks,electrical --out build/signoff_l -j 15``
(SIGNOFF PARTIAL is no sign-off). Three groups ended within the hour that the run was given::

   OPEN  lvs          6 of 7 items passed, 980 s
         fail shorts: 19 shorts: hdr_data[880] to hdr_data[882], net7962 to spine_net_376_2, _00727_ to u_return.chain[309], ... and 14 more
   OPEN  electrical   10 of 19 items passed, 2160 s
         fail slew/func/SS: 430 pins over; worst output1599/A 0.6044 ns (at most 0.32), output1447/A 0.595 ns (at most 0.32)
         fail slew/func/TT: 124 pins over; worst spine_rep_383_3/A 0.4786 ns (at most 0.32)
   OPEN  slack        31 of 45 items passed, 2161 s
         fail setup/func/SS: -0.30378 ns (at least 0), u_return.g_column[0].u_column/select[1]$_SDFF_PN0_/QN to u_return.res_result[741]$_DFF_P_/D; 1385 of 16475 endpoints miss, by 117.2 ns in all
         fail hold/func/SS: -0.067686 ns (at least 0), u_counters.g_counter[2].count[19]$_SDFFE_PP0P_/QN to u_counters.g_counter[3].count[11]$_SDFFE_PP0P_/SI; 29 of 16286 endpoints miss
         fail hold/func/FF: -0.062671 ns (at least 0), u_counters.g_counter[2].count[19]$_SDFFE_PP0P_/QN to u_counters.g_counter[3].count[11]$_SDFFE_PP0P_/SI; 82 of 16286 endpoints miss
         fail setup/shift/SS: -0.13063 ns (at least 0), apb_presetn to u_sync.apb_count[13]$_SDFF_PN0_/D; 31 of 16473 endpoints miss

The clocks and routing groups had not ended after an hour and were stopped with the run,
so they have no figure for ``srhv_l``. Against ``srhv_k_full``: 19 shorts in place of 207,
430 slew misses at SS in place of 871 (no capacitance miss left), setup -303.8 in place of
-593.2 ps, hold -67.7 ps at SS (a scan link between two counters' gated trees) against
-26.1 ps at FF. ``signoff/pending`` keeps run ``srhv_top_eco``'s figures, the last whole
run.
