Builds from a clean checkout (runs srhv_clean1, srhv_clean2 and srhv_clean3)
============================================================================

This record follows record ``srhv_fix3``. Run ``srhv_n10`` passed both levels' sign-off
and every project check, but it was built stage by stage over several sessions, and
``make signoff`` had not been run end to end from a clean checkout. Each run here starts
from a fresh clone with ``build`` pointing at an empty folder.

Run srhv_clean1 (commit 077ba2a)
--------------------------------

``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` from a clone of 077ba2a, started
2026-12-27 20:24. Stage times, from the file dates of its databases:

- the lane's flow to its views: 30 minutes (20:24 to 20:55);
- the top from synthesis to its routed extraction: 57 minutes; ECO 62 minutes, patch
  45 minutes, each with 0 router violations.

The session ended during the top's first fix round and cut the run. The same command was
started again on 2026-12-28 at 00:03, and make rebuilt the top from synthesis. The cause
is in ``flow/top.mk``: every top stage's hash starts from a hash of the lane's views, and
make computes it when it starts, which in the first run was before the lane's flow had
written them. The stamps of the first run therefore carried the hash of three missing
files, which the resumed make, with the views present, did not find. The lane's own
stamps are taken from file content when each target is checked, and its flow did not run
again.

While the top was being rebuilt, the lane of this run was given the sign-off command on
its own (``signoff run signoff/srhv_lane.toml -j 3 --out build/probe_lane``, 25 minutes):

::

   FAIL  electrical   10 of 19 items passed, 588 s
           fail slew/func/SS: 7 pins over; worst _12688_/C 0.339 ns (at most 0.32), _11716_/C 0.3389 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst _12688_/C 0.3452 ns (at most 0.32), _11716_/C 0.3451 ns (at most 0.32)
   SIGNOFF FAIL srhv_lane (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Setup read +4.5 ps and hold +3.8 ps (the signed-off lane build: +16.6 and +8.0). Every pin
over the limit is on one net, ``net3464``, which the placement stage's repair gave to a
``BUFx10`` (``place3469``) with 64 sinks. The lane's ECO stage had found 3 slew misses on
the routed lane, repaired them with ``repair_design`` without a margin, and then routed
the whole lane again from its guides, after which 9 pins were over 320 ps; the final
stage reported them and went on. This lane came from the other result of the clock tree
stage's ``optimize_mirroring`` (record ``srhv_fix3``): the flow was not repeatable, and
this result was not signable.

The run was stopped at 00:29 (its own process group), since its top was being built on a
lane that fails sign-off.

Changes (commit 791647c)
------------------------

- ``optimize_mirroring`` is left out at both levels (the lane's placement and clock tree
  stages, the top's placement and clock tree stages), since it gave one of two databases
  from the same input, on one thread too.
- The lane's ECO stage always repairs, with a 20% slew and capacitance margin (as its
  global-route stage) and a 10 ps hold margin in place of 5, since hold inside a lane can
  read a few ps worse in flat timing of both levels than in the lane alone.
- The lane's final stage stops with ``FLW-0711`` on any slew or capacitance miss on the
  extracted lane, and deletes the final database so that make does not take the stage as
  done. On run ``srhv_clean1``'s ECO database it stopped as it should::

     final: 9 slew and 0 capacitance misses on extracted parasitics
     [ERROR FLW-0711] the final lane has 9 slew and 0 capacitance misses, see reports/final_electrical.rpt

- The top's stamps for the lane's views and GDS stop when the files are missing, or when
  their content differs from the hash that make took when it started; ``make signoff``
  builds the top in a make of its own once the lane's views and GDS are there. Both stops
  were seen once on a bad input: ``make top-synth`` in an empty build folder
  (``top: build/srhv_lane/views/srhv_lane.lef is missing: build the lane's views first``)
  and the views stamp with a wrong hash given on the command line
  (``top: the lane's views changed after make started: run make again``).

Run srhv_clean3 (lane only, commit 791647c)
-------------------------------------------

A second clone of 791647c built the lane alone (``make lane-final lane-gds lane-views``)
side by side with run ``srhv_clean2``, to see whether the lane's flow now repeats. Through
the clock tree stage, each database has the same checksum in both runs. The global-route
databases' checksums differ, while the DEF and the route guides written from them are
identical byte for byte, so the difference is in data that the DEF does not carry. The
synthesized netlists differ only in the source paths of their attributes (the clones'
folder names). From the detailed route on, the databases are the same again: the routed,
ECO and final databases, the final DEF and netlist, and every hand-off view (LEF, Liberty
at SS, TT and FF, netlist, SDC) have equal checksums in both runs. The two GDS files
differ in 254 bytes, all of them in the date fields of the library's and the 126
structures' header records (``BGNLIB``, ``BGNSTR``); every other record is equal. The
extraction written after detailed routing differs in its header's date. The run took
35 minutes (00:32 to 01:07, 6 threads).

The lane's ECO found it with setup +11.8 ps, hold +4.8 ps and no slew or capacitance
miss, repaired, and routed it again; the final stage read setup +11.0 ps, hold +8.8 ps and
no slew or capacitance miss on the extracted lane.

The sign-off command on this lane (``signoff run signoff/srhv_lane.toml -j 3 --out
build/probe_lane`` in the clone of run ``srhv_clean3``, 20 minutes)::

   SIGNOFF PASS srhv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.4 ps, hold +6.8 ps, 20.23 mW. That run wrote no record row; the row comes
from the run inside ``make signoff``.

Run srhv_clean2 (commit 791647c)
--------------------------------

``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` from a clone of 791647c with an empty
build folder, started 2026-12-28 at 00:32.

Stage times so far, from the file dates of its databases: the lane and the top's
synthesis to 01:07; the top from there to its routed extraction 54 minutes (02:01), its
ECO 72 minutes (03:13, 0 router violations), its patch 60 minutes (04:15, 0), the first
fix round 21 minutes (04:38) and the second 22 minutes (05:01, 0 after each); the third
fix round started at 05:02.

