# Capim-SRHV

Capim-SRHV is an SRv6 segment routing header validator for a provider-edge router ASIC. Each
clock it takes the first 128 bytes of a packet and 64 bits of metadata, checks the IPv6 header
and its segment routing header, looks the active segment up in a 1,024-entry local SID table,
follows a local End SID to a second lookup, checks the inner IPv4 or IPv6 header after a
decapsulation, and returns the window with a 32-bit verdict 13 cycles later. It is built in
ASAP7 at 1.0 GHz as eight hardened lanes of three SRAM macros each under one top level.

![Final top of run srhv_clean5 (a clean-checkout build of commit 1396d8c): eight lanes (light blue) on both sides of the spine, the ingress fence at the west end and the counters and egress fences at the east end](runs/srhv_clean5_final.png)

**Status: not signed off.** `make signoff` was run end to end from a clean checkout of
commit 1396d8c (run `srhv_clean5`, record `srhv_clean`, 7 hours 34 minutes at 12 threads
over two sessions). Its lane passes sign-off (SIGNOFF PASS, 29 passed). Its top passes every
check of the sign-off command on the design (LVS, DRC, timing in every mode and corner,
electrical, clocks, IR drop, routing) and fails the `record` check alone: the recorded top
figures were those of run `srhv_n10`, whose routed wire was 2.3% shorter (at most 2%). The
project's own checks in the same run pass (scan shift and capture, BIST on the netlists,
four-state, views, each lane's IR drop in place, power) except two, which fail: flat timing
of both levels (setup -34.4 ps at SS, hold -5.8 ps at FF) and the spine clock target
(registers on spine paths up to 66.9 ps from the top's mean at SS and 76.8 ps at FF, at most
50). Both come from the lanes' clocks arriving late against the top's registers, a class
that three attempts have missed (listed under Open items). The third, a short lane trunk
(runs `srhv_clean6` and `srhv_clean7`), brought the lanes' clocks within 9 ps before and
23 ps after the top's mean once routed, but the spine hops, which had rested on the skew,
then missed setup by 77 to 93 ps. The plan's answer is a spine register stage, at one
cycle more latency. A return stage of latency 14 was written and taken to global route
(record `srhv_clean`), but the commits of that work and of the short trunk were never
merged into main and are not in this repository, so main keeps the 13-cycle design and the
flow of run `srhv_clean5`.
The sign-off command was then run with `--record` on the same final databases (SIGNOFF
PASS at both levels, the record written rather than compared), so that `runs/signoff.csv`
holds this build's figures; a repeat of `make signoff` against them has not been run.

Run `srhv_clean8` (commit a484a95, `make signoff` from a clean checkout) passed through the
top's grid stage, which now compares its bump list with the committed one, and its lane
passed sign-off with `srhv_clean5`'s figures; the top's crossings check passed on its
placed database. It was stopped in the top's second fix round at the end of a session, so
it adds no top sign-off figures.

The figures below come from run `srhv_clean5` (commit 1396d8c, the flow at main's HEAD;
later commits on main change records only) unless the table names another run. An earlier
build, run `srhv_n10` (flow of commit 077ba2a, built stage by stage over several sessions),
passed sign-off at both levels and every project check; a rebuild of that flow from a
clean checkout did not give it back (its lane came from a step that did not repeat, since
taken out). The RTL was frozen at 93d7ee2, and two changes have been made since, each with
its reason in the specification (section RTL freeze).

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 1 packet per clock with 8 lanes | 1.0 | testbench `test=workload`, sign-off bench |
| latency | fixed, at most 22 cycles | 13 cycles for every verdict | testbench `test=workload` |
| lanes and macros | 8 lanes (6 accepted), 24 macros | 8 lanes, 24 `fakeram_256x128` | `LANES` in `rtl/srhv_pkg.sv` |
| placed cells | about 210,000 | about 168,000 projected (not met, see below) | runs `srhv_lane_place`, `srhv_spine` |
| lane setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +15.4 ps, routed and extracted, every mode | lane sign-off in run `srhv_clean5` |
| lane hold at FF | 8 ps uncertainty | +6.8 ps | lane sign-off in run `srhv_clean5` |
| top setup at SS | as above | +0.8 ps, sign-off on the final database, every mode; -34.4 ps in the project's flat timing of both levels' final netlists (not met) | run `srhv_clean5`, its `make flat-timing` |
| top hold at FF | 8 ps uncertainty | +10.0 ps, every mode and corner; -5.8 ps flat, into lane 5's BIST start register (not met) | run `srhv_clean5`, its `make flat-timing` |
| clock at the port registers | each within 50 ps of the mean arrival at every corner | 40.1 ps at SS and 38.6 ps at FF at the top (sign-off); across the levels, the registers on spine paths up to 66.9 ps at SS and 76.8 ps at FF (not met) | run `srhv_clean5` (sign-off `clocks`, `check-targets`) |
| header input delay | 400 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| result output delay | 450 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| APB | 100 MHz, asynchronous, 5 ns each way | crossings bounded at 1.0 ns; sign-off `crossings` passes on the placed top with the lanes' verdict bits 15:14 alone taken as static | runs `srhv_place`, `srhv_clean8` |
| modes | func, shift, capture | an SDC for each at each level | `constraints/` |
| full scan | every flop but synchronizer first stages | 4 chains a lane, 4 core and 1 APB chain at the top, each top chain ending on a reset register; every chain shifts, and one capture clock from random loaded states matches the RTL flop by flop, on the final netlists | run `srhv_clean5` |
| lane utilization | 53% at the floorplan | 52.83% | run `srhv_lane_place` |
| channels between lanes | at most 12 um | 11.664 um | run `srhv_checks_placed` |
| layers | lanes M1 to M6, top M1 to M7, M8 and M9 power only | lane on M1 to M6, top on M1 to M7 and on M7 only over the lanes | run `srhv_clean5` (`check-targets`) |
| SLVT share | at most 32% of cells | 8.7% (lane 6.5%, top 19.8%) | run `srhv_clean5` (`check-targets`, `power-report`) |
| bumps | 50 um pitch, VDD and VSS checkerboard on M9 | built by the top's grid stage, which fails when its feed points differ from the committed list; sign-off feeds 810 points a net on the M9 straps under the pads | `signoff/srhv_bumps.toml`, run `srhv_clean8` |
| IR drop, lane | 0.8% of the 3% at 1.25 times peak power, so 0.64% at the workload's power | 0.21% (1.47 mV at 20.23 mW over the back-to-back part of the workload, each macro with 2.5 mW added); each lane in place, top and lane added, within 3.0% | lane sign-off and `lane-ir-total` in run `srhv_clean5`, map `runs/srhv_lane_ir.png` (commit 7166956's lane) |
| IR drop, top | 2.2% of the 3%, so 1.76% at the workload's power | 1.48% on VDD (10.4 mV), 1.40% on VSS (9.8 mV) over the workload's back-to-back part | run `srhv_clean5`'s sign-off (its ir group), map `runs/srhv_ir.png` (run `srhv_n10`) |

