Top fix stage, third round (runs srhv_n10 and srhv_n10a)
========================================================

This record follows record ``srhv_patch``. Run ``srhv_n9`` passed the top's whole sign-off
run, and two of the project's own checks failed on its final databases: flat timing, by
15.2 ps of setup at SS on one reset path into lane 1, and the clock arrival at the spine
registers, with lane 6's port registers 50.8 ps after the top's mean at SS and 58.7 ps at
FF (at most 50). Here a third round of the fix stage (``flow/top/fix3.tcl``, commit
077ba2a) runs on ``srhv_n9``'s routed database, in two builds side by side: ``srhv_n10``
with every decision of the round, and ``srhv_n10a`` without its register tree root stage
(``TOP_FIX3_REGISTER_STAGE=0``).

What the databases showed
-------------------------

Read on ``srhv_n9``'s final database and extraction, in OpenROAD sessions with the lanes'
Liberty views (scripts under ``build/an/n10``, not part of the flow):

- The reset runs from ``u_sync.core_rst_n`` (at x = 73 um) through six repeaters east to
  the one inverter that makes the active-high reset, ``_06923_`` at x = 365 um, whose tree
  then comes back west to lanes 0 to 3 and the first two return columns. Lane 1's reset
  passed ``wire3151`` to ``wire3146`` (x = 91 to 336 um), the inverter, ``fanout3133``,
  ``wire3136``, ``wire3135`` (x = 243 um), ``wire3134`` (x = 124 um) and three more buffers,
  some 600 um of wire for a lane 50 um from the register::

     u_sync.core_rst_n$_DFF_P_/QN   699.5 ps at SS
     wire3146/Y                     948.9   (x = 336 um)
     _06923_/Y                      978.2   (x = 365 um)
     wire3134/Y                    1196.1   (x = 124 um)
     load_slew3118/Y               1317.0   (x = 52 um)
     g_lane[1].u_lane/rst_n        1336.2   slack +9.3 ps through the lane's view

- The lane's view reads that path 24.5 ps better than flat timing: its setup and hold
  arcs are scalars, written with no transition at the lane's pins, while the top brings
  the reset to lane 1 with 62 ps of slew and spine bits to lane 6 with up to 167 ps
  (``in_data[495]``). Flat, the worst spine input path into lane 6 read +9.1 ps where the
  view read +24.9 ps.
- The lanes' clock trunk is mostly wire, the register tree mostly cells. Each lane's port
  registers came 7 to 25 ps after the top's mean at SS on average, but 29 to 44 ps after it
  at FF, and the latest of them 50.3 to 58.7 ps after it at FF in lanes 0, 1, 4, 5, 6 and 7.
  Swapping the lane trunk's buffers to SLVT was tried in the same session: three of its
  four levels moved the lanes 31 ps earlier at SS but only 10 ps at FF, which would have cost the
  spine inputs of lanes 6 and 7 three times what it gains at FF. A stage at the register
  tree's root moves the top 24.2 ps at SS and 14.1 ps at FF, closer to what is needed at
  each corner.

The third round
---------------

Before the second round's edits, repeated with new names, the round

- gives the reset inverter a twin wherever a lane's reset path turns back: for each lane's
  ``rst_n``, each buffer on its path below the inverter is weighed against each point of
  the inverter's input tree (a buffer's output, not the register's weak QN), with the
  point's arrival plus 25 ps plus 1 ps for each um as the estimate; a saving over 100 ps
  makes a twin, and a lane whose path passes a buffer already taken needs none;
- predicts each lane's latest port register from its clock pin and its view's longest
  clock tree path (plus 3 ps), and its earliest from that less 40 ps at SS and 27 ps at FF
  (the spread that flat timing of ``srhv_n9`` read), and adds one stage at the register
  tree's root (the root chain's own cell, ``BUFx4``) when a lane is over 45 ps after the
  mean and one stage brings every lane within 45 ps at both corners;