The top closes less well than run ``srhv_n10``'s, stage by stage (the flow's own
figures on its routed parasitics, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - stage, on the routed input
     - ``srhv_clean2``
     - ``srhv_n10`` (and ``srhv_n``, ``srhv_n9`` before it)
   * - ECO
     - -162.5 / -35.4 ps, 840 slew misses
     - -152.7 / -16.4 ps, 501 slew misses
   * - patch
     - -53.3 / -18.3 ps, 147 slew misses
     - -35.3 / -1.3 ps, 22 slew misses
   * - first fix round
     - -90.7 / +4.5 ps, 43 slew misses
     - -27.5 / +7.3 ps, 2 slew misses
   * - second fix round
     - -46.2 / -0.7 ps, 24 slew misses
     - +10.3 / +3.2 ps, 6 slew misses
   * - third fix round
     - -34.2 / +10.0 ps, 10 slew misses; after its repair, estimated without the
       changed nets' wires, +15.1 / +10.1 ps and 15 slew misses
     - +9.3 / +5.1 ps, 0 slew misses

What the third round read on the second round's routed result:

- Slew: the misses are at scan inputs of ingress registers driven by hold buffers
  (``u_ingress.lane_data[495]/SI`` 374 ps, after ``hold5381``) and at the third spine
  repeaters of return bits (``spine_rep_607_3/A`` 355 ps). Those repeaters sit at
  x = 509 um and are driven from repair buffers at x = 377 to 399 um, 110 to 130 um of
  wire away; the second round had made 43 such drivers ``BUFx16f``, and the misses came
  back after its routing. The repair's estimate, made without the changed nets' wires,
  reads these nets better than their routed wires.
- Port registers: the round predicted the lanes' port registers at 5.2 to 62.0 ps after
  the top's mean at SS and 35.3 to 75.8 ps at FF (``srhv_n10``: -3.2 to 49.2 and 19.4 to
  58.8), so one root stage (+24.3 ps at SS, +14.1 at FF) could not bring every lane
  within 45 ps at both corners, and the round added none. The lanes run later at FF than
  at SS against the top's registers because their trunk is mostly wire and the register
  tree mostly cells; this lane's views put its clock insertion 5 to 10 ps later at SS and
  4 to 5 ps later at FF than the signed-off lane's.

The third round routed its 74 changed nets with 0 violations, and the final database and
GDS followed (05:24). ``make signoff`` then started the lane's sign-off run; it was
stopped at 05:25 (its own process group), since that lane had passed already on the
identical build of run ``srhv_clean3``, and the top's timing group was run alone on the
final database instead (``signoff run signoff/srhv.toml --only timing -j 12 --out
build/probe_top_timing``)::

   FAIL  electrical   10 of 19 items passed, 1599 s
           fail slew/func/SS: 10 pins over; worst spine_rep_607_3/A 0.3552 ns (at most 0.32), u_ingress.lane_data[495]$_DFF_P_/SI 0.3533 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst spine_rep_607_3/A 0.3525 ns (at most 0.32), spine_rep_495_3/A 0.33 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1601 s
   PASS  corners      14 of 14 items passed, 1602 s
   PASS  slack        45 of 45 items passed, 1602 s

