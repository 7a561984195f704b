# Capim-SRHV

Capim-SRHV is an SRv6 segment routing header validator for a provider-edge router ASIC. Each
clock it takes the first 128 bytes of a packet and 64 bits of metadata, checks the IPv6 header
and its segment routing header, looks the active segment up in a 1,024-entry local SID table,
follows a local End SID to a second lookup, checks the inner IPv4 or IPv6 header after a
decapsulation, and returns the window with a 32-bit verdict 13 cycles later. It is built in
ASAP7 at 1.0 GHz as eight hardened lanes of three SRAM macros each under one top level.

![Routed top of run srhv_k before the ECO stage: eight lanes (blue) on both sides of the spine, the egress fence in grey at the east end](runs/srhv_route_k.png)

**Status: not signed off.** The lane partition has a whole sign-off run with SIGNOFF PASS,
run again on commit 6398bbf after the change to the top's return multiplexer (run
`srhv_lane_signoff`, 28 passed). The top has had one whole sign-off run, on the routed
database of run `srhv_top_route` before its ECO stage (scripts of commit 6058014, final and
GDS stages run on the detailed-route database). That run fails, and each failure stands in
`signoff/pending` with its figure and cause. The fixes it called for were built in runs
`srhv_i` to `srhv_k` with the scripts of commit 480b8d3: run `srhv_k` routes with an
overflow of 9 after global route (3,119 before) and 1,285 detailed-route violations
(2,031 before), and its routed netlist passes the project's four-state, scan shift and BIST
checks, but its ECO stage did not end (incremental global route, over an hour on one
thread), so the current flow has not yet produced a final database or GDS of the top and
the block as a whole is not signed off. The lane's figures below come from commit 6398bbf,
the top's from the runs that the table names. The RTL was frozen at 93d7ee2, and one
change has been made since, with its reason in the specification (section RTL freeze).

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| throughput | 1 packet per clock with 8 lanes | 1.0 | testbench `test=workload`, sign-off bench |
| latency | fixed, at most 22 cycles | 13 cycles for every verdict | testbench `test=workload` |
| lanes and macros | 8 lanes (6 accepted), 24 macros | 8 lanes, 24 `fakeram_256x128` | `LANES` in `rtl/srhv_pkg.sv` |
| placed cells | about 210,000 | about 168,000 projected (not met, see below) | runs `srhv_lane_place`, `srhv_spine` |
| lane setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +16.6 ps, routed and extracted, every mode | lane sign-off, run `srhv_lane_signoff` |
| lane hold at FF | 8 ps uncertainty | +8.0 ps | lane sign-off, run `srhv_lane_signoff` |
| top setup at SS | as above | -130.4 ps routed and extracted, flat with the lanes, before the ECO (not met); sign-off read -310.0 ps on the earlier database | run `srhv_k` (`srhv_top_grt`); run `srhv_top_route` |
| top hold at FF | 8 ps uncertainty | -101.5 ps routed and extracted, flat, before the ECO (not met); -191.9 ps at SS; sign-off read -27.9 ps on the earlier database | run `srhv_k`; run `srhv_top_route` |
| header input delay | 400 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| result output delay | 450 ps | in the SDC, sign-off `sdc` check passes | early sign-off |
| APB | 100 MHz, asynchronous, 5 ns each way | crossings bounded at 1.0 ns, sign-off `crossings` passes on the placed top | run `srhv_place` |
| modes | func, shift, capture | an SDC for each at each level | `constraints/` |
| full scan | every flop but synchronizer first stages | 4 chains a lane, 4 core and 1 APB chain at the top, each top chain ending on a reset register; every chain shifts on the routed netlists | runs `srhv_top_route`, `srhv_k` |
| lane utilization | 53% at the floorplan | 52.83% | run `srhv_lane_place` |
| channels between lanes | at most 12 um | 11.664 um | run `srhv_checks_placed` |
| layers | lanes M1 to M6, top M1 to M7, M8 and M9 power only | lane on M1 to M6 and top on M1 to M7, but 9 top nets cross a lane on M3 (not met; 40 on M6 before) | run `srhv_k` |
| SLVT share | at most 32% of cells | 8.9% (lane 6.7%, top 22.8%) | run `srhv_k` |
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

- The top has no final database or GDS from the current flow. Run `srhv_k` (scripts of
  commit 480b8d3) reached detailed routing with 1,285 violations left after six passes,
  606 and 419 of them at the west end beside the ingress fence; its ECO stage repaired
  setup to -79.7 ps and found 1,352 hold endpoints, then stayed over an hour on one
  thread in `global_route -end_incremental` and was stopped (row `top-eco`).
- The top's only whole sign-off run (run `srhv_top_route`, the earlier database) fails lvs
  (37 shorts, one VDD to VSS), drc (131 markers), routing, slack (setup -310.0 ps, hold
  -27.9 ps), electrical (1,043 slew misses on the select trees), clocks (port skew 85.8 ps,
  clock slew 251.5 ps at TT), levels and record; the fixes for these are in the flow and
  have been judged up to detailed routing and the project's checks, not by sign-off.
- Flat timing of run `srhv_k` before the ECO: setup -130.4 ps at SS (`u_sync.cmd_select`
  to the counters' clock gates), hold -191.9 ps at SS and -101.5 ps at FF between the
  counters' gated clock trees in the egress fence, shift setup -117.6 ps on `apb_presetn`.
- Port registers are aimed on placement parasitics, and routing moves them: in run
  `srhv_k` the ingress registers come 58 ps before the mean at SS, the result registers
  up to 80 ps after it, and lane 5's registers that the top launches 166 ps before it,
  against 50 ps (`make check-targets`). The clock estimate of the tree stage does not
  match the routed clock nets.
- Nine top nets cross a lane on M3 in run `srhv_k`.
- The four-state check passes on the routed netlist of run `srhv_k` but fails on the
  top's final database (`build/srhv`, run `srhv_top_route`), whose chain 34 ends on an
  unreset register.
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
