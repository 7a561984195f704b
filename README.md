# Capim-SRHV

Capim-SRHV is an SRv6 segment routing header validator for a provider-edge router ASIC. Each
clock it takes the first 128 bytes of a packet and 64 bits of metadata, checks the IPv6 header
and its segment routing header, looks the active segment up in a 1,024-entry local SID table,
follows a local End SID to a second lookup, checks the inner IPv4 or IPv6 header after a
decapsulation, and returns the window with a 32-bit verdict 13 cycles later. It is built in
ASAP7 at 1.0 GHz as eight hardened lanes of three SRAM macros each under one top level.

![Final top of run srhv_n4: eight lanes (light blue) on both sides of the spine, the ingress fence at the west end and the counters and egress fences at the east end](runs/srhv_final.png)

**Status: not signed off.** The lane partition has a whole sign-off run with SIGNOFF PASS on
commit 7166956 (28 passed, power over the workload's back-to-back part), recorded in
`runs/signoff.csv`. The top comes from `make top-gds` to a final database and GDS. Run
`srhv_n2` (record `srhv_patch`; flow of commit 65decbc, the ECO run again on run `srhv_n`'s
routed database) had a whole sign-off run, drc included: 22 groups pass, LVS, DRC and the
router rules pass on it (their only failures were the stale `signoff/pending` rows, now
removed), and four stay open: slack (setup -32.1 ps at SS on `hdr_valid` to an ingress
register, 28 endpoints; hold -1.3 ps at FF on one scan link), electrical (22 spine repeater
inputs over the slew limit at SS), clocks (one port register 58.7 ps after the mean at SS,
40 register clock pins over 60 ps of clock slew at TT) and IR drop (1.83% on VDD and 1.84%
on VSS against 1.76%). A patch stage after the ECO, added for those misses, built run
`srhv_n4` (flow of commit ca3834b). Its sign-off run was stopped after 67 minutes to land
this commit: LVS, DRC, crossings, grid, power, parasitics, corners and the function groups
pass; slack (setup -27.5 ps at SS, 15 endpoints, on the return chain and `hdr_valid`; hold
passes at every corner) and electrical (2 slew misses) fail; IR drop, clocks and routing
had not ended, though its VDD solve read 1.48%. The patch's M8 straps read 1.48% and 1.39% on run `srhv_n2`'s database with
the sign-off's own drop script, outside a sign-off run. The project's own checks were last run in full on
run `srhv_n` (record `srhv_closure`): four-state, scan shift, scan capture and BIST pass;
flat timing and `check-targets` failed on the clock alignment that the ECO's new trim
addresses. Every open item is in `signoff/pending` with its figure. The figures below come
from runs `srhv_n2` (commit 65decbc) and `srhv_n4` (commit ca3834b) and the lane's sign-off, as the table names them. The RTL was frozen at 93d7ee2, and two changes have been made since, each with its
reason in the specification (section RTL freeze).

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 1 packet per clock with 8 lanes | 1.0 | testbench `test=workload`, sign-off bench |
| latency | fixed, at most 22 cycles | 13 cycles for every verdict | testbench `test=workload` |
| lanes and macros | 8 lanes (6 accepted), 24 macros | 8 lanes, 24 `fakeram_256x128` | `LANES` in `rtl/srhv_pkg.sv` |
| placed cells | about 210,000 | about 168,000 projected (not met, see below) | runs `srhv_lane_place`, `srhv_spine` |
| lane setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +16.6 ps, routed and extracted, every mode | lane sign-off, run `srhv_lane_signoff` |
| lane hold at FF | 8 ps uncertainty | +8.0 ps | lane sign-off, run `srhv_lane_signoff` |
| top setup at SS | as above | -27.5 ps, sign-off on the final database, 15 of 16,715 endpoints (not met; return chain from column 0's select bank 14, and `hdr_valid` -19.9 ps); -32.1 ps (28 endpoints) before the patch | run `srhv_n4` (sign-off stopped before ir, clocks and routing ended), run `srhv_n2` (`srhv_patch`) |
| top hold at FF | 8 ps uncertainty | +7.3 ps, every mode and corner passes; -1.3 ps at FF (1 endpoint) before the patch | run `srhv_n4`, run `srhv_n2` |
| header input delay | 400 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| result output delay | 450 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| APB | 100 MHz, asynchronous, 5 ns each way | crossings bounded at 1.0 ns, sign-off `crossings` passes on the placed top | run `srhv_place` |
| modes | func, shift, capture | an SDC for each at each level | `constraints/` |
| full scan | every flop but synchronizer first stages | 4 chains a lane, 4 core and 1 APB chain at the top, each top chain ending on a reset register; every chain shifts, and one capture clock from random loaded states matches the RTL flop by flop, on the final netlists | run `srhv_n` |
| lane utilization | 53% at the floorplan | 52.83% | run `srhv_lane_place` |
| channels between lanes | at most 12 um | 11.664 um | run `srhv_checks_placed` |
| layers | lanes M1 to M6, top M1 to M7, M8 and M9 power only | lane on M1 to M6, top on M1 to M7 and on M7 only over the lanes | run `srhv_n` |
| SLVT share | at most 32% of cells | 9.1% (lane 6.7%, top 22.0%) | run `srhv_n` |
| bumps | 50 um pitch, VDD and VSS checkerboard on M9 | built by the top's grid stage, 1,625 feed points | `signoff/srhv_bumps.toml` |
| IR drop, lane | 0.8% of the 3% at 1.25 times peak power, so 0.64% at the workload's power | 0.21% (1.47 mV at 20.14 mW over the back-to-back part of the workload, each macro with 2.5 mW added) | lane sign-off on commit 7166956, map `runs/srhv_lane_ir.png` |
| IR drop, top | 2.2% of the 3%, so 1.76% at the workload's power | 1.84% on VSS, 1.83% on VDD over the workload's back-to-back part (not met); 1.39% and 1.48% with the patch stage's M8 straps, read with the sign-off's drop script on the same database | run `srhv_n2`, `build/m8test` (`srhv_patch`), map `runs/srhv_ir.png` (run `srhv_n`) |

## Open items

Closed: the specification and its review, the reference model, the RTL at full size with scan
ports and clock gates, the testbench (ten runs, all passing, 100% of lines and at least 97% of
branches at both levels, mutant scores above their bars), constraints for every mode at both
levels, both levels through placement on their designed floorplans, and the lane routed,
extracted and signed off.

Open:

- Closed since the last record (record `srhv_patch`): LVS, DRC and the router rules at the
  top (run `srhv_n2`, whole sign-off), the lane skew that the ECO's `repair_clock_nets` had
  made (lanes 0 to 3 65 ps later than lanes 4 to 7; the ECO no longer runs it), the ECO's
  lane trim in both directions (every lane within 12 ps of the mean at SS at the ECO),
  hold repair at the ECO (579 buffers, not thousands), and the ECO's route (0 violations
  after 16 passes).
- Top timing and clocks: after the patch (run `srhv_n4`) setup -27.5 ps at SS (15
  endpoints; the repair is judged on estimated wires and the route from guides moves the
  rest) and 2 spine repeater inputs over the slew limit; hold passes. The clocks of run
  `srhv_n2` (one port register 58.7 ps after the mean, 40 register clock pins over 60 ps of
  clock slew at TT) have no newer sign-off figure; the patch's clock leaf split passes over
  leaves that carry the tree builder's dummy load buffer, so `clknet_4_5_0_clk_regs` (12 of
  the 40 pins) is not treated.
- IR drop at the top: 1.83% and 1.84% on run `srhv_n2` against 1.76%; the patch stage adds
  58 M8 straps, which read 1.48% and 1.39% with the sign-off's drop script on that
  database, not yet in a sign-off run of their own.
- Build `srhv_p` (branch `floorplan_p`, not on main): spine repeaters kept out of the fences,
  an 8 um gap between the counters and egress fences, and M7 and M8 straps twice as dense.
  It routed (no global-route overflow, 0 ECO route violations), and its final database has
  154 slew misses in the flow's own report (84 at the east output buffers); it has no
  sign-off run and no patch stage.
- The ECO and patch stages route the top's signal nets again from their guides, since the
  incremental detailed route of the changed nets alone stopped on a pin without access
  (`DRT-1231`); the clock nets keep their wires.
- The counters' scan links were not reordered after the tree; with the clock wires kept
  through the ECO, shift hold passed at both corners in flat timing on run `srhv_n`.
- `make signoff` has not been run end to end from a clean checkout; each stage and check
  that it calls has been run on its own, and the hand-off views (`make views`) were built
  on run `srhv_l` only.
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
