# Capim-SRHV

Capim-SRHV is an SRv6 segment routing header validator for a provider-edge router ASIC. Each
clock it takes the first 128 bytes of a packet and 64 bits of metadata, checks the IPv6 header
and its segment routing header, looks the active segment up in a 1,024-entry local SID table,
follows a local End SID to a second lookup, checks the inner IPv4 or IPv6 header after a
decapsulation, and returns the window with a 32-bit verdict 13 cycles later. It is built in
ASAP7 at 1.0 GHz as eight hardened lanes of three SRAM macros each under one top level.

![Final top of run srhv_k_full after its ECO stage: eight lanes (blue) on both sides of the spine, the egress fence in grey at the east end](runs/srhv_final.png)

**Status: not signed off.** The lane partition has a whole sign-off run with SIGNOFF PASS,
run again on commit 6398bbf after the change to the top's return multiplexer (run
`srhv_lane_signoff`, 28 passed). The top now comes from the flow to a final database and
GDS: run `srhv_k_full` (record `srhv_top_eco`) took the routed top of run `srhv_k` through
the ECO, final and GDS stages with the scripts of commit 7974a73, and its whole sign-off
run reads SIGNOFF FAIL: 22 checks pass (among them function, equivalence, crossings, grid,
power and IR drop), and lvs (207 shorts), drc, routing (2,109 router violations left),
slack (setup -593.2 ps, hold -26.1 ps), clocks, electrical and record fail, each with its
figure in `signoff/pending`; levels failed only because its pending row had nothing left
to cover, and the row is gone. Two fixes came after that database and are not in it: the
ingress fence's floorplan (commit 143a32a; run `srhv_l` then routed with 44 violations in
place of 1,285) and the ECO stage's hold cells, freed for hold repair alone (the cause of
the -593.2 ps). The lane's figures below come from commit 6398bbf, the top's from the runs
that the table names. The RTL was frozen at 93d7ee2, and one change has been made since,
with its reason in the specification (section RTL freeze).

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 1 packet per clock with 8 lanes | 1.0 | testbench `test=workload`, sign-off bench |
| latency | fixed, at most 22 cycles | 13 cycles for every verdict | testbench `test=workload` |
| lanes and macros | 8 lanes (6 accepted), 24 macros | 8 lanes, 24 `fakeram_256x128` | `LANES` in `rtl/srhv_pkg.sv` |
| placed cells | about 210,000 | about 168,000 projected (not met, see below) | runs `srhv_lane_place`, `srhv_spine` |
| lane setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +16.6 ps, routed and extracted, every mode | lane sign-off, run `srhv_lane_signoff` |
| lane hold at FF | 8 ps uncertainty | +8.0 ps | lane sign-off, run `srhv_lane_signoff` |
| top setup at SS | as above | -593.2 ps, sign-off on the final database (not met; the return chain through the ECO's HB1xp67 repeaters), 1,384 of 16,475 endpoints; flat with the lanes the same | run `srhv_k_full` (`srhv_top_eco`) |
| top hold at FF | 8 ps uncertainty | -26.1 ps, sign-off, 132 endpoints (not met); flat with the lanes -42.1 ps at FF and -24.2 ps at SS | run `srhv_k_full` |
| header input delay | 400 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| result output delay | 450 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| APB | 100 MHz, asynchronous, 5 ns each way | crossings bounded at 1.0 ns, sign-off `crossings` passes on the placed top | run `srhv_place` |
| modes | func, shift, capture | an SDC for each at each level | `constraints/` |
| full scan | every flop but synchronizer first stages | 4 chains a lane, 4 core and 1 APB chain at the top, each top chain ending on a reset register; every chain shifts on the final netlists | run `srhv_k_full` |
| lane utilization | 53% at the floorplan | 52.83% | run `srhv_lane_place` |
| channels between lanes | at most 12 um | 11.664 um | run `srhv_checks_placed` |
| layers | lanes M1 to M6, top M1 to M7, M8 and M9 power only | lane on M1 to M6 and top on M1 to M7, but 7 top nets cross a lane on M3 (not met) | run `srhv_k_full` |
| SLVT share | at most 32% of cells | 8.7% (lane 6.7%, top 19.5%) | run `srhv_k_full` |
| bumps | 50 um pitch, VDD and VSS checkerboard on M9 | built by the top's grid stage, 1,625 feed points | `signoff/srhv_bumps.toml` |
| IR drop, lane | 0.8% of the 3% at 1.25 times peak power, so 0.64% at the workload's power | 0.21% (1.46 mV at 17.7 mW, each macro at 2.5 mW) | lane sign-off, map `runs/srhv_lane_ir.png` |
| IR drop, top | 2.2% of the 3%, so 1.76% at the workload's power | 1.59% on VSS, 1.57% on VDD (11.1 and 11.0 mV at TT), sign-off `ir` passes | run `srhv_k_full`, map `runs/srhv_ir.png` |

## Open items

Closed: the specification and its review, the reference model, the RTL at full size with scan
ports and clock gates, the testbench (ten runs, all passing, 100% of lines and at least 97% of
branches at both levels, mutant scores above their bars), constraints for every mode at both
levels, both levels through placement on their designed floorplans, and the lane routed,
extracted and signed off.

Open:

- Closed since the last record: the top is built by `make top-gds` to a final database and
  GDS (run `srhv_k_full`, scripts of commit 7974a73), and has had its second whole
  sign-off run on that database; the four-state check now passes on the final database.
- The top's whole sign-off run fails lvs (207 shorts, some of them VDD or VSS to a signal),
  drc, routing (the ECO's detailed route left 2,109 violations, at the west port-buffer
  strip and at the egress fence's west edge, where 4,169 hold buffers gathered), slack
  (setup -593.2 ps at SS, output setup -170.8 ps, hold -26.1 ps at FF), electrical (871
  slew misses at SS), clocks (port skew 112.3 ps at SS, clock slew 88.8 ps at TT) and
  record (`signoff/pending` has each figure).
- The setup figure comes from the ECO stage: `repair_design` took 383 `HB1xp67` hold cells
  as long-wire repeaters, and new nets had no parasitics during repair. The stage now frees
  the hold cells for hold repair alone; this has not yet been through sign-off.
- The ingress fence now starts 6 um from the west edge and keeps 12 um off the spine's
  edges (commit 143a32a). Run `srhv_l` with it routed with 44 violations after six passes
  (1,285 in run `srhv_k`) and global-route overflow 0, and with the new ECO stage reached
  a final database and GDS with 132 router violations (2,109 in run `srhv_k_full`) and
  no `HB1xp67` repeater; the final stage read setup -303.8 ps and hold -67.7 ps, on the
  return chain's unrepeated AND-OR stages and on hold buffers that repair put on the
  result registers' inputs. It has had no whole sign-off run; a partial one (lvs,
  electrical and slack; clocks and routing stopped unfinished after an hour) read
  19 shorts (207 before), 430 slew misses at SS (871), setup -303.8 ps and hold -67.7 ps
  at SS (record `srhv_top_eco`).
- Port registers are aimed on placement parasitics, and routing moves them: in run
  `srhv_k_full` lane 5's registers that the top launches come 152.7 ps before the mean at
  SS, and the result registers' tree came about 190 ps late routed, so hold repair put
  thousands of buffers on the lanes' result paths. The tree stage's clock estimate does not
  match the routed clock nets.
- The ECO stage routes the whole top again, about an hour; the incremental global route
  that would keep the routing did not end in 50 minutes with three congestion passes.
- Seven top nets cross a lane on M3 in run `srhv_k_full`.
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks |

The project needs these tools, all installed on the build machine and none fetched by the
build: the `signoff` command (version 1.6d, the project's sign-off), OpenROAD-flow-scripts with
its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout.

## Where things are

| path | contents |
|---|---|
| `doc/` | the specification, the interface specification and the design review table |
| `rtl/`, `sim/` | the RTL, and simulation models of the SRAM macro and two kit cells |
| `model/`, `tests/cases/` | the reference model, and the directed cases with their generator |
| `tb/` | the testbench and its runs |
| `constraints/`, `flow/`, `signoff/` | SDCs by mode, the flow by stage, the sign-off configurations |
| `scripts/` | CI and the project's own checks (scan shift, BIST on the netlists, four-state, flat timing, targets, floorplan) |
| `runs/` | the run table, a record of each run that decided something, layout pictures |