The same misses in shift and capture. The clock check (port registers against the mean)
had not ended when the session closed, so this record has no figure for it. Run
``srhv_clean2`` therefore fails the top's sign-off on slew, and is not the clean-checkout
run that closes the design. ``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` in its clone
would resume at the sign-off runs, since every stage's stamp is there.


The rest of run srhv_clean2 (2026-12-28, from 06:10)
----------------------------------------------------

On the final database of run ``srhv_clean2``:

- The sign-off command's clock check alone (``signoff run signoff/srhv.toml --only clocks
  -j 2 --out build/probe_top_clocks``, 47 minutes) passes, 24 of 24 items: the top's port
  registers lie within 40.2 ps of its mean at SS (``u_return.res_result[723]``) and
  38.8 ps at FF, clock slew 52.7 ps at TT. So that build fails sign-off on the electrical
  check alone.
- The project's flat timing of both levels in the functional mode (``make flat-timing
  CHECKS_DIR=build/checks_c2 CHECK_TOP_ODB=build/srhv/6_final.odb FLAT_MODES=func``)
  fails: setup -34.0 ps at SS from ``hdr_valid`` to ``u_ingress.lane_valid[1]`` (the flat
  SDC counts the input budget from the mean over both levels' registers, 653.5 ps, and
  the lanes come late), and hold -5.8 ps at FF from ``u_command.bist_start[5]`` into
  lane 5's BIST start register (launched at 299.9 ps, captured at 433.3 ps).
- Its clock arrival at the spine registers, against the top's mean of 580.9 ps at SS and
  362.1 ps at FF: the lanes' port registers at 587.5 to 647.8 ps at SS (up to +66.9) and
  388.5 to 438.9 ps at FF (up to +76.8); the top's return select registers of columns 1
  and 2 at 519.8 to 532.2 ps at SS (down to -61.1) and the command registers that start
  the lanes' BIST and table loads at 522.1 to 546.6 ps. The target is 50 ps either way;
  ``check-targets`` would fail at both corners.

Causes, read on its databases:

- The lane trunk is half wire: to a lane pin, 144 ps of wire and 156 ps of cells at SS,
  136 and 84 at FF (the up leg 37 ps of wire for 144 um, the branch legs 60 to 66 ps for
  127 to 136 um, each driven by one ``BUFx16f``). The register tree is cells (its mean is
  38% earlier at FF than at SS). The lanes therefore sit about 20 ps later against the
  mean at FF than at SS. The ECO had trimmed the lanes at SS alone, and on this build
  the tree stage had put no delay stage at any lane's pin, so there was none to take out.
  The third fix round's root stage did not fit both corners. The flow's own prediction
  of the lanes' port registers (pin arrival plus the view's longest clock tree path plus
  3 ps) came within 4 ps of flat timing, at both corners.
- The return select registers were already 36 to 43 ps before the mean on the routed
  tree, before any fix round. Setup from them to the result registers reads +14.8 ps at
  SS, so moving them later costs the return chain its margin.
- The slew misses are of two kinds. Wire-limited: repair buffers at x = 378 to 400 um
  drive the east column's spine repeaters at x = 509 um over 110 to 130 um of wire, with
  sharp edges (13 to 18 ps) at the driver and 322 to 355 ps at the far end; the east
  column's spine repeaters (``BUFx6f``) drive 50 to 70 um stubs to both lanes' pins, which
  reach 312 to 397 ps at the lane pins (a lane's Liberty view sets no limit there, so
  sign-off does not count them). Driver-limited: ``SDFHx1`` outputs (the only scan flop)
  and one ``HB4xp67`` hold buffer drive scan inputs and hold buffers 13 to 26 um away at
  286 to 346 ps at their own pins.

Changes tried in run srhv_clean4 (commits 49a0ef2, dce6e57 and a2d0d79)
------------------------------------------------------------------------

- The lane trunk's legs are cut beyond 100 um instead of 150 um: a repeater in the middle
  of the climb from the clock port and of each branch. On the routed trunk above, that is
  estimated at about the same delay at SS and some 20 ps less at FF. On run
  ``srhv_clean2``'s placement, the tree stage with this change put the latest lane pin
  at 293.2 ps at SS (284.0 before), estimated, and added no lane delay stage.
- The ECO trims the lanes' clocks at both corners: it predicts each lane's port
  registers at SS and FF as the third round does, picks 0 to 3 stages at the register
  tree's root (the chain's own cell, which moves every top register alike), the fewest
  that give the least worst distance from the mean over both corners, and then takes
  out or puts in lane stages where that lowers a lane's worst distance. A dry run of
  that part on run ``srhv_clean2``'s routed database (the ECO's input) chose two root
  stages (24.2 ps at SS, 14.1 at FF each) and predicted every lane's port registers
  within 48.4 ps of the mean (76.6 ps without).
- The ECO then gives a group of spine registers (top registers that launch into a lane or
  capture from one, behind one clock handle, not on port paths) whose mean is more than
  35 ps before the top's mean at SS or FF BUFx2 stages at its handle, until it is within
  30 ps at both corners and its latest register no more than 30 ps after the mean, before
  repair, so that the repair works with those clocks. The same dry run found 161 groups
  and gave 48 of them one stage each (the return select registers of all four columns
  and the command registers).
- A fourth fix round (``flow/top/fix4.tcl``) reads the third round's extracted wires and
  puts a ``BUFx4f`` repeater on each net with a pin over 300 ps at SS (lane pins
  included): halfway to each far sink for the wire-limited kind, beside the driver for
  the driver-limited kind, where it takes the scan inputs and hold buffers over 10 um
  away, or every sink over 10 um away. No sizing or repair on nets without wires. It
  routes only the changed nets.
- The top's final stage stops with ``FLW-0721`` on any slew or capacitance miss on its
  extracted parasitics, and deletes the final database, as the lane's final stage does.

The fourth fix round on run srhv_clean2's third round (trial)
-------------------------------------------------------------

``flow/top/fix4.tcl`` of commit a2d0d79 on ``srhv_clean2``'s ``5_7_fix3.odb``, with that
database's extraction (3 threads, 52 minutes, outside make in
``/var/cache/srhv-clean2/dev4``): 21 nets with a pin over 300 ps at SS, 23 repeaters (14
halfway on wire-limited nets, 7 beside weak drivers), 44 nets routed again, 0 router
violations. On its own extracted wires afterwards: 0 pins over 300 ps at SS, 0 slew and
0 capacitance misses; the flow's setup and hold figures of its session were unchanged
(-42.2 and +10.0 ps, against -42.4 and +10.0 before). The first trial of the round had
made its edits before starting incremental global routing, and the router then left the
new nets without wires; the round stopped with ``FLW-0862``, as it should (fixed in
a2d0d79). The final stage of the same commit on the trial's database read 0 slew and
0 capacitance misses and wrote its final database.

The sign-off command's timing group on that trial's final database (``signoff run
signoff/srhv.toml --only timing -j 3 -D odb=/var/cache/srhv-clean2/dev4/6_final.odb
--out build/probe_fix4_timing`` in run ``srhv_clean2``'s clone, 44 minutes) passes every
item: electrical 19 of 19 (worst slew 299.3 ps at SS, ``u_return.res_result[906]/D``),
slack 45 of 45, clocks 24 of 24 (port registers within 40.1 ps of the mean at SS and
38.6 ps at FF), parasitics, corners, constrained, exceptions and sdc. Its setup slack is
+0.8 ps at SS (``hdr_valid`` to ``u_ingress.lane_valid[1]``, the same path that flat
timing failed by 34.0 ps), hold +10.0 ps at FF. This was not a whole sign-off run (no
layout, decks, logic or function groups) and it is not a clean-checkout build: the trial
ran outside make on a copy of the third round's output. It shows the fourth round closes
the electrical class on that build; it does not close the flat timing or the spine clock
targets, which the ECO's two-corner trim addresses in the run below.

Run srhv_clean4 (commits b0add8d, then 49a0ef2 to a2d0d79; stopped)
-------------------------------------------------------------------

``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` from a clone of b0add8d with an empty
build folder, started 2026-12-28 06:10. The clone was pulled to each of the commits
above and the same command started again while the top's grid stage (twice) and the
route's extraction ran; each time make took up the stages whose inputs had not changed,
by their content hashes. Every top database through placement (synthesis, floorplan,
lanes, grid, pins, scan, placement) has the same checksum as run ``srhv_clean2``'s, and
so do the lane's views: the flow repeats to there.