## Open items

Closed: the specification and its review, the reference model, the RTL at full size with scan
ports and clock gates, the testbench (ten runs, all passing, 100% of lines and at least 97% of
branches at both levels, mutant scores above their bars), constraints for every mode at both
levels, both levels through placement on their designed floorplans, and the lane routed,
extracted and signed off.

Open:

- The spine clock class, open (`signoff/pending`, record `srhv_clean`). In run
  `srhv_clean5` the lanes' registers on spine paths sit up to 66.9 ps after the top's mean
  at SS and 76.8 ps at FF, and the return select registers up to 61.1 ps before it (at most
  50); the project's flat timing fails with it (setup -34.4 ps at SS on `hdr_valid` into
  `u_ingress.lane_valid[1]`, since the flat SDC counts the input budget from the mean over
  both levels' registers, and hold -5.8 ps at FF from a command register into lane 5). The
  cause, read on the extracted tree: the lane trunk is half wire (to lane 0, 127 ps of wire
  and 167 ps of cells at SS), while the register tree is cells, so the lanes come about
  20 ps later against the mean at FF than at SS, and the tree stage's aim, taken from an
  older build, put them late at both. The return select registers' early clock is what the
  return chain's setup rests on. Attempts: the flow of `srhv_n10` from a clean checkout
  (runs `srhv_clean2` and `srhv_clean5`); a two-corner trim at the ECO (run `srhv_clean4`,
  which lost 144 to 192 ps of setup on the spine and was stopped); and a short trunk with
  twice the width and spacing and an aim measured on the clean builds. Its clean-checkout
  build, run `srhv_clean6`, measured on the extracted route the lanes' flops 0.9 to 9.3 ps
  before the mean at SS and 15.7 to 23.1 ps after it at FF (run `srhv_clean5`: 10.9 to 24.4
  and 39.3 to 49.6 after), but its detailed route ended with 74 violations on the wide
  trunk's nets. With double spacing only and an aim 15 ps earlier, run `srhv_clean7` routed
  with 0 violations after its patch stage, but each round's routed result missed setup by
  77 to 93 ps, on `hdr_valid` into `u_ingress.lane_valid[0]` and on the inbound hop into
  lanes 6 and 7 (-86.1 ps after the first fix round), and the run was stopped during its
  second fix round. So three attempts have missed this class: the lanes and the top's
  spine registers cannot all be brought within 50 ps of the mean while both spine hops
  close in one cycle. The plan's answer is a spine register stage, one cycle more latency
  per stage (at most 22 cycles). A middle register on the return multiplexer (latency 14)
  closed the return paths at global route with +129.6 ps or more at SS and every select
  bank within 41 ps of the mean; the inbound hop, the core reset's tree and a full build
  were still to do. The commits of the short trunk and of the return stage were kept on
  branches that never reached main, and they are not in this repository: both would have
  to be written again, and their records in `runs/srhv_clean.rst` are what remains.
