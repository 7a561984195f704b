# Capim-SRHV

Capim-SRHV is an SRv6 segment routing header validator for a provider-edge router ASIC. Each
clock it takes the first 128 bytes of a packet and 64 bits of metadata, checks the IPv6 header
and its segment routing header, looks the active segment up in a 1,024-entry local SID table,
follows a local End SID to a second lookup, checks the inner IPv4 or IPv6 header after a
decapsulation, and returns the window with a 32-bit verdict 13 cycles later. It is built in
ASAP7 at 1.0 GHz as eight hardened lanes of three SRAM macros each under one top level.

![Final top of run srhv_n10: eight lanes (light blue) on both sides of the spine, the ingress fence at the west end and the counters and egress fences at the east end](runs/srhv_final.png)

**Status: not signed off from a clean checkout yet. Run `srhv_n10` (flow of commit
077ba2a) passes the whole sign-off run at both levels and every one of the project's own
checks, but it was built stage by stage, and a rebuild from a clean checkout does not give
it back. The clean-checkout run of commit 791647c (`srhv_clean2`) fails the sign-off
command's electrical check on its top (10 pins over 320 ps at SS) and the project's flat
timing and spine clock target; a fourth fix round, tried on that build, closes the
electrical check (the timing group then passes, setup +0.8 ps at SS). Run `srhv_clean5`
(commit 1396d8c, with that round) is under way and resumes from its stamps with the same
command.**

The lane partition's run is on commit 7166956 (28 passed; record `srhv_lane_signoff`). The
top's is run `srhv_n10` (record `srhv_fix3`; flow of commit 077ba2a): `make top-gds` to a
final database and GDS through the ECO, the patch and three rounds of a fix stage that
repairs the last misses and routes only the nets that it changes, then
`signoff run signoff/srhv.toml --record` with every group, drc included: SIGNOFF PASS
("29 passed", 64 minutes on 11 cores). Setup +15.3 ps at SS and hold +10.2 ps at FF in
every mode, no slew or capacitance miss, every port register within 48.8 ps of the mean
(at most 50), IR drop 1.48% on VDD and 1.39% on VSS against 1.76%, LVS and DRC pass. On
the same databases the project's flat timing of both levels' netlists passes (+14.6 ps
setup at SS, +8.0 ps hold at FF), as do its target check, scan shift and capture, BIST on
the netlists, the four-state run, each lane's IR drop in place and the power report; the
hand-off views (`make views`) were built from them, and `signoff run --release` passes on
them at both levels (30 and 29 passed). Both levels' figures are in `runs/signoff.csv`.

Open: `make signoff` from a clean checkout, listed in `signoff/pending` (record
`srhv_clean`; see Open items for each run). The figures below come
from run `srhv_n10` (commit 077ba2a) and the lane's sign-off (commit 7166956), as the
table names them; HEAD's flow differs from the one that built them (commits 791647c and
1396d8c). The
RTL was frozen at 93d7ee2, and two changes have been made since, each with its reason in
the specification (section RTL freeze).

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 1 packet per clock with 8 lanes | 1.0 | testbench `test=workload`, sign-off bench |
| latency | fixed, at most 22 cycles | 13 cycles for every verdict | testbench `test=workload` |
| lanes and macros | 8 lanes (6 accepted), 24 macros | 8 lanes, 24 `fakeram_256x128` | `LANES` in `rtl/srhv_pkg.sv` |
| placed cells | about 210,000 | about 168,000 projected (not met, see below) | runs `srhv_lane_place`, `srhv_spine` |
| lane setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +16.6 ps, routed and extracted, every mode | lane sign-off, run `srhv_lane_signoff` |
| lane hold at FF | 8 ps uncertainty | +8.0 ps | lane sign-off, run `srhv_lane_signoff` |
| top setup at SS | as above | +15.3 ps, sign-off on the final database, every mode; +14.6 ps in the project's flat timing of both levels' final netlists | run `srhv_n10` (`srhv_fix3`), `make flat-timing` on it |
| top hold at FF | 8 ps uncertainty | +10.2 ps, every mode and corner; +8.0 ps flat (inside a lane) | run `srhv_n10`, `make flat-timing` on it |
| header input delay | 400 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| result output delay | 450 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| APB | 100 MHz, asynchronous, 5 ns each way | crossings bounded at 1.0 ns, sign-off `crossings` passes on the placed top | run `srhv_place` |
| modes | func, shift, capture | an SDC for each at each level | `constraints/` |
| full scan | every flop but synchronizer first stages | 4 chains a lane, 4 core and 1 APB chain at the top, each top chain ending on a reset register; every chain shifts, and one capture clock from random loaded states matches the RTL flop by flop, on the final netlists | run `srhv_n10` |
| lane utilization | 53% at the floorplan | 52.83% | run `srhv_lane_place` |
| channels between lanes | at most 12 um | 11.664 um | run `srhv_checks_placed` |
| layers | lanes M1 to M6, top M1 to M7, M8 and M9 power only | lane on M1 to M6, top on M1 to M7 and on M7 only over the lanes | run `srhv_n10` (`check-targets`) |
| SLVT share | at most 32% of cells | 8.9% (lane 6.7%, top 19.8%) | run `srhv_n10` (`check-targets`, `power-report`) |
| bumps | 50 um pitch, VDD and VSS checkerboard on M9 | built by the top's grid stage; sign-off feeds 810 points a net on the M9 straps under the pads | `signoff/srhv_bumps.toml` |
| IR drop, lane | 0.8% of the 3% at 1.25 times peak power, so 0.64% at the workload's power | 0.21% (1.47 mV at 20.14 mW over the back-to-back part of the workload, each macro with 2.5 mW added) | lane sign-off on commit 7166956, map `runs/srhv_lane_ir.png` |
| IR drop, top | 2.2% of the 3%, so 1.76% at the workload's power | 1.48% on VDD (10.3 mV), 1.39% on VSS (9.8 mV) over the workload's back-to-back part | run `srhv_n10`'s sign-off (its ir group), map `runs/srhv_ir.png` |