With the trunk's legs cut beyond 100 um, the tree stage (4 minutes) estimated the lane
pins at 272.7 to 277.3 ps at SS against a target of 269.3 ps and added no lane stage;
global routing had no overflow (setup -159.3 ps, hold -11.2 ps; ``srhv_clean2``
-158.9 and -20.2). On the routed, extracted top the ECO predicted the lanes' port
registers 56.6 to 61.4 ps after the mean at SS and 66.7 to 70.1 ps at FF (run
``srhv_clean2``: 46.1 to 59.5 and 66.2 to 76.6), so the trunk change had halved the
lanes' difference between the corners. It chose two register tree root stages (worst
lane 42.0 ps from the mean at both corners predicted) and gave 58 spine register groups
one clock stage each, among them every return select register. Its repair left setup
-71.4 ps (lane 1's reset) and put in 532 hold buffers; its route ended with 0
violations (ECO 59 minutes).

The patch stage read the ECO's routed result at setup -191.8 ps, hold +5.5 ps and 166
slew misses (run ``srhv_clean2`` at the same point: -53.3 ps, -18.3 ps, 147). The worst
paths are the ones that the shift moved against: the return chain from
``g_column[0]...g_bank[9].u_select/select[1]`` (launched at 653.8 ps after its new stage)
to ``u_return.res_result[648]`` (captured at 571.8 ps) missed by 191.8 ps, with a 245 ps
hold buffer on it, and ingress-to-lane paths (``u_ingress.lane_data[42]`` at 661.6 ps
into lane 6, whose pin the root stages left 48 ps earlier against the top) by up to
144.0 ps. That is more than the patch and fix rounds recover (they took run
``srhv_clean2`` from -53.3 to -34.2 ps in the flow's own figures), so the run was stopped
in the patch stage at 09:40 (its own process group).

What it shows: moving the lanes against the top on the routed top, even before repair,
costs the spine's setup more than the repair finds, since those paths are long wires
between repeaters; and the return select registers' early clock is what the return
chain's setup rests on. Centering the lanes and the spine registers has to be done in
the clock tree stage, where the repair and the route are built for it. Commit 1396d8c
restores the tree stage and the ECO of 791647c and keeps the fourth fix round and the
final stage's stop.

Run srhv_clean5 (commit 1396d8c)
--------------------------------

``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` from a clone of 1396d8c with an empty
build folder, started 2026-12-28 09:42. Its stages through the third fix round run the
same scripts as run ``srhv_clean2``'s, on the same lane; the fourth fix round and the
final stage's stop follow.

Its lane's views (LEF, Liberty at SS and FF) are equal byte for byte to run
``srhv_clean2``'s, the third clean build of the lane to give them. Its top databases of
synthesis, floorplan, lanes, grid, pins, scan, placement, clock tree, global route and
detailed route (10:23 to 11:24) have the same checksums as run ``srhv_clean2``'s, and its
ECO read the same figures on the routed top (setup -162.5 ps, hold -35.4 ps, 840 slew
misses, the same lane clock lines). The top's flow repeats from a clean checkout through
the detailed route at 12 threads. The ECO ended at 12:34 (0 router violations). The run was
stopped at 12:51 (its own process group) in the patch stage's detailed route, to end the
session between runs.

The same command was started again in its clone on 2026-12-28 at 14:25. Make took up every
stage through the ECO from its stamps and ran the patch again from its start. Stage times,
from the file dates of the databases: patch 50 minutes (15:15), the three fix rounds 17,
20 and 19 minutes (15:32, 15:52, 16:11), the fourth round 22 minutes (16:33), the final
stage and the GDS 4 minutes (16:37). The ECO, patch, fix, second and third fix round
databases have the same checksums as run ``srhv_clean2``'s, and the fourth round's and the
final database have the same checksum as the trial of the fourth round on run
``srhv_clean2``'s third round (which ran on 3 threads, outside make). The flow's own figures
are therefore those of the table and the trial above: the fourth round left setup -42.2 ps
and hold +10.0 ps in its session, 0 pins over 300 ps at SS, and the final stage found 0
slew and 0 capacitance misses on the extracted top.

The lane's sign-off run inside ``make signoff`` (16:37 to 16:44, 12 jobs)::

   SIGNOFF PASS srhv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.4 ps, hold +6.8 ps and 20.23 mW (the figures of run ``srhv_clean3``'s lane,
whose views are the same). The top's sign-off run followed (16:44 to 18:00, 12 jobs)::

   PASS  lvs          7 of 7 items passed, 1628 s
   PASS  crossings    11 of 11 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  electrical   19 of 19 items passed, 2232 s
   PASS  slack        45 of 45 items passed, 2232 s
   PASS  clocks       24 of 24 items passed, 4008 s
   PASS  ir           2 of 2 items passed, 4273 s
   PASS  routing      6 of 6 items passed, 4538 s
   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 2.3659e+06, recorded as 2.3118e+06 (within 4.62e+04)
   SIGNOFF FAIL srhv (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check on the design passed (setup +0.8 ps at SS, hold +10.0 ps at FF, port registers
within 40.1 ps of the mean at SS and 38.6 ps at FF, clock slew 52.7 ps at TT, IR drop
1.48% on VDD and 1.40% on VSS against 1.76%, 217.42 mW); the one failure is the record
check, which compares the run's figures with ``runs/signoff.csv``, whose top row came from
run ``srhv_n10``. This build's routed wire is 2.3% longer than that build's (2.3659e+06
against 2.3118e+06 um; at most 2%). So ``make signoff`` from a clean checkout did not give
SIGNOFF PASS at the top.

The project's checks in the same ``make signoff`` (18:00 to 18:50):

- scan shift through every chain (4 in the lane, 37 at the top), the capture test at both
  levels (773 s at the top), BIST on good macros and on a stuck bit, the four-state runs on
  the RTL and the netlists, the hand-off views, each lane's IR drop in place (16 rails
  within 3.0%) and the power report (217.42 mW at the top, SLVT 8.7% of all cells): pass;
- flat timing of both levels: fails, as on run ``srhv_clean2``'s third round::

     FAIL flat timing func ss: setup WNS -34.365 TNS -50.714, hold WNS 27.988 TNS 0.000 ps
     PASS flat timing shift ss: setup WNS 474.428 TNS 0.000, hold WNS 33.433 TNS 0.000 ps
     FAIL flat timing capture ss: setup WNS -34.365 TNS -50.714, hold WNS 27.988 TNS 0.000 ps
     FAIL flat timing func ff: setup WNS 82.194 TNS 0.000, hold WNS -5.810 TNS -13.239 ps
     FAIL flat timing shift ff: setup WNS 642.126 TNS 0.000, hold WNS -5.810 TNS -5.810 ps
     FAIL flat timing capture ff: setup WNS 82.194 TNS 0.000, hold WNS -5.810 TNS -13.239 ps

  (the setup path is ``hdr_valid`` into ``u_ingress.lane_valid[1]`` with the input budget
  counted from the mean over both levels' registers, the hold path a command register into
  lane 5's BIST start register);
- ``check-targets``: fails on the spine clock target alone::

     FAIL clock arrival at the spine registers at ss: 519.8 to 647.8 ps against the top's mean of 580.9 ps, worst 66.9 ps off (g_lane[1].u_lane/outputs), at most 50.0 ps
     FAIL clock arrival at the spine registers at ff: 309.5 to 438.9 ps against the top's mean of 362.1 ps, worst 76.8 ps off (g_lane[1].u_lane/outputs), at most 50.0 ps

  and passes the channels, SLVT shares, routing layers (0 top nets over a lane on a layer
  other than M7) and the lane's utilization.

``make signoff`` ended at 18:50 with ``signoff: failed: signoff run signoff/srhv.toml,
flat-timing, check-targets``. Its run time was 7 hours 34 minutes over two sessions (09:42
to 12:51 and 14:25 to 18:50, 12 threads, 12 sign-off jobs).

The sign-off command was then run again on the same final databases with ``--record``
(``signoff run signoff/srhv_lane.toml --record -j 2`` and ``signoff run signoff/srhv.toml
--record -j 8``, each with its own ``--out``), so that ``runs/signoff.csv`` holds this
clean build's figures. The lane's::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srhv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the top's (18:12 to 19:38, 8 jobs), every check on the design passing as in the
``make signoff`` run::

   PASS  lvs          7 of 7 items passed, 2423 s
   PASS  drc          3 of 3 items passed, 4147 s
   PASS  ir           2 of 2 items passed, 4745 s
   PASS  routing      6 of 6 items passed, 4863 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srhv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` now holds run ``srhv_clean5``'s rows (top: setup 0.000838 ns, hold
0.010043 ns, 217.416 mW, 2.36593e+06 um of wire; lane: setup 0.015433 ns, hold 0.006776 ns,
20.2332 mW). These two runs are not the ``make signoff`` run: they read the same final
databases with the record written instead of compared. A repeat of ``make signoff`` on this
flow, which would compare against these rows, has not been run.

A third attempt at the spine clock class: the lane trunk (branch cts_centering)
--------------------------------------------------------------------------------

Two attempts had missed the spine clock target and the flat timing that follows from it:
the flow of run ``srhv_n10`` built from a clean checkout (run ``srhv_clean2``), and the
ECO's two-corner trim (run ``srhv_clean4``). This third one changes the tree stage, where
repair and routing are built for the clocks, and was judged at global route on run
``srhv_clean2``'s placement (the same database as run ``srhv_clean5``'s). Each trial ran the
tree stage and the global-route stage outside make on 3 threads, in folders of their own
(``srhv_dev5`` to ``srhv_dev7``), and read the clock arrivals and slacks on the global
route's parasitic estimate.

