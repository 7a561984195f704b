Top ECO, patch, fix and grid (runs srhv_n2 to srhv_n9, srhv_p)
==============================================================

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

Runs srhv_n5 to srhv_n7: a second version of the patch
------------------------------------------------------

The second version of the patch stage (commits 8ad7e7e and e9d6ced) cut a clock leaf into
two to four parts along the longer side of its sinks' bounding box and took the tree
builder's dummy loads along; counted a port register stage by the group's arrival before
and after it, after the leaf split; added a stage for a group short of setup as well as for
an early one; judged each leaf buffer of a gated group as a group of its own; and raised the
slew repair's margin to 30% and the setup repair's to 20 ps. Each run read the ECO's
database of run ``srhv_n2`` (a copy of run ``srhv_n4``'s build up to the ECO).

- Run ``srhv_n5`` (an intermediate version with the leaf stages only) routed to 0 violations
  and then stopped before writing its database::

     patch route: 0 violations left
     Error: patch.tcl, 586 extra characters after close-quote

  The script had been edited while the session ran. OpenROAD's script reader
  (``sta::include_file``) reads the file line by line as it runs it, so the rest of the
  file came from the new text at the old offset. Scripts are no longer edited while a
  stage that reads them runs. That run's extraction also set each via cut's resistance
  from the platform's RC script (the technology LEF gives none); the SPEF came out the same
  byte for byte, on the top and on the lane, so the step was taken out again.
- Run ``srhv_n6`` (commit 8ad7e7e, patch started by hand with that commit's script under
  another name while run ``srhv_n5`` read the committed file, then ``make top-gds`` from a
  worktree of that commit) routed to 0 violations. Its patch stage read::

     patch: port registers u_return.u_egress_gate.u_icg (out), 1120 pins: 563.1 -> 548.3 ps at SS
            (mean 565.8), 3 stages (setup,early,early); setup in -27.1 -> -41.8, out 108.6 -> 123.4 ps
     ... 100 of the egress gate's leaves, 1 to 3 stages each
     patch: 162 port register clock stages
     patch: after repair, changed nets estimated: setup 6.7 ps, hold 10.2 ps, 0 slew misses

  and the project's own timing of its final database (``openroad``, the sign-off's Liberty
  and SDC of the functional mode, the final stage's SPEF) read at SS setup -79.6 ps
  (``res_data[942]``), hold -130.8 ps (``u_return.res_result[636]/SI``) and 43 slew misses,
  and at FF hold -106.2 ps. The egress registers were clocked 492 ps after the edge at FF,
  150 ps after the rest. The cause: an edit takes its net's extracted parasitics away in
  the session, so the arrival read after a stage missed the wire to it. The first stage at
  the egress gate's clock pin, at the end of a long wire from ``clkbuf_1_1_1_clk``, read
  15 ps earlier, where routed it was 128 ps at FF, and the leaves were then staged against
  that reading.
- Run ``srhv_n7`` (commit e9d6ced: a setup stage may take a group to 30 ps after the mean)
  made the same egress stages and was stopped in its final stage.

The patch stage went back to its run ``srhv_n4`` version (commit 94e55f6, byte for byte, so
that run ``srhv_n4``'s patch result stands), and the fixes moved to a stage after it.

The fix stage (run srhv_n8)
---------------------------

The fix stage (``flow/top/fix.tcl``, after its own extraction ``fix_rc.tcl``, commit
94e55f6) reads the patched database and its SPEF with the functional mode's SDC. Every
clock decision is made first, on the extracted wires: one ``BUFx2`` stage for each port
register group whose worst setup slack at SS into its D pins is under 15 ps, if it comes
no later than 10 ps after the mean and has over 60 ps to give on its outputs (at a gated
group's leaf buffer or at an ungated register's clock pin, never at a gate's own clock
pin); and the leaf split of the patch's second version for leaves over 60 ps of slew at
SS, the patch's twins among them. Then the edits, slew repair (20% margin, ``BUFx4f`` and
up), setup repair (15 ps margin) and hold repair (10 ps margin), legalisation of the new
cells around the locked rest, and a detailed route of only the nets that changed, with a
fallback to a route of every signal net from its guides on ``DRT-1231``.

``make top-gds top-route-picture TOP_BUILD=build/srhv_n8 TOP_THREADS=14 TOP_CPUS=0-13``
from a copy of run ``srhv_n4``'s build::

   fix: patched top: setup -27.5 ps, hold 7.3 ps, 2 slew and 0 capacitance misses
   fix: port register register u_ingress.lane_valid[0] (in), 1 pins: 562.4 ps at SS (mean 567.9),
        setup in -22.2, out 352.8 ps: one stage
   ... lane_valid[1], and egress leaves 0, 1, 5, 102 and 103 (setup in -27.5 to -2.5 ps)
   fix: 8 clock leaves split (clknet_4_5_0_clk_regs, 102.0 ps at SS, in 3 parts)
   fix: 7 port register clock stages
   repair_design: 96 buffers in 97 nets (98 slew misses at a 20% margin)
   repair_timing -setup: 28 endpoints, 17 cells resized; -hold: 12 hold buffers
   fix: after repair, changed nets without wires: setup 15.5 ps, hold 11.1 ps, 0 slew misses
   fix: 140 cells new, moved or resized; 277 nets routed again
   fix route: 0 violations left (16 passes, 5,290 -> 0)

The stage's first reading of the patched top (setup -27.5 ps, hold +7.3 ps, two slew
misses) is sign-off's own for run ``srhv_n4``. The fix stage took 14 minutes (its extraction 1 more, final, GDS and picture 3), the
route of the changed nets alone did not stop on ``DRT-1231``, and every other net kept its
wires. The project's own timing of the final database at SS (as for run ``srhv_n6``) read
setup +10.3 ps, hold +26.8 ps, six slew misses at last-column spine repeater inputs (333 to
356 ps, at nets that the slew repair had buffered on wires that it could not see) and nine
register clock pins over 60 ps of slew at SS (up to 101.9 ps at
``g_column[1]``'s select bank 0).

Sign-off of run srhv_n8
-----------------------

``signoff run signoff/srhv.toml -j 13 --record --out build/signoff_n8`` (every group, drc
included, 67 minutes; ``build/srhv`` pointing at ``srhv_n8``; ``signoff/pending`` without
its ``srhv:`` rows for the run)::

   PASS  lock, size, design, equiv, structure, bench, rtl, coverage, gatesim, placement,
         mutants, grid, lvs (1,776 s), macros, power, crossings, parasitics, corners,
         slack, drc (2,672 s), ir, exceptions, constrained, sdc, routing, levels, goals
   FAIL  electrical   slew 0.3563 ns at SS on spine_rep_520_3/A (at most 0.32), 6 pins at SS,
                      4 at TT, 2 at FF
   FAIL  clocks       clock slew 90.144 ps at TT (at most 60) on
                      u_return.g_column[1].u_column/g_bank[0].u_select/select[0], 4 of 3,421 pins
   SIGNOFF FAIL srhv (not signed off): 27 passed; failed: clocks, electrical
   figures: setup_slack_ns=0.010276 hold_slack_ns=0.003248 power_mw=215.47

Slack passes in every mode and at every corner (setup +10.3 ps at SS, hold +3.2 ps at FF),
the port registers' arrivals pass (no port skew miss), and IR drop passes: 1.48% on VDD and
1.39% on VSS (its ``ir/VDD.log`` and ``ir/VSS.log``), against 1.76%. Against run
``srhv_n4``: setup -27.5 to +10.3 ps, slew misses 2 to 6 (other pins), and the clocks group
now has a figure. The run's ``--record`` wrote its figures to ``runs/signoff.csv``; they
were set aside for the next run's, since this one does not sign off.

The fix stage's second round (run srhv_n9)
-----------------------------------------

A second round (``flow/top/fix2.tcl``, after its own extraction ``fix2_rc.tcl``, commits
6f8c723 and 41cf20a) repeats the first on its routed result, with new names for what it
adds, and before the slew repair makes the driver of each pin over 85% of its slew limit at
SS a ``BUFx16f`` in place, so that the routed wire stays and the driver's resistance falls.
Lane pins are left out of that rule: the lane's Liberty view gives them no slew limit, and
the scan inputs' port buffers among their drivers have shift hold that the round does not
time. A first start (two threads) also took the lane pins; it was stopped, and the round
ran again on ten threads (``make top-gds top-route-picture TOP_BUILD=build/srhv_n9
TOP_THREADS=10 TOP_CPUS=5-14``, from a copy of run ``srhv_n8``'s build)::

   fix2: patched top: setup 10.3 ps, hold 3.2 ps, 6 slew and 0 capacitance misses
   fix2: port register leaf clkbuf_leaf_1_u_return.egress_clk (out), 9 pins: 572.3 ps at SS
         (mean 568.3), setup in 10.3, out 264.2 ps: one stage
   fix2: 44 pins over 272 ps of slew at SS
   fix2: 5 clock leaves split (clkbuf_4_2_0_clk_regs_twin_net, 101.9 ps at SS, in 3 parts)
   fix2: 16 drivers of pins near their slew limit made BUFx16f (the six spine repeater inputs
         among them)
   repair_design: 69 buffers in 54 nets; repair_timing -setup: 3 endpoints; -hold: 11 buffers
   fix2: after repair, changed nets without wires: setup 15.7 ps, hold 10.1 ps, 0 slew misses
   fix2: 105 cells new, moved or resized; 182 nets routed again
   fix2 route: 0 violations left (2,350 -> 0)

Sign-off of run srhv_n9
-----------------------

``signoff run signoff/srhv.toml -j 14 --record --out build/signoff_n9`` (every group, drc
included; ``build/srhv`` pointing at ``srhv_n9``; ``signoff/pending`` without its ``srhv:``
rows for the run)::

   PASS  lock, size, design, equiv, structure, rtl, coverage, bench, gatesim, placement,
         mutants, grid, macros, crossings, power, lvs (2,009 s), parasitics, corners,
         electrical, slack, drc (2,712 s), ir, clocks, exceptions, constrained, sdc,
         routing, levels, goals
   N/A   frozen, antenna, rebuilt, faults, record (17 figures written to runs/signoff.csv)
   SIGNOFF PASS srhv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.009298 hold_slack_ns=0.005124 power_mw=215.55
            cell_area_um2=4466.2 wire_length_um=2.3117e+06 timed_endpoints=53711

The run took 65 minutes. Setup is +9.3 ps at SS (``u_sync.core_rst_n`` into lane 1) and
hold +5.1 ps at FF (``u_return.res_result[690]`` to a select register's scan input) at
their worst over the three modes; IR drop is 1.48% on VDD (10.3 mV) and 1.39% on VSS
(9.75 mV), against 1.76%; no slew, capacitance or clock slew miss is left, and every port
register is within 50 ps of the mean. The lane's figures in ``runs/signoff.csv`` are those
of its own passing run (record ``srhv_lane_signoff``); nothing that the lane uses changed
since. Each lane's rails in place (``make lane-ir-total IR_TOP_DIR=build/signoff_n9``):
at most 11.81 mV on VDD at ``g_lane[6].u_lane`` (1.69%, 2.11% at 1.25 times) and 10.94 mV
on VSS at ``g_lane[0].u_lane``, all 16 within 3.0%.

The project's own checks on run ``srhv_n9``'s final databases (``make -k flat-timing
check-targets scan-shift bist-netlist xcheck scan-capture CHECKS_DIR=build/checks_n9``)::

   FAIL flat timing func ss: setup WNS -15.193 TNS -15.193, hold WNS 27.579 TNS 0.000 ps
   PASS flat timing shift ss: setup WNS 481.190 TNS 0.000, hold WNS 38.747 TNS 0.000 ps
   FAIL flat timing capture ss: setup WNS -15.193 TNS -15.193, hold WNS 27.579 TNS 0.000 ps
   PASS flat timing func ff: setup WNS 120.392 TNS 0.000, hold WNS 5.124 TNS 0.000 ps
   PASS flat timing shift ff: setup WNS 653.843 TNS 0.000, hold WNS 5.190 TNS 0.000 ps
   PASS flat timing capture ff: setup WNS 120.392 TNS 0.000, hold WNS 5.124 TNS 0.000 ps
   FAIL clock arrival at the spine registers at ss: 541.8 to 621.3 ps against the top's mean
        of 570.5 ps, worst 50.8 ps off (g_lane[6].u_lane/inputs), at most 50.0 ps
   FAIL clock arrival at the spine registers at ff: 322.0 to 411.3 ps against the top's mean
        of 352.6 ps, worst 58.7 ps off (g_lane[6].u_lane/inputs), at most 50.0 ps
   PASS SLVT share total with 8 lanes 8.8% (16639 of 188025 cells, at most 32%)
   PASS top signal routing over the lanes on M7 only (0 nets on other layers over a lane)
   ... every other target passes
   SCAN PASS: 4 chains (lane), 37 chains (top)
   bist_netlist: PASS (good macros, and one stuck macro found)
   xcheck rtl: PASS; xcheck netlist: PASS
   CAPTURE PASS (lane, 96 s; top, 575 s)

``make views`` then wrote the hand-off views of both levels from these databases in 6
minutes (``build/views``; the top's report names database sha256 80a39a8002a6, the one
that sign-off read).

The one flat setup miss is the reset from ``u_sync.core_rst_n`` into lane 1's
``u_table.beat_pending``: flat, the lane's registers there are clocked at 574.6 ps against
the top register's 613.7 ps at SS, and the path inside the lane passes a hold buffer and a
``BUFx2`` with a fanout of 19 (97.7 ps of slew). Sign-off times the same path through the
lane's Liberty view at +9.3 ps, so the view is about 25 ps optimistic on it. The port
register target counts the lanes' own spine registers, which sign-off's port skew check
does not see through the views.

What is left
------------

- Flat timing: setup -15.2 ps at SS on one reset path into lane 1 (above), with sign-off
  passing it through the lane's view. Either more margin on the lane's reset input when
  its view is written, or the reset fanout's buffering inside the lane, is the next step;
  both change the lane.
- The port register target: lane 6's input registers 50.8 ps after the mean at SS and
  58.7 ps at FF. The lanes were aimed at the mean by the ECO's trim; the patch and fix
  moved the top's mean since.
- ``make signoff`` has not been run from a clean checkout; the stages of run ``srhv_n9``
  ran in turn from run ``srhv_n``'s build (synthesis to route), ``srhv_n2`` (ECO),
  ``srhv_n4`` (patch), ``srhv_n8`` (fix) and ``srhv_n9`` (second fix round), each from
  committed files.
- Build ``srhv_p`` has no patch or fix stage and no sign-off run.