## Open items

Closed: the specification and its review, the reference model, the RTL at full size with scan
ports and clock gates, the testbench (ten runs, all passing, 100% of lines and at least 97% of
branches at both levels, mutant scores above their bars), constraints for every mode at both
levels, both levels through placement on their designed floorplans, and the lane routed,
extracted and signed off.

Open:

- Closed since the last record (record `srhv_fix3`): the project's flat timing and its
  port register target. A third fix round (run `srhv_n10`) gave the reset inverter two
  twins where the lanes' reset paths turned back (lane 1's had run 600 um east and back,
  and missed setup by 15.2 ps at SS flat on run `srhv_n9`), added one stage at the
  register tree's root so that every top register moved 24.2 ps at SS and 14.1 ps at FF
  (the lanes' port registers had come 58.7 ps after the mean at FF), and repaired with
  25 ps more setup uncertainty at the lanes' inputs. Flat timing then passes at every mode
  and corner (+14.6 ps setup at SS, +8.0 ps hold at FF), every spine register is within
  48.8 ps of the mean at SS and 44.8 ps at FF, and the whole sign-off run passes (setup
  +15.3 ps, hold +10.2 ps). A build without the root stage (`srhv_n10a`) passed flat
  timing and still missed the port register target (58.8 ps at FF).
- The port register figure at SS, 48.8 ps against 50, has 1.2 ps to spare, on a top
  register (`u_ingress.lane_valid[0]`, 643.5 ps against the mean of 594.7) that the fix
  rounds moved only with every other top register.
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
- `make signoff` has not yet passed end to end from a clean checkout (`signoff/pending`,
  record `srhv_clean`). Run `srhv_clean1` (commit 077ba2a) built a lane that failed the
  sign-off command's electrical check. Run `srhv_clean2` (commit 791647c) built a lane that
  passes sign-off and a top to its final database and GDS. On that top the sign-off
  command's timing group fails the electrical check alone (10 pins over 320 ps at SS, up to
  355 ps), and passes slack and clocks (port registers within 40.2 ps of the mean); the
  project's flat timing fails (setup -34.0 ps at SS from `hdr_valid` into
  `u_ingress.lane_valid[1]`, hold -5.8 ps at FF from a command register into lane 5) and so
  does its spine clock target (the lanes' port registers up to 66.9 ps after the top's mean
  at SS and 76.8 ps at FF, the return select registers up to 61.1 ps before it; at most
  50). A fourth fix round (commits 49a0ef2 and a2d0d79) puts repeaters where the extracted
  wires show the slew misses; tried outside make on `srhv_clean2`'s third round, it left no
  pin over 300 ps, and the timing group then passed every item (setup +0.8 ps at SS, hold
  +10.0 ps at FF). Run `srhv_clean4` tried the spine clock class at its cause: trunk legs of
  100 um (the lanes' difference between the corners halved) and an ECO that trims the lanes
  at both corners with two stages at the register tree's root and gives early spine
  registers a stage. Its ECO predicted every lane within 42.0 ps of the mean, but the shift
  left the return chain 191.8 ps and ingress-to-lane paths up to 144.0 ps short of setup
  once routed, and it was stopped; commit 1396d8c restores the tree stage and ECO of
  791647c. Run `srhv_clean5` (commit 1396d8c) is the clean-checkout run of that flow with
  the fourth round, under way: it repeats `srhv_clean2`'s scripts through the third round.
  The spine clock target and flat timing stay open on that flow: the lanes sit late against
  the top because the trunk is half wire and the ECO trims at SS only with no stage to take
  out, and the select registers' early clock is what the return chain's setup rests on.
  Centering both in the clock tree stage, where the repair and route are built for it, is
  the next attempt (two so far on clean builds: the flow of `srhv_n10`, and `srhv_clean4`).
- The top's flow repeats: runs `srhv_clean2` and `srhv_clean4`, from clean clones, wrote
  databases with equal checksums from synthesis through placement (the stages where their
  scripts were the same), and two lane builds of commit 791647c wrote the same databases
  from the detailed route on, and the same DEF, netlist and views. The lane's flow had not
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
