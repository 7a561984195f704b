# Capim-SRHV

Capim-SRHV is an SRv6 segment routing header validator for a provider-edge router ASIC. Each
clock it takes the first 128 bytes of a packet and 64 bits of metadata, checks the IPv6 header
and its segment routing header, looks the active segment up in a 1,024-entry local SID table,
follows a local End SID to a second lookup, checks the inner IPv4 or IPv6 header after a
decapsulation, and returns the window with a 32-bit verdict 13 cycles later. It is built in
ASAP7 at 1.0 GHz as eight hardened lanes of three SRAM macros each under one top level.

![Routed top before the ECO: eight lanes (blue) on both sides of the spine, run srhv_top_route](runs/srhv_route.png)

**Status: not signed off.** The lane partition has a whole sign-off run with SIGNOFF PASS
(commit 942a9c8, run `srhv_lane_signoff`). The top is placed, has its clock tree, is
routed with 2,031 violations left and has a GDS, and it has had its first whole sign-off
run, on the routed database before the ECO stage (run `srhv_top_route`). That run fails,
and each failure stands in `signoff/pending` with its figure and cause, so the block as a
whole is not signed off. The lane's figures below come from commit 942a9c8. The top's
come from the runs that the table names: `srhv_top_route` and `srhv_clock` were built
with the scripts of commit 6058014 (stages from synthesis to detailed route, with the
final and GDS stages run on the detailed-route database), `srhv_spine` from 824ac04 and
`srhv_route` from a213795. The RTL was frozen at 93d7ee2, and one change has been made
since, with its reason in the specification (section RTL freeze).

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 1 packet per clock with 8 lanes | 1.0 | testbench `test=workload`, sign-off bench |
| latency | fixed, at most 22 cycles | 13 cycles for every verdict | testbench `test=workload` |
| lanes and macros | 8 lanes (6 accepted), 24 macros | 8 lanes, 24 `fakeram_256x128` | `LANES` in `rtl/srhv_pkg.sv` |
| placed cells | about 210,000 | about 168,000 projected (not met, see below) | runs `srhv_lane_place`, `srhv_spine` |
| lane setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +16.6 ps, routed and extracted, every mode | lane sign-off, run `srhv_lane_signoff` |
| lane hold at FF | 8 ps uncertainty | +8.0 ps | lane sign-off, run `srhv_lane_signoff` |
| top setup at SS | as above | -310.0 ps routed and extracted, before the ECO (not met) | run `srhv_top_route` |
| top hold at FF | 8 ps uncertainty | -27.9 ps routed and extracted, before the ECO (not met) | run `srhv_top_route` |
| header input delay | 400 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| result output delay | 450 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| APB | 100 MHz, asynchronous, 5 ns each way | crossings bounded at 1.0 ns, sign-off `crossings` passes on the placed top | run `srhv_place` |
| modes | func, shift, capture | an SDC for each at each level | `constraints/` |
| full scan | every flop but synchronizer first stages | 4 chains a lane, 4 core and 1 APB chain at the top; every chain shifts on the routed netlists | run `srhv_top_route` |
| lane utilization | 53% at the floorplan | 52.83% | run `srhv_lane_place` |
| channels between lanes | at most 12 um | 11.664 um | run `srhv_checks_placed` |
| layers | lanes M1 to M6, top M1 to M7, M8 and M9 power only | lane on M1 to M6 and top on M1 to M7, but 40 top nets cross a lane on M6 (not met) | run `srhv_top_route` |
| SLVT share | at most 32% of cells | 9.1% (lane 6.7%, top 24.2%) | run `srhv_top_route` |
| bumps | 50 um pitch, VDD and VSS checkerboard on M9 | built by the top's grid stage, 1,625 feed points | `signoff/srhv_bumps.toml` |
| IR drop, lane | 0.8% of the 3% at 1.25 times peak power, so 0.64% at the workload's power | 0.21% (1.46 mV at 17.7 mW, each macro at 2.5 mW) | lane sign-off, map `runs/srhv_lane_ir.png` |
| IR drop, top | 2.2% of the 3%, so 1.76% at the workload's power | 1.57% (11.0 mV at TT), sign-off `ir` passes | run `srhv_top_route`, map `runs/srhv_ir.png` |

## Open items

Closed: the specification and its review, the reference model, the RTL at full size with scan
ports and clock gates, the testbench (ten runs, all passing, 100% of lines and at least 97% of
branches at both levels, mutant scores above their bars), constraints for every mode at both
levels, both levels through placement on their designed floorplans, and the lane routed,
extracted and signed off.

Open:

- The top's routing is not clean, and its first whole sign-off run fails (run
  `srhv_top_route`, rows in `signoff/pending`). Twenty global-route congestion passes
  leave an overflow of 3,119, and six detailed-route passes leave 2,031 violations, 1,933
  of them at the east end, where the widened egress fence pushed the last column's gates
  for lanes 6 and 7 into the strip of output buffers. The LVS check finds 37 shorts
  there and at the header pins, one of them between VDD and VSS.
- Setup misses by 310 ps on the return hop from the west column: its select register sees
  a 287 ps clock slew and drives 1,120 AND-OR gates through four buffer levels, and 1,098
  pins break a slew limit. Hold misses by 27.9 ps on the east lanes' outputs and the header
  inputs. The ECO stage, which buffers long clock wires and repairs on extracted
  parasitics, had not ended when these figures were taken.
- The result registers sit 53 ps after the mean clock arrival on average at SS, and up to
  94 ps, against the 50 ps bar (`make check-targets`; sign-off's `clocks` reads 85.8 ps). They were aimed at 18 ps after it
  at FF, which came to 37 ps at SS on placement parasitics, and routing added the rest.
- The four-state check fails on the final netlist: `scan_out[34]` is unknown until the
  first counter snapshot, because that chain ends on `u_counters.snapshot_value[6]`,
  which has no reset and is clocked only on a snapshot.
- Flat timing across both levels fails in every mode and corner, with the figures above
  (`make flat-timing` on the detailed-route database).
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
