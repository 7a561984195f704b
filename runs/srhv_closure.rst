Top closure by class (runs srhv_m, srhv_n, srhv_o)
===================================================

Three top builds were made from commit ab3497c onwards, each from synthesis. ``srhv_m``
carries the fixes for the return chain, the lane edges, the reset constraints and the clock
aims, and overflowed at global route. ``srhv_n`` (commit 9f7cae8) adds a fence of its own
for the counters and is the build that went on to the ECO and sign-off. ``srhv_o`` is
``srhv_n`` at a placement density of 0.45 in place of 0.6 (commit 226f0c4 on branch
``density``), run beside it on four threads and stopped after global route. Each class
below gives its cause, its fix and the figures before and after.

Global route
------------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - extra passes
     - overflow
     - setup at GR (ps)
     - hold at GR (ps)
     - time to GR
   * - ``srhv_l``
     - before
     - 12
     - 0
     - -125.9
     - n/a
     - 8 min for the stage
   * - ``srhv_m``
     - select banks, chain repeaters, lane edge obstructions, clock aims
     - 20
     - 11,996
     - -596.2
     - -179.8
     - 52 min for the stage
   * - ``srhv_n``
     - ``srhv_m`` with a counters fence
     - 8
     - 0
     - -145.8 (reset bypass, flow SDC only), -84.8 on ``clk``
     - -2.9
     - 7 min
   * - ``srhv_o``
     - ``srhv_n`` at density 0.45
     - 20
     - 33
     - -210.5
     - -94.5
     - 27 min

In ``srhv_m`` every overflowed edge lay at x = 460 to 515 um. The counters had settled in
the egress fence's north half, next to the ``res_*`` pins, and the 20 um square at x = 480,
y = 160 um held 60% cells against 14% in ``srhv_l`` (``4_cts.odb``, cell area per 20 um
square)::

   srhv_l (480, 160) 14%  u_return.res_result 105, _N_ 52, hold 36, counters 23
   srhv_m (480, 160) 60%  _N_ 836, u_return.res_result 192, counters 175, hold 89
   srhv_m overflow by 20 um square: (480, 160) 2,499  (500, 160) 1,579  (460, 100) 1,504

With the counters in their own fence, 4 um west of the egress fence, ``srhv_n`` routed with
no overflow. A lower placement density spread the cells but lengthened the wires (demand
4.15 million against 4.01 million), and left 33.

C1. Clock tree of the top
-------------------------