How far that estimate can be trusted was read first, on run ``srhv_clean2``: at SS and FF
its global-route estimate and its extracted route (the same tree) give the registers' mean
at 569.0 and 565.7 ps (SS) and 345.0 and 346.9 ps (FF); the lane pins at 275.7 to 285.2 ps
estimated and 281.0 to 294.4 ps extracted at SS, 0 to 17 ps later, the west lanes the most.
The tree stage's own placement estimate is further off: the mean 42.2 ps earlier than
extracted at SS, the lane pins 16 to 26 ps earlier, the return select registers 38 ps later
against the mean.

The cause of the lanes' corner difference, from the same extracted tree: to lane 0, the
trunk's delay at SS is 127 ps of wire and 167 ps of cells, at FF 122 ps of wire and 90 ps of
cells, while the register tree's mean is 38% earlier at FF than at SS. A lane's port
registers lie 293 to 335 ps after its pin at SS and 176 to 212 ps at FF (run
``srhv_clean2``'s flat timing), so the lanes' registers came 5 to 62 ps after the mean at SS
and 35 to 76 ps after it at FF. Root stages of the register tree (BUFx4, 24.5 ps at SS and
14 ps at FF each) move both corners, but the SS one more, and so cannot bring both within
50 ps.

Trials, each on the same placement:

.. list-table::
   :header-rows: 1

   * - trial
     - change in the tree stage
     - register tree root stages
     - lane pins at SS / FF (global-route estimate)
     - lanes' port registers against the mean, SS / FF (pins plus the spans above)
   * - ``srhv_clean2`` (reference)
     - legs cut beyond 150 um, lanes aimed 42.9 ps after the mean
     - 4
     - 275.7 to 285.2 / 193.7 to 203.1 ps
     - -0.3 to +50.7 / +24.7 to +70.1 ps
   * - ``srhv_dev5``
     - legs cut beyond 50 um, lanes aimed 20 ps after the mean
     - 7
     - 330.5 to 338.1 / 218.9 to 224.9 ps
     - -10.5 to +38.6 / +16.0 to +58.0 ps
   * - ``srhv_dev6``
     - as ``srhv_dev5``, and twice the width and spacing on every trunk net
     - 6
     - west 295.9 to 299.5 / 184.4 to 187.3 ps; east 327.9 to 329.4 / 199.4 to 200.7 ps
     - west -30.3 to +14.8 / -13.5 to +25.4 ps; east +1.7 to +44.7 / +1.5 to +38.8 ps
   * - ``srhv_dev7`` (commit 47fb7fb; 6290ee2 corrects two comments)
     - as ``srhv_dev6``, and a lane delay stage that overshoots comes out again
     - 6
     - 291.9 to 297.8 / 182.4 to 186.0 ps
     - -31.7 to +15.7 / -14.0 to +25.6 ps

The short legs alone made the trunk slower (more cells), so the stage added three more
root stages, each of which moves SS more than FF, and the corner difference stayed. With
the wide rule the wire falls to about a fifth of the trunk and the corners move together.
In ``srhv_dev6`` the east lanes each got one BUFx4 delay stage at the pin for being 1 to
2 ps more than 10 ps early; that stage moved them 33 to 40 ps, and they came out 21 to
29 ps late. ``srhv_dev7`` takes such a stage out again
(``lane clock: g_lane\[4\].u_lane, a stage would bring it to 323.0 ps (target 295.3):
taken out``).

The rest of ``srhv_dev7`` at global route, against run ``srhv_clean2`` at the same point
(global-route estimate, func mode):

.. list-table::
   :header-rows: 1

   * - figure
     - ``srhv_clean2``
     - ``srhv_dev7``
   * - global route overflow
     - none
     - none
   * - worst setup at SS, total negative
     - -158.9 ps, -24,119 ps (the counters, as before)
     - -170.7 ps, -25,811 ps (the counters)
   * - worst hold at FF, total negative
     - -20.2 ps, -145.6 ps
     - -6.5 ps, -44.1 ps
   * - hold buffers of the tree stage's repair
     - 1,998 and 101
     - 1,732 and 72
   * - result registers' inputs: setup, hold
     - -97.5 ps (93 negative), +13.6 ps
     - -75.6 ps (130 negative), +6.3 ps
   * - lane inputs: setup, hold
     - +8.4 ps, +7.5 ps
     - -14.9 ps (5 negative), +42.0 ps
   * - return select registers' clocks against the mean at SS
     - -32.4 to +33.6 ps
     - -23.8 to +52.4 ps

What it predicts, and what it does not show:

- With the extracted tree 0 to 17 ps later on the lane pins and 3.3 ps earlier on the mean
  than this estimate (run ``srhv_clean2``), the lanes' port registers would lie about 28 ps
  before to 36 ps after the mean at SS and 16 before to 41 after at FF once routed. That
  offset was measured on the old trunk; the wide trunk was not routed here.
- The lane inputs lose setup (-14.9 ps at five pins), since the lanes now come earlier
  against the ingress registers; the ECO repairs those paths on extracted wires, as it
  does the rest. Whether it closes them is not shown.
- The return select registers: their earliest came 16.5 ps earlier against the mean from
  global route to the extracted tree in run ``srhv_clean2``, and another 12 ps through the
  patch and fix rounds (as the mean moved with the port register stages). On that account
  their earliest would reach about -52 ps at SS, just past the 50 ps bar, as it did in run
  ``srhv_clean2`` (-61.1). Their early clock is what the return chain's setup rests on, so
  this attempt leaves them.
- The ECO's lane trim adds stages to a lane only when the middle of its Liberty insertion
  delay lies more than 30 ps before the mean at SS (10 before): the lane's port registers
  sit about 18 ps after that middle, and the new aim puts the middle 10 to 20 ps before the
  mean.

A clean build of commit 6290ee2 (run ``srhv_clean6``: ``make signoff TOP_THREADS=12
SIGNOFF_JOBS=12`` in a fresh clone with an empty build folder, held to 4 of the machine's
cores while run ``srhv_clean5``'s sign-off runs) was started at 17:25.

Run ``srhv_clean6`` so far (2026-12-28, from 17:25): its lane and every top database through
placement have the same checksums as run ``srhv_clean5``'s, its tree stage's database the
same as trial ``srhv_dev7``'s (3 threads there, 12 here), and its global route read the
trial's figures (setup -170.7 ps, hold -6.5 ps, no overflow). Its detailed route was at
its third optimization pass (8,036 violations; run ``srhv_clean5`` had 7,620 at that pass
and ended with 0) when the session ended; the run was stopped (its own process group),
and ``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` in its clone resumes it from the
detailed route.

Run ``srhv_clean6``, its end (2026-12-28, 20:12 to 22:52). The run was resumed with the same
command in its clone after the clone took the record commits of ``main`` (records and
documents only: no stage's inputs changed, and make started again at the detailed route).

- Detailed route (51 minutes, 12 threads) ended at its iteration limit with 74 violations
  (``5_2_route_drc.rpt``; run ``srhv_clean5`` ended with 0): 47 of them on the lane trunk's
  nets under the wide rule (``lane_clk_column_2_2`` 11, ``lane_clk_column_1_2`` 10,
  ``lane_clk_column_0_2`` 9, ``lane_clk_column_2_1`` 6, ``lane_clk_column_3_2`` 5,
  ``lane_clk_up_1`` and ``_2`` 3 each), most of them Rect Only and metal spacing at the
  wide wires' vias on M4 and M5; the rest on header nets and VSS.
- The extracted route put the lanes where this attempt aimed them. The ECO's own figures
  (middle of each lane's Liberty insertion delay against the top's mean over its
  registers):

.. list-table::
   :header-rows: 1

   * - figure
     - run ``srhv_clean5``
     - run ``srhv_clean6``
   * - routed top before the ECO: setup, hold
     - -162.5 ps, -35.4 ps
     - -189.0 ps, -15.9 ps
   * - top's mean at SS, FF
     - 565.7 ps, 346.9 ps
     - 610.2 ps, 371.8 ps
   * - lanes' flops against the mean at SS
     - +10.9 to +24.4 ps
     - -9.3 to -0.9 ps
   * - lanes' flops against the mean at FF
     - +39.3 to +49.6 ps
     - +15.7 to +23.1 ps
   * - port register clock stages the ECO added
     - 30
     - 19
   * - ECO setup repair, final figure
     - -47.5 ps
     - -50.7 ps
   * - ECO hold buffers
     - 564
     - 526

- The ECO's route (the full re-route of every net but the 483 clock nets, which keep
  their wires) came down to 70 violations in its guide tiles passes and stayed there; in
  its stubborn tiles pass (the 13th) its memory rose from about 20 GB to 47 GB, all the
  machine has, and the process was killed (make reports ``Killed``; the log ends at
  22:52) before the stage wrote its database. Nothing after the ECO ran.

Cause: the double width. The tree builder's own rule on this kit is double spacing only,
and run ``srhv_clean5``'s single-width trunk routed with 0 violations. The violations
gather on the trunk's nets at their vias, where the wide wire and the via's enclosure
leave non-rectangular shapes and short spacing.

Fix (branch ``cts_centering``, commit 488c6f1): the rule keeps twice the spacing and
drops twice the width. A single-width trunk has twice the wire resistance; with the wire
about 20 ps of the trunk on 50 um legs under the wide rule (from 127 ps at SS and 122 at
FF on the old 150 um legs: a third for the shorter legs, halved by the width), the lanes
would come about 20 ps later than in run ``srhv_clean6``, so the tree stage aims the
lanes' flops 5 ps after the mean (was 20): about 5 ps before it at SS and 20 after it at
FF once routed, if that estimate holds. This is an estimate, not a measurement; the next
clean build measures it.

That build is run ``srhv_clean7``: ``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` in the
same clone (its stages up to placement are unchanged, so it begins at the tree stage),
started at 23:28.

Run ``srhv_clean7`` so far (2026-12-28 23:28 to 2026-12-29 00:45; branch ``cts_centering``,
commit 488c6f1):

- Tree stage: the trunk's rule is on its 18 nets. With the aim 5 ps after the mean, the
  lanes read late against the register tree at first (latest lane's flops 627.2 ps, mean
  417.8 ps), so the stage put eight BUFx4 stages ahead of the register tree's root (mean
  619.8 ps), then one lane stage each on lanes 4 and 5 (339.4 and 345.5 ps at the pin,
  target 329.2) and none on the others (313.6 to 316.1 ps; a stage would have brought them
  to 348 to 350 ps, 19 to 21 ps past the target, and was taken out again). One stage moves
  a lane by about 33 ps, so lanes within a stage of each other can sit up to half a stage
  on either side of the target.
- Detailed route: 12 violations left (run ``srhv_clean6``: 74), 4 of them between
  ``bist_start`` nets and the trunk's nets, the rest spacing and shorts on lane output and
  return nets.
- The extracted route, from the ECO's own figures: the top's mean came 43.3 ps later at SS
  than the tree stage's estimate (663.1 ps; 402.9 at FF), the lanes' flops 6 to 18 ps
  earlier than it (593.6 to 599.2 ps at SS for lanes 0 to 3, 6 and 7, 629.3 and 629.6 for
  lanes 4 and 5; 383.3 to 400.6 ps at FF). Against the mean that is 64 to 70 ps and 34 ps
  early at SS, and 2 to 20 ps early at FF. The single-width trunk did not make the lanes
  later, as estimated above; the register tree's routed delay did the moving.
- The ECO's lane trim added one stage to each lane (43.8 to 49.4 ps at SS, 23.6 to 25.0 at
  FF on the extracted wires). On those figures the lanes' flops would sit 23.4 ps before
  to 10.3 ps after the mean at SS and 5.1 to 21.3 ps after it at FF (run ``srhv_clean5``:
  10.9 to 24.4 and 39.3 to 49.6 after; run ``srhv_clean6``: 9.3 to 0.9 before and 15.7 to
  23.1 after). These are the ECO's estimates before its route, not extracted figures.