- times setup at the lanes' inputs with 55 ps of uncertainty in this session only (the
  mode's 30 ps and the view's error of 25 ps), so that its repair works on those paths.

``make top-gds top-route-picture TOP_BUILD=build/srhv_n10 TOP_THREADS=7 TOP_CPUS=0-6``, and
the same for ``srhv_n10a`` with ``TOP_FIX3_REGISTER_STAGE=0`` on cores 7 to 13, from
copies of ``srhv_n9``'s databases (every earlier stage's content unchanged, so only the
third round's extraction, the round, the final stage and the GDS ran; about 25 minutes
each)::

   fix3: reset of g_lane\[2\].u_lane: twin of _06923_ from net net3144 to wire3123, at SS 1169.7 ps now, about 906.2 ps estimated
   fix3: reset of g_lane\[0\].u_lane: twin of _06923_ from net net3146 to load_slew3119, at SS 1253.0 ps now, about 770.3 ps estimated
   fix3: reset of g_lane\[3\].u_lane: served by the twin at wire3123
   fix3: reset of g_lane\[1\].u_lane: served by the twin at load_slew3119
   fix3: lanes' port registers at slow predicted -3.2 to 49.2 ps from the mean; a root stage adds 24.2 ps
   fix3: lanes' port registers at fast predicted 19.4 to 58.8 ps from the mean; a root stage adds 14.1 ps
   fix3: one register tree root stage (BUFx4_ASAP7_75t_L) before clk_register_delay_33670
   fix3: edited, with 25 ps more setup uncertainty at the lanes' inputs: setup -20.6 ps, hold 5.1 ps, 0 slew and 0 capacitance misses
   fix3: after repair, changed nets without wires: setup 14.9 ps, hold 10.2 ps, 0 slew and 0 capacitance misses
   fix3: 31 cells new, moved or resized; 57 nets routed again
   fix3 route: 0 violations left

The repair resized 26 cells (21 of them to a faster Vt) and inserted 3 buffers; its
``RSZ-0062`` (not every endpoint at the 15 ps margin) left 14.9 ps. ``srhv_n10a`` made
the same two twins, no root stage, 25 cells and 45 nets, and 0 router violations.

The project's checks on both
----------------------------

``make flat-timing check-targets CHECKS_DIR=build/checks_n10 CHECK_TOP_ODB=build/srhv_n10/6_final.odb``,
and the same for ``srhv_n10a``, side by side::

   srhv_n10
   PASS flat timing func ss: setup WNS 14.565 TNS 0.000, hold WNS 17.185 TNS 0.000 ps
   PASS flat timing shift ss: setup WNS 481.191 TNS 0.000, hold WNS 38.747 TNS 0.000 ps
   PASS flat timing capture ss: setup WNS 14.565 TNS 0.000, hold WNS 17.185 TNS 0.000 ps
   PASS flat timing func ff: setup WNS 130.962 TNS 0.000, hold WNS 7.996 TNS 0.000 ps
   PASS flat timing shift ff: setup WNS 653.844 TNS 0.000, hold WNS 9.761 TNS 0.000 ps
   PASS flat timing capture ff: setup WNS 130.962 TNS 0.000, hold WNS 7.996 TNS 0.000 ps
   PASS clock arrival at the spine registers at ss: 564.9 to 643.5 ps against the top's mean
        of 594.7 ps, worst 48.8 ps off (g_lane[0].u_lane/top_launch), at most 50.0 ps
   PASS clock arrival at the spine registers at ff: 336.0 to 411.5 ps against the top's mean
        of 366.7 ps, worst 44.8 ps off (g_lane[6].u_lane/inputs), at most 50.0 ps
   PASS SLVT share total with 8 lanes 8.9% (16661 of 188033 cells, at most 32%)
   PASS top signal routing over the lanes on M7 only (0 nets on other layers over a lane)
   check_targets: all passed

   srhv_n10a
   PASS flat timing func ss: setup WNS 9.997 TNS 0.000, hold WNS 29.754 TNS 0.000 ps
   PASS flat timing func ff: setup WNS 119.521 TNS 0.000, hold WNS 5.067 TNS 0.000 ps
   FAIL clock arrival at the spine registers at ss: ... worst 50.9 ps off (g_lane[6].u_lane/outputs)
   FAIL clock arrival at the spine registers at ff: ... worst 58.8 ps off (g_lane[6].u_lane/inputs)