- Run `srhv_n10` (flow of commit 077ba2a) had passed the project's flat timing and the
  spine clock target (every spine register within 48.8 ps of the mean at SS and 44.8 ps at
  FF) and the whole sign-off run; its lane came from a step that did not repeat, and the
  clean builds of the flow since have not given those figures back.
- The lane's Liberty view has scalar setup and hold arcs written at zero transition; it
  read the top's slow spine inputs up to 25 ps better than flat timing did. The third fix
  round works with a margin for it in its own session. Writing the lane's views with the
  transitions that the top gives would change every top stage after them, and was not
  done.
- The patch stage's second version (runs `srhv_n5` to `srhv_n7`) read clock stages after
  edits that had taken their nets' parasitics away, and made the egress registers 150 ps
  late at FF once routed; it was taken back (record `srhv_patch`).
- Build `srhv_p` (branch `floorplan_p`, not on main): spine repeaters kept out of the fences,
  an 8 um gap between the counters and egress fences, and M7 and M8 straps twice as dense.
  It routed (no global-route overflow, 0 ECO route violations), and its final database has
  154 slew misses in the flow's own report (84 at the east output buffers); it has no
  sign-off run and no patch or fix stage.
- The ECO and patch stages route the top's signal nets again from their guides, since the
  incremental detailed route of the changed nets alone stopped on a pin without access
  (`DRT-1231`) in run `srhv_n3`; the fix stage routes the changed nets alone and did not
  meet it in runs `srhv_n8` to `srhv_n10`.
- The counters' scan links were not reordered after the tree; shift hold passes at both
  corners in sign-off and in flat timing on run `srhv_n10` (+38.7 ps at SS, +9.8 ps at FF
  flat).
- `make signoff` from a clean checkout (`signoff/pending`, record `srhv_clean`): run
  `srhv_clean5` (commit 1396d8c) ran it end to end; its lane passed sign-off, its top
  failed the sign-off command's `record` check alone (its figures then in
  `runs/signoff.csv` were run `srhv_n10`'s, 2.3% less wire), and flat timing and
  `check-targets` failed as above. Earlier clean runs: `srhv_clean1` (077ba2a, a lane that
  failed sign-off), `srhv_clean2` (791647c, the top failed the electrical check on 10 pins,
  which the fourth fix round, commits 49a0ef2 and a2d0d79, closed) and `srhv_clean4`
  (stopped). After `srhv_clean5` the sign-off command was run with `--record` on its
  databases, so a repeat of `make signoff` on that flow would compare against its own
  figures; that repeat has not been run.
- The flow repeats: runs `srhv_clean2` and `srhv_clean5`, from clean clones of the same
  flow, wrote databases with equal checksums at every top stage from synthesis to the final
  database (the fourth round's also equal to its trial on 3 threads), and three lane
  builds of commit 791647c's lane flow gave the same views. The lane's flow had not
  repeated up to commit 077ba2a (`optimize_mirroring`, gone from both levels since
  791647c).
- Placed cells: about 168,000 are projected against the target of about 210,000. The lane's
  function needs about half of the 24,000 cells that were estimated for it, and no logic is
  added to reach a size. Eight lanes remain nearer the target than six.
- Paths through the SRAM macros, and the macros' power, rest on the kit's typical-only
  abstract model of `fakeram_256x128`, with a 10% derate, so they are estimates.
- Three mutants survive at the top and one in the lane. `tb/README.rst` explains why no port
  behaviour that the specification allows can show each of them.
- The six-lane build's test runs in `tb/run.sh` only. Sign-off's mutant check builds the RTL
  without an extra bench's defines, so it would run the six-lane test against eight lanes.
- The lane's DRC deck ran on 36 of its 130 windows, as the sign-off command samples a die of
  that size, and the markers of rules that stock blocks also break are not judged.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test,
the testbench on the RTL, the sign-off command's function checks (design, bench, mutants) at
both levels, the lane flow through placement with its floorplan check, the early sign-off of
both levels, and the top's synthesis. It closes with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make test` | model self-test and the ten testbench runs (`tb/run.sh`), about two minutes |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-final lane-gds lane-views` | the lane routed, its GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the top's bump map and a views report) |
| `make scan-capture`, `make lane-ir-total`, `make power-report` | the scan capture simulation, each lane's IR drop in place against 3%, and the power and SLVT figures |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks and the views |

The project needs these tools, all installed on the build machine and none fetched by the
build: the `signoff` command (version 1.6d, the project's sign-off), OpenROAD-flow-scripts with
its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout.

## Where things are

| path | contents |
|---|---|
| `doc/` | the specification, the interface specification, the design review table, the integration notes and the draft release note |
| `rtl/`, `sim/` | the RTL, and simulation models of the SRAM macro and two kit cells |
| `model/`, `tests/cases/` | the reference model, and the directed cases with their generator |
| `tb/` | the testbench and its runs |
| `constraints/`, `flow/`, `signoff/` | SDCs by mode, the flow by stage, the sign-off configurations |
| `scripts/` | CI and the project's own checks (scan shift and capture, BIST on the netlists, four-state, flat timing, targets, floorplan, IR in place, power) |
| `runs/` | the run table, a record of each run that decided something, layout pictures |