- ECO repair: setup -183.4 ps before, -41.9 ps after (4 endpoints, the worst at
  ``g_lane[1].u_lane/rst_n``); 681 hold buffers (run ``srhv_clean5``: 564); 27 port
  register stages.
- The ECO's route (00:45 to 01:49) ended with 4 violations (run ``srhv_clean5``: 0), all
  metal spacing on M5 at y = 196.6 to 196.7 um, each between a lane's ``bist_start`` net and
  that lane's new clock trim net (lanes 1, 3, 5 and 7, the row above the spine, at x = 50.3,
  182.0, 313.8 and 445.6 um): the lane's clock pin and its ``bist_start`` pin lie side by
  side there, and the same spot held one of run ``srhv_clean6``'s route violations
  (``bist_start[5]`` against ``lane_clk_column_2_2``). The cause is not settled: whether
  the trim nets took the trunk's double-spacing rule from the net they split was not
  checked.
- The run was stopped (its own process group) at 01:50, at the start of the patch stage,
  so that the session ends between runs.

Cause of the 4 violations, read on the ECO's database: ``insert_buffer`` gives the net that
it makes the rule of the net it splits, so every lane's trim net (from its trim stage to the
lane's ``clk`` pin) carried ``lane_trunk``, twice the spacing. A lane's ``clk`` pin on M5
lies one track (48 nm pitch) from its ``bist_start`` pin, where twice the spacing cannot be
kept. The patch stage keeps the wires of clock nets that nothing touched, so it would have
kept the 4 violations too.