Flat, the worst setup path at SS is now a spine input into lane 6
(``u_ingress.lane_data[120]`` to ``g_lane[6].u_lane/u_window.window[120]``, +14.6 ps), and
the worst hold at FF lies inside a lane (``u_window.window[49]`` to ``out_tail[44]``,
+8.0 ps, the lane's own sign-off figure). The reset paths no longer appear among the worst.
The SS figure of 48.8 ps at ``g_lane[0].u_lane/top_launch`` is a top register of the spine
after the top's own mean, unchanged from ``srhv_n9`` (619.3 ps against 570.5 there): the
root stage moved every top register by the same amount. Build ``srhv_n10`` was taken.

Whole sign-off of run srhv_n10
------------------------------

``signoff run signoff/srhv.toml -j 11 --record --out build/signoff_n10`` (cores 4 to 14, 64
minutes, every group with drc), with ``build/srhv`` pointing at ``srhv_n10``::

   PASS  lvs          7 of 7 items passed, 787 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  electrical   19 of 19 items passed, 2336 s
   PASS  slack        45 of 45 items passed, 2336 s
   PASS  ir           2 of 2 items passed, 2535 s
   PASS  clocks       24 of 24 items passed, 3581 s
   PASS  routing      6 of 6 items passed, 3864 s
   SIGNOFF PASS srhv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS   0.015281 ns, u_sync.cmd_select[1]$_DFF_P_/QN to u_counters.g_counter[3].u_gate.u_icg/ENA
   hold/func/FF    0.010193 ns, u_return.res_result[297]$_DFF_P_/QN to u_return.res_result[1104]$_DFF_P_/SI
   port_skew/func/SS/clk  0.048802 ns, u_ingress.lane_valid[0]$_SDFF_PN0_/CLK at 0.6435, mean 0.5947
   port_skew/func/FF/clk  0.027179 ns, u_return.res_result[124]$_DFF_P_/CLK at 0.3939, mean 0.3667
   slew/func/TT    51.469 ps (at most 60), 0 of 3421 clock pins over
   drop/VDD        1.477 % (at most 1.76), 10.3 mV at g_lane[6].u_lane
   drop/VSS        1.3937 % (at most 1.76), 9.76 mV at g_lane[0].u_lane
   power_mw=215.57

Against ``srhv_n9``: setup +15.3 ps at SS (was +9.3), hold +10.2 ps at FF (was +5.1), the
same IR drop and power. The register tree's mean arrival is now 594.7 ps at SS, 449.4 ps
at TT and 366.7 ps at FF (``apb_pclk``: 296.0, 233.0 and 197.9 ps). ``runs/signoff.csv``
has the run's 17 figures.

The project's remaining checks on the same databases (``build/checks_n10``), the views and
the analyses::

   SCAN PASS: 4 chains (lane), 37 chains (top)
   bist_netlist good: PASS: BIST_FAIL 00000000, stuck macros 0
   bist_netlist stuck: PASS: BIST_FAIL 00000020, stuck macros 1
   xcheck rtl: PASS; xcheck netlist: PASS
   scan_capture lane: PASS in 52 s; scan_capture top: PASS in 512 s
   lane_ir: PASS, 16 lane rails within 3.0% (worst VDD at g_lane[6].u_lane, 1.688%, 2.109% at 1.25 times)
   srhv: 215.57 mW at corner TT ... database sha256 4b6611d6447c, the same as build/srhv_n10/6_final.odb
   SLVT total with 8 lanes: 16661 of 188033 cells, 8.9%

``make views`` wrote both levels' hand-off views from these databases (the top's report
names database sha256 4b6611d6447c, the one that sign-off read). The layout picture
``runs/srhv_final.png`` and the top's drop map ``runs/srhv_ir.png`` (``flow/lane/ir_map.py``
on the run's ``ir/VDD.voltage.csv``) come from this run.

