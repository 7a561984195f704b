Top ECO, patch and grid (runs srhv_n2, srhv_n3, srhv_n4, srhv_p)
================================================================

This record follows record ``srhv_closure``. Run ``srhv_n`` (commit 20593b8) had reached a
final database, and its sign-off run without drc had left slack, electrical, IR drop and the
port registers' clocks open. Here the ECO stage is run again on ``srhv_n``'s routed database
with its clock trim and repair changed (``srhv_n2``), a whole sign-off run is made on it, and
a patch stage after the ECO fixes the misses that run found (``srhv_n3``, ``srhv_n4``). A
second build from synthesis with a new floorplan and grid (``srhv_p``, branch
``floorplan_p``) ran beside them.

Why the lanes came late and the mean moved
------------------------------------------

The ECO of run ``srhv_n`` read every lane's flops 40 to 60 ps after the top's mean at SS
(605.2 to 624.8 ps against 565.3), and the flat run on its final netlists then read lanes 0
to 3 at 665 to 702 ps and lanes 4 to 7 at 583 to 620 ps, with the top's mean at 606.0 ps.
The ECO had moved the west lanes 65 ps and the mean 40 ps. Its ``repair_clock_nets
-max_wire_length 80`` had put 13 ``BUFx2`` and ``BUFx3`` buffers on eight clock nets (the
lane trunk's legs and upper nets of the register tree), sized on wire-load models because
those nets' parasitics were gone (``EST-0027``)::

   wire5583 BUFx6f_ASAP7_75t_SL net5578 3 loads  (72.3, 140.1)
   wire5580 BUFx2_ASAP7_75t_SL  net5575 4 loads  (139.7, 121.0)
   max_length5581 BUFx3_ASAP7_75t_SL net5576 7 loads  (180.0, 121.2)
   ... 13 in all, from 5_2_route.odb against 5_3_eco.odb

The ECO no longer runs it. Its lane trim now also takes out the tree stage's delay stages
at a lane's clock pin when the lane is late, and port register groups more than 25 ps
before the mean on the extracted tree get ``BUFx2`` stages at their handle (commit 65decbc).

Run srhv_n2: the ECO again on srhv_n's routed database
-------------------------------------------------------

``make top-gds TOP_BUILD=build/srhv_n2 TOP_THREADS=8 TOP_CPUS=0-7`` on commit 65decbc, from a
copy of ``srhv_n``'s databases up to the route stage's SPEF (every earlier stage's content
unchanged, so only the ECO, final and GDS stages ran; 44 minutes)::

   ECO: lane clock g_lane[0].u_lane: flops at 608.8 ps at SS (top mean 565.3), 1 removed, -43.7 ps
   ... every lane lost its one delay stage, -43.0 to -47.9 ps at SS
   ECO: port registers u_ingress.lane_valid[0] (in): 519.0 ps at SS (mean 565.3), 1 stages, +24.0 ps
   ... 23 stages on 13 single port registers
   repair_design: 1,177 buffers in 983 nets (1,231 slew misses, 30% margin, BUFx4f and up)
   repair_timing -setup: -99.0 -> -6.0 ps (flow SDC)
   repair_timing -hold: 613 endpoints, 579 buffers, -16.4 -> +15.0 ps (15 ps margin)
   ECO route: 16 passes, 33,008 -> 0 violations

Whole sign-off of run srhv_n2
-----------------------------

``signoff run signoff/srhv.toml -j 8 --out build/signoff_n2`` (every group, drc included,
97 minutes; ``build/srhv`` pointing at ``srhv_n2``)::

   PASS  lock, size, design, structure, equiv, bench, coverage, rtl, gatesim, placement,
         mutants, crossings, power, grid, macros, parasitics, corners, exceptions,
         constrained, sdc, levels, goals
   FAIL  lvs          7 of 8: only "nothing fails under the pending row srhv:lvs: remove the row"
   FAIL  drc          3 of 4: only the pending row srhv:drc (312 of 1,560 windows drawn)
   FAIL  routing      6 of 7: only the pending row srhv:routing
   OPEN  ir           drop/VDD 1.826 %, drop/VSS 1.8416 % (at most 1.76)
   OPEN  electrical   slew 0.5222 ns at SS on spine_rep_924_3/A (at most 0.32), 22 pins at SS
   OPEN  slack        setup -32.1 ps at SS, hdr_valid to u_ingress.lane_valid[0], 28 endpoints
                      hold -1.3 ps at FF, u_ingress.lane_data[11] to a select bank's SI, 1 endpoint
   OPEN  clocks       port skew 58.7 ps at SS, u_counters.g_counter[10].count[15] (1 of 2,225)
                      clock slew 102.85 ps at TT, a return select bank's register, 40 of 3,421 pins
   figures: setup_slack_ns=-0.032093 hold_slack_ns=-0.001283 power_mw=215.2

LVS, DRC and the router rules pass on this database: the rows for them came from run
``srhv_top_eco`` and are gone from ``signoff/pending``. Against run ``srhv_n``: setup
-111.1 to -32.1 ps, hold at SS from -46.4 ps to a pass, hold at FF -29.4 to -1.3 ps, slew
misses 54 to 22.

What the IR drop is made of
---------------------------

The sign-off IR script of run ``srhv_n`` (its ``ir/VDD.tcl``) was run again on the same
final database with one layer's resistance cut at a time (``build/irexp``, single-threaded
``openroad``, each run about 10 minutes). Worst static drop on VDD over the workload's
back-to-back part:

.. list-table::
   :header-rows: 1

   * - change
     - drop
   * - none (sign-off)
     - 1.83%
   * - M6 a tenth
     - 1.08%
   * - M8 a tenth
     - 1.19%
   * - M9 a tenth
     - 1.47%
   * - M7 a tenth
     - 1.56%
   * - M8 half
     - 1.56%
   * - V6 to V8 a tenth
     - 1.71%
   * - M1, M2, M5, V1, V2, V5 a tenth
     - 1.81%

The worst node is a lane's own supply node (12.8 mV at ``g_lane[6].u_lane``), while a top
cell beside that lane's clock pin read 3.5 mV: most of the drop lies along the lanes' M6
supply straps (0.288 um wide), which the top's M7 straps meet every 10.8 um, and in M8.
M8 carries no signal, so the patch stage puts a strap of the other net into each gap of
the 10 um M8 pairs, with the grid's own via arrays at each crossing with an M7 or M9 strap
of its net (58 straps, 8,777 via arrays). On run ``srhv_n2``'s final database with those
straps the same script read 1.48% on VDD and 1.39% on VSS (``build/m8test``).

The patch stage
---------------

The patch stage (``flow/top/patch.tcl``, after the ECO and its own extraction,
``patch_rc.tcl``) reads the ECO's database and SPEF with the functional mode's SDC, as
sign-off times it, and in this order: gives each port register group more than 10 ps before
the mean at SS one more ``BUFx2`` stage; moves a clock gate one buffer up its branch when one
of its leaf drivers comes more than 40 ps after the mean at SS; gives a clock leaf whose
worst register reads over 60 ps of slew at SS a twin driver for its farther half; repairs
slew (``BUFx4f`` and up), setup (5 ps margin) and hold (10 ps margin); legalises the new cells
around the locked rest; adds the M8 straps; routes the changed nets globally
(``global_route -start_incremental`` before the edits and ``-end_incremental`` after) and
then every signal net in detail from its guides, with untouched clock nets keeping their
wires.

Run ``srhv_n3`` (commit 6fac828, without the clock gate and leaf steps) routed only the
changed nets in detail. Its incremental global route ended (151 nets), and the detailed
router stopped seven minutes into its first pass::

   [ERROR DRT-1231] Pin u_return.res_result\[125\]$_DFF_P_/SE does not have access point

a pin whose net the repair had split and whose access the untouched wires around it had
taken. The patch now routes every signal net from its guides (commit d9fa987).

Run ``srhv_n4`` (commits d9fa987 to ca3834b, 12 threads on CPUs 0 to 11)::

   patch: routed top: setup -35.3 ps, hold -1.3 ps, 22 slew and 0 capacitance misses
   patch: 10 port register clock stages (+17.1 to +18.0 ps at SS each)
   patch: clock gate u_counters.g_counter[10].u_gate.u_icg: latest leaf 623.5 ps at SS (mean 567.4),
          gate clock 520.9 -> 491.8 ps, moved up (counters 9 and 11 too)
   patch: 6 clock leaves split (worst 114.2 ps of slew at SS on clknet_4_10_0_clk_regs)
   patch: after repair, changed nets estimated: setup 5.0 ps, hold 10.5 ps, 0 slew misses
   patch: 116 cells new, moved or resized; 237 nets routed again
   grid: 58 M8 straps added, with 8777 via arrays
   GRT-0009 rerouting 206 nets

The leaf split passed over ``clknet_4_5_0_clk_regs``, whose twelve registers had read over
60 ps at TT in run ``srhv_n2``: the tree builder had hung a dummy load buffer
(``clkload3``) on it, and the split takes only leaves whose loads are all registers.

Build srhv_p (branch floorplan_p)
---------------------------------