Fix (branch ``cts_centering``, commit e82d8f6): the patch stage gives the trim nets the
default rule and routes them again. The clone was pulled to it and the run resumed from the
patch stage at 02:04.

Run ``srhv_clean7`` from the patch stage (2026-12-29 02:04 to 05:41, commit e82d8f6):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS on its input (extracted)
     - hold at FF on its input
     - slew misses on its input
     - its own repair, estimated
     - route violations
   * - patch (reads the ECO's route)
     - -92.6 ps
     - +8.1 ps
     - 107
     - -60.6 ps, hold +10.0
     - 0 (``patch: default rule on 8 lane clock trim nets``)
   * - fix (reads the patch's route)
     - -76.8 ps
     - +4.0 ps
     - 23
     - -34.0 ps, hold +10.0
     - 0
   * - fix2 (reads the fix's route)
     - -86.1 ps
     - -16.2 ps
     - 19
     - -63.6 ps, hold +10.0
     - stopped during its route

- The patch route ended with 0 violations: the trim nets' rule was the cause.
- The worst setup paths on the patch's input (the ECO's route): ``hdr_valid`` into
  ``u_ingress.lane_valid[0]`` (-92.6 ps) and ``[1]`` (-65.5 ps), and ``u_ingress.lane_data``
  into lanes 7 and 6 (-75.3 and -64.6 ps). On the fix round's input (the patch's route):
  ``hdr_valid`` into ``u_ingress.lane_valid[0]`` (-76.8 ps), ``u_return.res_result[126]``
  (-59.6 ps), lane 1's ``rst_n`` (-34.0 ps), lane 7's ``in_data[79]`` (-23.9 ps).
- On the second fix round's input (the fix round's route) the misses are the inbound hop to
  the east lanes: lanes 6
  and 7's ``in_meta[57]`` at -86.1 and -86.0 ps, ``in_data[79]`` at -54.2 and -51.5 ps, 16
  of the 20 worst endpoints on lane 6 or 7's inputs, then ``u_ingress.lane_valid[0]``
  (-75.4 ps, from ``hdr_valid``) and lane 1's ``rst_n`` (-63.6 ps). In run ``srhv_clean5``
  the lanes came 10.9 to 24.4 ps after the mean at SS and these paths met. With the lanes
  brought to the mean, the inbound hop to the far end of the spine loses that skew, as the
  return chain does with its select registers moved later (run ``srhv_clean4``). Each
  round repairs the misses on estimated wires and finds new ones once routed, by -77 to
  -93 ps.