Release bars
------------

``signoff run signoff/srhv.toml --release -j 7 --out build/release_n10`` on the same
databases (78 minutes on cores 0 to 5, beside other runs), and then
``signoff run signoff/srhv_lane.toml --release -j 6 --out build/release_lane`` on the lane's
final database (sha256 bacc41e730d7, the one that its sign-off on commit 7166956 read;
under 20 minutes)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS srhv: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srhv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, and the record check compares each figure with
``runs/signoff.csv``; both pass. These are previews on the databases of run ``srhv_n10``,
not the release itself, which is to come from a ``make signoff`` on a clean checkout.

CI (``.ci/run``) passed on commit f933824 from a clean clone with an empty ``HOME``
("ci: 9 passed, 0 failed", 9 minutes 21 seconds), and again on commit 38288ed, which
changed only documents since (9 passed, 11 minutes 56 seconds on six cores beside the
clean run).

What is left
------------

- ``make signoff`` has not been run end to end from a clean checkout. A run of commit
  077ba2a from a clean clone (``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12``) was started
  after the sign-off of ``srhv_n10``: the lane's flow took 30 minutes, the top from
  synthesis to its routed extraction 57 minutes (clock tree 6, global route 5, detailed
  route 35), the ECO 62 minutes and the patch 45 (0 router violations left after each; the
  first fix round read -52.3 ps of setup at SS on the patched database and +15.4 ps after
  its repair, before routing), and it was in that round when this record was written.
  With the three fix rounds (about 20 minutes each), the two sign-off runs (about 20 minutes and an hour) and the
  project's checks (about 40 minutes), it takes about six and a half hours.
- That run showed the lane's flow to be not repeatable. Its lane's clock tree stage wrote
  a database other than the signed-off build's from the same placed database (sha256
  8213b92dceba in both); its log differs only in ``optimize_mirroring``::

     < [INFO DPL-0020] Mirrored 8135 instances
     > [INFO DPL-0020] Mirrored 8134 instances

  Two more runs of that stage from the signed-off build's placed database, side by side
  at 6 threads (``build/an/detest1`` and ``detest2``), gave one each of the two results
  (sha256 8ca7ed10a60e, the signed-off build's, and 0c6967418fd6, the clean clone's). From
  there the builds differ: the clean lane's final report read +2.6 ps setup and +3.8 ps
  hold, against +16.2 and +8.0 for the signed-off build. Three more runs with
  ``set_thread_count 1`` just before ``optimize_mirroring`` (``detest3`` to ``detest5``)
  still gave both results (8,135, 8,134 and 8,135 cells), so the step is not repeatable
  on one thread either; three runs with the step left out (``detest6`` to ``detest8``,
  scripts under ``build/an``) wrote the same database each time (sha256 4af9e108cda8).
  The step takes 1.4% off the lane's wire length there (161,108.8 to 158,860.0 um of
  HPWL). The top's placement and tree stages, and the lane's placement stage, run the same
  step. Leaving it out of the flow changes every stage after it at both levels, so it was
  not done while the clean run above was under way; it is the next step if that run does
  not pass.
- The lane's Liberty view has scalar setup and hold arcs written at zero transition, and
  reads the top's slow spine inputs up to 25 ps better than flat timing does. The third
  round works around it with a session margin; writing the views with the transitions
  that the top gives would change the lane's views and so every top stage after them.
- The SS port register figure has 1.2 ps to spare (48.8 ps against 50), on a top register
  (``u_ingress.lane_valid[0]``) that the fix rounds moved only with every other top
  register.