The tree stage estimates clock wires with M5's resistance and capacitance. Against the
extracted tree of run ``srhv_l`` (its route stage's SPEF, the same tree routed), the error
is not the same for every group. Mean rising arrival at the register clock pins, sampled
(ps, SS / FF):

.. list-table::
   :header-rows: 1

   * - group
     - estimate, M5
     - estimate, M4
     - estimate, 0.029 ohm and 0.20 fF a um
     - extracted
   * - all top registers
     - 563.7 / 339.9
     - 585.0 / 353.1
     - 626.4 / 390.1
     - 606.6 / 378.6
   * - result registers
     - 571.1 / 339.6
     - 591.8 / 352.1
     - 630.3 / 386.7
     - 635.4 / 395.1
   * - ingress registers
     - 559.7 / 342.8
     - 583.8 / 358.3
     - 592.4 / 361.8
     - 597.9 / 380.0
   * - counters
     - 559.4 / 334.8
     - 577.0 / 345.3
     - 610.2 / 374.2
     - 576.4 / 349.1
   * - return select registers
     - 547.0 / 328.9
     - 558.8 / 335.0
     - 577.0 / 350.0
     - 537.9 / 328.0
   * - lane clock pins (trunk)
     - 287.4 / 191.7
     - 304.4 / 204.1
     - 353.5 / 247.0
     - 285.2 / 192.8

The lane trunk and the select registers match M5's figure within 10 ps, while the two
fenced trees come 38 to 64 ps later routed. A higher wire RC that brings the fenced trees
in moves the trunk 60 ps too late, so one wire setting cannot give the whole tree within
10 ps. The cause lies in the routed detours of the dense fenced trees, not in the layer.
We did not route the clock on fixed layers or with a non-default rule in this round, so
that target stays open.

Instead the aims carry the measured offsets: the result registers are aimed 21.4 ps before
the mean (on top of the 5 ps they had), the lanes 42.9 ps after it, and the ECO stage trims
the lanes once more on the extracted tree, before hold repair, with BUFx4 stages at their
clock pins. On ``srhv_l``'s routed database that trim added one stage to each lane (40.7 ps
at SS, 22.2 at FF; the lanes' flops had been 25 to 38 ps before the mean at SS).

C2. Counters' scan links
------------------------

The -67.7 ps at SS in run ``srhv_l`` (``u_counters.g_counter[2].count[19]`` to
``g_counter[3].count[11]/SI``) came after hold repair, when the ECO routed the whole top
again and the two counters' gated trees moved apart. The chains were not reordered in this
round. The ECO now keeps the clock nets' wires (class C8), so that the tree which hold
repair was judged on is the tree that is signed off.

C3. Return chain
----------------

Run ``srhv_l`` read -303.8 ps at SS from ``g_column[0].u_column/select[1]`` to
``res_result[741]``: 400 ps of buffer tree from one select register to about 1,120 AND-OR
inputs, four AND-OR stages of 120 to 175 ps on 25 to 30 fF each, and a 189 ps hold buffer
on the result register's input. The select register now has one bank per 70 result bits in
each column (``top_return_select``, the specification's RTL freeze section), and each chain
net between columns has a BUFx4f halfway along it (3,360, placed by script before repair).
The bench, coverage and mutant checks pass on the new RTL (sign-off ``--only
rtl,bench,coverage,mutants``: ten runs, lines 100%, mutants 30 of 30 and control 17 of 20
caught).

At global route in ``srhv_n`` the worst chain path reads -46.6 ps at SS, within the 50 ps
that keeps the 13-cycle schedule (the register stage on the return is not taken)::

   u_return.g_column[0].u_column/g_bank[1].u_select/select[0]/QN   117.5  743.8
   u_return.g_column[0].u_column/fanout3056/Y (BUFx2)              102.3 1010.2
   u_return.g_column[0].u_column/_1487_/Y (AO22x2)                  78.6 1088.7
   return_rep_0_1049/Y (BUFx4f)                                     77.1 1165.9
   u_return.g_column[1].u_column/_1420_/Y (AO221x2)                 87.5 1253.4
   return_rep_1_2115/Y (BUFx4f)                                     75.8 1329.1
   u_return.g_column[2].u_column/_1420_/Y (AO221x2)                 83.6 1412.7
   return_rep_2_3235/Y (BUFx4f)                                     58.7 1471.5
   u_return.g_column[3].u_column/_1420_/Y (AO221x2)                 71.0 1542.5
   clock 626.4 at the bank, 537.3 at res_result[123]; slack -46.6

The bank's tree is two BUFx2 levels, and the result registers' early aim costs 89 ps of
skew on this path, which the ECO's setup repair has to recover.

C5. Top nets over the lanes
---------------------------

The lane's abstract obstructs M1 to M6 with one rectangle that stops 0.96 um short of its
west and east edges and 2.06 um short of its south edge (its pins are all on the north
edge, which the rectangle reaches). The seven top nets of run ``srhv_k_full`` ran on M3
through those strips. The lanes stage now puts a routing obstruction of the top on each
open strip, on each layer that the abstract obstructs (144 in all), so the router cannot
enter a lane's outline below M7. The lane itself is unchanged.

C7. Resets in the test modes
----------------------------

The 1 ns bound on the bypassed resets read -130.6 ps in shift and -55.2 ps in capture on
``apb_presetn`` to ``u_sync.apb_count``. The specification (section Test) now holds both
resets deasserted and static for the whole scan test, and the SDC holds them at 1 by case
analysis whenever ``test_mode`` is 1, as the scan simulations drive them.

C8. The ECO stage
-----------------

With the route stage's layer adjustments set before ``global_route -start_incremental``,
the incremental router loaded the routed top's guides in 17 s. On ``srhv_l``'s routed
database with the same repair (573 repair and 1,985 hold buffers, 5,621 nets touched),
``global_route -end_incremental`` reported "rerouting 5132 nets" and had not ended after
40 minutes (default 50 congestion passes), nor after 8 minutes with
``-congestion_iterations 5 -allow_congestion``; a stack trace showed it in
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``. A fresh global
route of the whole top takes about 8 minutes, so the ECO keeps routing the top again, but
the clock nets now keep their wires unless a cell on them changed. On ``srhv_l``'s
database, destroying the 34,402 other nets' wires and keeping 492 clock nets', global route
took 7.5 minutes on two threads and left every clock net wired, and the detailed router's
first pass left 31,049 violations (31,564 in the route stage).

Run srhv_n: route, ECO and final
--------------------------------

``make top-route`` (seven threads, CPUs 0 to 6) and then ``make top-gds`` (twelve threads,
CPUs 0 to 11) on commit 20593b8:

.. list-table::
   :header-rows: 1

   * - stage
     - ``srhv_l``
     - ``srhv_n``
   * - hold buffers, tree stage
     - 1,631 + 99
     - 1,882 + 8
   * - detailed route, violations after six passes
     - 44
     - 46 (x = 470 to 490 um, y = 130 to 180 um)
   * - ECO: routed setup / hold before repair (ps)
     - -153.9 / -41.0
     - -152.7 / -16.4
   * - ECO: setup after repair (ps)
     - -39.7
     - -12.3 (a lane's ``rst_n``, flow SDC)
   * - ECO: hold endpoints, hold buffers
     - 1,112, 1,985
     - 44, 45
   * - ECO: lanes trimmed
     - n/a
     - none (every lane after the mean, see below)
   * - ECO route, violations after six passes
     - 132
     - 112 (74 at x = 470 to 480 um, y = 170 to 180 um)
   * - clock nets whose wires the ECO kept
     - none
     - 440 of 491 unchanged in length (13 new from ``repair_clock_nets``)

The ECO route's violations lie in the 4 um gap between the counters fence and the egress
fence and at the egress fence's west edge (43 end-of-line keep-outs, 34 shorts, 12
end-of-line spacings, 11 metal spacings and 11 cut spacings).

The lanes were aimed 42.9 ps after the tree stage's mean, the offset that the top's
registers had moved in run ``srhv_l``. In ``srhv_n`` the lane trunk came later too, so the
ECO read every lane's flops after the mean (605.2 to 624.8 ps at SS against 565.3, and 392
to 408 ps at FF against 349.5), and its trim, which only adds delay, did nothing. The trim
has to be able to take the tree stage's lane delay stages out again.

Project checks on the final netlists
------------------------------------

``make -k flat-timing check-targets CHECKS_DIR=build/checks_n`` and ``make -k scan-shift
bist-netlist xcheck scan-capture CHECKS_DIR=build/checks_n2`` on run ``srhv_n`` and the
lane's final database::

   FAIL flat timing func ss: setup WNS -143.225 TNS -2374.345, hold WNS -46.443 TNS -210.857 ps
   PASS flat timing shift ss: setup WNS 493.919 TNS 0.000, hold WNS 32.100 TNS 0.000 ps
   FAIL flat timing capture ss: setup WNS -143.225 TNS -2374.345, hold WNS -46.443 TNS -210.857 ps
   FAIL flat timing func ff: setup WNS 49.471 TNS 0.000, hold WNS -29.356 TNS -428.978 ps
   PASS flat timing shift ff: setup WNS 653.645 TNS 0.000, hold WNS 0.319 TNS 0.000 ps
   FAIL flat timing capture ff: setup WNS 49.471 TNS 0.000, hold WNS -29.356 TNS -428.978 ps
   PASS SLVT share total with 8 lanes 9.1% (16993 of 186571 cells, at most 32%)
   FAIL clock arrival at the spine registers at ss: 499.6 to 701.9 ps against the top's mean of 606.0 ps, worst 106.4 ps off (g_lane[7].u_lane/top_launch), at most 50.0 ps
   FAIL clock arrival at the spine registers at ff: 296.2 to 423.8 ps against the top's mean of 360.0 ps, worst 63.8 ps off (g_lane[7].u_lane/top_launch), at most 50.0 ps
   PASS top signal routing over the lanes on M7 only (0 nets on other layers over a lane)
   SCAN PASS: 37 chains
   bist_netlist good: PASS: BIST_FAIL 00000000, stuck macros 0
   bist_netlist stuck: PASS: BIST_FAIL 00000020, stuck macros 1
   xcheck netlist: PASS
   CAPTURE: 50462 flop captures compared, 10121 change at the capture edge, 0 mismatches (0 unknown in the RTL)

Against run ``srhv_k_full``: flat setup at SS -593.2 to -143.2 ps, at FF -24.3 to +49.5 ps,
hold at FF -42.1 to -29.4 ps (at SS -24.2 to -46.4 ps), shift setup -55.2 ps to a pass,
and the top nets over a lane 7 to 0. The worst setup path runs from ``hdr_valid``
(launched at the reference register's 677.6 ps) to ``u_ingress.lane_valid[0]``, whose
clock the tree stage moved to an earlier net (491.8 ps); the worst hold paths run from
``hdr_data`` into the ingress registers, whose fenced tree comes late. Both are class C1.

Sign-off of run srhv_n
----------------------

``signoff run signoff/srhv.toml --only lock,size,structure,design,lvs,routing,equiv,
crossings,parasitics,electrical,corners,slack,placement,rtl,grid,power,ir,exceptions,clocks,
macros,constrained,sdc,gatesim,levels,goals -j 12 --out build/signoff_n`` on commit
20593b8, with drc left out for time and bench, coverage and mutants run before on the same
RTL. It was stopped after 80 minutes, before lvs, routing, clocks, exceptions, constrained,
sdc, levels and goals had ended, so those have no figure from this run. The groups that
ended::

   PASS  lock, size, structure, design, equiv, rtl, gatesim, placement, grid, macros,
         power, parasitics, corners
   FAIL  crossings    11 of 12 items passed   (other/rst_n: matches no crossing)
   OPEN  electrical   10 of 19 items passed   slew 0.4114 ns at SS on spine_rep_1002_3/A, 54 pins over
   OPEN  slack        32 of 45 items passed   setup -0.11108 ns at SS, hdr_valid to u_ingress.lane_valid[0]/D
                                              hold -0.046443 ns at SS, -0.029356 ns at FF, a select bank's QN to u_return.res_result[1020]/SI
   FAIL  ir           0 of 2 items passed     drop/VDD 1.8256 %, drop/VSS 1.8413 % (at most 1.76)
   note: activity is counted from 5637 to 7853 ns of the run's 7853
   note: each srhv_lane counts with the 20.14 mW of its own run

Crossings failed on its entry for the resets in the test modes, which no longer matches a
crossing since the resets are held at 1 there. With the entry removed (commit 7c102de), a
run of crossings alone (``--out build/signoff_n_x``) passes.

The IR drop is new: sign-off now counts the activity of the workload's back-to-back part,
as the requirement's peak power asks, and the top's grid drops 1.84% there, against 1.76%
at the workload's power. The worst nodes sit at lanes 6 and 0. The grid has not been
changed for it in this round.

The bench, coverage and mutant checks ran on the new RTL in a run of their own (``--only
rtl,bench,coverage,mutants --out build/signoff_n_rtl``): bench 10 runs pass, lines 100%,
mutants 30 of 30 caught (2 proved equivalent) and control mutants 17 of 20 (at least 70%).
Its rtl group found no final database at the time and errored, and ran again in the run
above, where it passes.

What is left
------------

- C1: a lane trim that can also take out the tree stage's lane delay stages, and an
  estimate of the fenced trees' routed lateness that holds from run to run (the port
  registers are 106.4 ps off at SS).
- C4: the 4 um gap between the counters and egress fences holds 74 of the 112 router
  violations; it wants to be wider or closed.
- C6: 54 slew misses at SS, all on spine repeater inputs, 0.41 ns at worst.
- IR drop at the top, 1.84% against 1.76%.
- ``make signoff`` from a clean checkout has not been run end to end.
