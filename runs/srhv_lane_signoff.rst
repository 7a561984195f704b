Lane sign-off
=============

The routed lane (``build/srhv_lane/final.odb`` and ``final.gds``) was judged by the whole
``signoff run signoff/srhv_lane.toml -j 6``, with the lane tested where it stands in the
top's testbench (``dut.g_lane[0].u_lane`` for power).

First run
---------

The first routed lane failed::

   SIGNOFF FAIL srhv_lane (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, routing, power, ir, lvs, parasitics, electrical, record

Its causes, each fixed in the flow or the configuration:

.. list-table::
   :header-rows: 1

   * - checks
     - cause
     - fix
   * - equiv, rtl, gatesim, power, ir
     - the three macros hung on gated clock leaves, so BIST failed in every lane on the final netlist
     - macros stay on the builder's macro tree (run ``srhv_lane_cts``)
   * - routing, lvs, parasitics
     - ten nets lost their wires in the ECO
     - the ECO always routes again (run ``srhv_lane_route``)
   * - electrical
     - 57 pins over the 320 ps slew limit at SS
     - ``repair_design`` after timing repair with 20% margin, and in the ECO
   * - structure
     - ``out_verdict[15:14]`` constant
     - listed under ``[[allow]]``, reserved bits that are always 0
   * - record
     - no row in ``runs/signoff.csv``
     - this run was made with ``--record``

Current run
-----------

::

   SIGNOFF PASS srhv_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... power_mw=17.69 period_ns=1 setup_slack_ns=0.016563 hold_slack_ns=0.007996 ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and capture at SS
     - +16.6 ps
   * - hold slack at FF (every mode)
     - +8.0 ps
   * - setup slack in shift at SS
     - +5.71 ns
   * - clock skew, port skew
     - 50 ps, 23.6 ps
   * - clock-pin slew at TT
     - 33 ps (limit 60)
   * - mean clock arrival at SS, TT, FF
     - 310, 230, 184 ps
   * - power at the workload (TT)
     - 17.7 mW, of which 16.0 mW in the macros
   * - static drop on VDD
     - 1.46 mV, 0.21% (limit 0.64%)
   * - router violations, DRC markers judged
     - 0, 0
   * - cell area, utilization
     - 2,465 um2 of cells, 59.8% with taps and macros

Run again after the change to the top's return multiplexer
------------------------------------------------------------

The top's ``rtl/top_return.sv`` changed after the first pass (a reason from the top's
report), and the lane's bench lists it, so the top's ``levels`` check no longer took the
lane's report. The same routed lane and GDS were judged again by
``signoff run signoff/srhv_lane.toml -j 4`` on commit 6398bbf (run ``srhv_lane_signoff``,
second run, 13 minutes)::

   SIGNOFF PASS srhv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: bench_packets_per_clock=1 bench_latency_cycles=13 ... power_mw=17.69 period_ns=1
   setup_slack_ns=0.016563 hold_slack_ns=0.007996 timed_endpoints=21051 exceptions=6

Every figure equals the first run's, and ``record`` passed against ``runs/signoff.csv``.

The drop map below is drawn from sign-off's ``ir/VDD.voltage.csv`` by ``make lane-ir-map``
(blue is no drop, red the worst 1.46 mV). The drop stays in the rails between M5 straps and
is highest in the compare column beside key bank 1. The grid was sized from an estimate of
0.40% at flat activity, and the workload's own figure is half of that.

.. image:: srhv_lane_ir.png
   :alt: static drop on VDD of the routed lane

Caveats and what was not checked
--------------------------------

- fakeram has only a typical view, so sign-off marks every path through the macros and the
  macro power as estimates. Its power is the configured 2.5 mW a macro, not a measurement.
- The DRC deck ran on 36 of the die's 130 windows. 20,072 markers in 14 rules that stock
  blocks break as well are not judged.
- Power leaves out glitches, because the activity comes from a zero-delay run.
- Flat timing of the lane inside the top was not run here. Hold inside the lane has 8.0 ps,
  inside the 5 to 10 ps that flat timing is known to take.