Built from synthesis beside the runs above, on seven threads (CPUs 8 to 14), with the fixes
at their causes that the ECO and patch treat afterwards on main: the last column's spine
repeaters kept west of the counters and egress fences and the first column's east of the
ingress fence (655 of them then more than 20 um from their pins, as ``BUFx12f``), an 8 um gap
between the counters and egress fences, M7 straps every 5.4 um and M8 straps every 5 um for
each net, and the lanes aimed at the mean at the tree stage. With the two east fences
abutting, the placer left 165 free cells inside them, out of the legaliser's reach
(``DPL-0036``), so the gap came back at 8 um. The branch's commits were taken out of main
(commit b4616c0) so that main's flow is that of run ``srhv_n2`` and its patch.

.. list-table::
   :header-rows: 1

   * - stage
     - ``srhv_n``
     - ``srhv_p``
   * - global route: overflow, setup (flow SDC)
     - 0 after 8 passes, -84.8 ps on ``clk``
     - 0 after 12 passes, -70.2 ps
   * - tree stage hold buffers
     - 1,882 + 8
     - 2,181
   * - detailed route, violations after six passes
     - 46
     - 6
   * - ECO: lanes against the mean at SS
     - 40 to 60 ps after
     - 13 to 33 ps before, one stage added each
   * - ECO: repair and hold buffers
     - 562, 45
     - 938, 1,227
   * - ECO route, violations after 16 passes
     - 112 after 6
     - 0
   * - final, flow report: setup, hold, slew misses
     - -180.2, -63.6, n/a
     - -74.6, +3.5, 154 (84 at the east output buffers, 64 gate outputs, 5 spine repeaters)

``srhv_p`` has no patch stage (the branch predates it) and no sign-off run, so its IR drop
and its sign-off slack are not known.

Run srhv_n4: patch route and final
----------------------------------

The patch's detailed route took 16 passes from 33,669 to 0 violations (43 minutes on twelve
threads); the patch, final and GDS stages took 62 minutes. The final stage's own report
(flow SDC, both corners) read hold +7.3 ps and two slew misses, and setup misses on the
return chain (-27.5 ps from ``g_column[0]``'s select bank 14) and on ``hdr_valid`` (-22.2
ps): the repair had read +5.0 ps on estimated wires, and the nets were routed again from
their guides.

Sign-off of run srhv_n4
-----------------------

``signoff run signoff/srhv.toml -j 14 --record --out build/signoff_n4`` (every group, drc
included, on CPUs 0 to 14; ``build/srhv`` pointing at ``srhv_n4``; ``signoff/pending``
without its ``srhv:`` rows for the run, so that an item that fails reads FAIL). The groups
that had ended when this record was written::

   PASS  lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, placement,
         mutants, lvs (1,220 s), drc (2,310 s), crossings, grid, parasitics, corners, power
   FAIL  slack        setup -27.5 ps at SS, g_column[0] select bank 14 to res_result[1001],
                      15 of 16,715 endpoints, 0.157 ns in all; hold passes at every corner
   FAIL  electrical   slew 0.3794 ns at SS on spine_rep_896_3/A (at most 0.32), 2 pins at SS,
                      2 at TT, 1 at FF

The run was stopped after 67 minutes to land this session. The ir group's VDD solve had
ended (its ``ir/VDD.log``: 10.3 mV, 1.48%, against 1.76%), its VSS solve had not, so the
group gave no verdict; clocks, routing, macros, exceptions, constrained, sdc, levels,
goals and record had not ended; those have no figure from run ``srhv_n4``, and
``runs/signoff.csv`` was not written. Against run ``srhv_n2``: LVS and DRC pass again on
the patched, rerouted top; hold passes at every corner (-1.3 ps at FF before); setup moved
from -32.1 ps (28 endpoints) to -27.5 ps (15), now led by the return chain from column 0's
select bank 14; slew misses fell from 22 to 2.

What is left
------------

- Setup on the return chain and on ``hdr_valid`` after the patch's route from guides: the
  repair is judged on estimated wires for the nets that it changed, and the route moves
  the rest. A repair margin that covers the route's change, or a second extraction and
  repair in the same stage, is the next step.
- The clock leaf split passes over leaves with the tree builder's dummy load buffer
  (``clkload*``), so ``clknet_4_5_0_clk_regs`` is not split.
- Two last-column spine repeater inputs over the slew limit; build ``srhv_p`` moves those
  repeaters out of the fences at the floorplan and has no patch stage yet.
- IR drop, clocks and routing have no sign-off figure on the patched top.
- Flat timing and ``check-targets`` were not run on runs ``srhv_n2`` and ``srhv_n4``, and
  ``make signoff`` has not been run from a clean checkout.