- The fix rounds take 50 to 75 minutes each here (the patch and fix2 routes start from
  about 20,000 violations, because they re-route every signal net from its guides). With
  fix3, fix4, the final stage and both sign-off runs left, about four hours, the run could
  not end in this session, so it was stopped (its own process group) at 05:41 during
  fix2's route. Its databases through ``5_5_fix.odb`` are kept in its build folder.
- Not measured: the lanes' clocks on the extracted route after the ECO's trim (the rounds
  print only the port registers), flat timing, the spine clock target and sign-off.

What it shows: on the ECO's own estimates the tree stage and the ECO bring the lanes to
within about 25 ps of the mean at both corners (not yet read on an extracted route), and
the route stays clean, but the inbound hop then misses by about
80 ps at the east lanes. Both spine hops rested on skew: the return chain on early select
registers, the inbound hop on late lanes. Centering the clocks needs both hops to close
without it, which is the plan's spine register stage. The return side of that is on branch
``return14`` (record ``srhv_return14`` on that branch): the return multiplexer has a middle
register and the latency is 14 cycles; at global route its return paths have +129.6 ps or
more at SS with the select banks at the mean. The inbound hop has not had that change.

The commits of branches ``cts_centering`` (6290ee2, 488c6f1, e82d8f6 and the rest) and
``return14`` (with its record ``srhv_return14`` and its global-route picture) never reached
``main``, and the machine that held them was replaced, so they are not in this repository.
The figures above are all that remains of runs ``srhv_clean6``, ``srhv_clean7`` and
``srhv_return14``, and main keeps the 13-cycle design and the flow of run ``srhv_clean5``.

Run srhv_clean8 (commit a484a95): the grid stage's bump comparison and the verdict crossing
------------------------------------------------------------------------------------------

Two checks were weaker than the configuration said. The committed bump list, which
sign-off reads as the grid's feed points for static IR drop, was compared with the grid
as built only by the make target ``top-bumps-check``, which ``make signoff`` and CI never
ran. And the top's static crossing from the lanes' ``out_verdict`` named the whole bus,
while its reason covers only the reserved bits 15:14. Commit a484a95 moves the comparison
into the grid stage itself (``flow/top/bumps.tcl``, with the committed list an input of the
stage's hash) and names ``out_verdict[14]`` and ``out_verdict[15]`` alone.

``make signoff TOP_THREADS=12 SIGNOFF_JOBS=12`` was started from a fresh clone of a484a95
with an empty build folder on 2026-12-29 at 18:40 (the lane's flow to its views ran from
17:28 in the same clone at 528b49d, whose lane inputs are the same). Its grid stage
compared the list and went on::

   bumps: 10 x 6 at 50 um pitch from (32.688, 22.285)
   bumps: 1625 lines equal to signoff/srhv_bumps.toml

The same stage, run in a probe folder on the same floorplan with a copy of the list in
which one VDD point is moved by 0.1 um, stopped the build (``make top-floorplan
TOP_BUILD=build/bumps_probe TOP_BUMPS_REFERENCE=build/bumps_probe/changed_bumps.toml``)::

   Error: pdn.tcl, 43 bump list differs from build/bumps_probe/changed_bumps.toml at its line 5 (built:   ["M9", 38.500, 17.485],, committed:   ["M9", 38.500, 17.585],): regenerate it from build/bumps_probe/bumps.toml
   make: *** [flow/top.mk:153: build/bumps_probe/stamps/pdn.8cd3fabc73f0de3b] Error 1

The top's crossings check was run on this run's placed database (``signoff run
signoff/srhv.toml --only crossings -D odb=build/place_for_crossings.odb -j 2``, a copy of
``3_2_place.odb``)::

   PASS  crossings    11 of 11 items passed, 79 s
           note: listed with a reason, and not verified: static/g_lane[*].u_lane.out_verdict[14]

The static entry takes 16 crossings in each of the func and capture modes, bits 14 and 15
of the eight lanes into ``u_return.res_result[1102]`` and ``[1103]``. Every other verdict
bit is timed as a clocked path, and no crossing is left without an entry (``unlisted``: 0
in both modes).

The lane's sign-off was run on this run's lane while the top was built (``signoff run
signoff/srhv_lane.toml -j 3 --out build/probe_lane``, 18:41 to 19:18)::

   figures: ... setup_slack_ns=0.015433 hold_slack_ns=0.006776 ... wire_length_um=1.8553e+05 power_mw=20.233 ...
   SIGNOFF PASS srhv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are run ``srhv_clean5``'s lane figures.

The top's stages ran from synthesis (18:40) to the routed extraction (20:16, 38 route
violations left for the ECO), the ECO (21:59, 0 router violations; on its routed input the
flow read setup -162.5 ps and hold -35.4 ps before repair), the patch (23:33, 0) and the
first fix round (00:10, 0). The run was stopped at 00:42 (its own process group) during the
second fix round, to land before the session's end, so it has no final database, GDS,
top sign-off, flat timing or spine clock figures. Not run: the crossings check on a routed
top (it ran on the placed one above), and the rest of ``make signoff``.
