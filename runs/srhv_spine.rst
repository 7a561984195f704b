Top spine congestion
====================

The first global route of the top (run ``srhv_route``) overflowed by 827,588 on its first
pass. We read the placed database again, cell by cell, before touching the floorplan, and
traced every repair buffer back to the first cell that drives it::

   driver of the buffered net         buffers   kind
   INVx4 after an ingress flop          6,915   BUFx16f, BUFx24 on the inbound buses
   lane out_data, out_meta, out_verdict 5,680   BUFx12 on every lane output
   OR4x1 at the east end                2,231   BUFx6f
   AO22x1 and AO22x2 in the columns     1,348   BUFx6f, BUFx12

Repair had inserted 16,963 buffers in 5,667 nets, and most of the spine's wiring was theirs.

Causes
------

Three things, none of them the spine height.

- The flat netlist had merged the four column stages of every result bit into an AO22 in
  each column and one OR4 at the east end. Four wires per bit ran along the spine in place
  of the one that the plan counts, and the AO22 cells were pulled away from the lane pins
  towards the OR4, which put a BUFx12 on each lane output.
- ``repair_design -max_wire_length 200`` buffered each inbound bus bit on its Steiner points,
  which are the lane pins, so the repeaters filled the 4 um strip along each lane edge.
- The synthesis buffers of the high-fanout nets stayed in. The core reset went from its
  synchronizer at the west end to an inverter at the east end and back through them.

Fixes
-----

- ``top_return_column`` holds one column's select register and AND-OR stage, and carries
  ``keep_hierarchy``. The function is unchanged (bench, coverage and mutants pass again).
- ``flow/top/spine.tcl`` gives each of the 1,227 shared lane inputs one BUFx6f per column,
  on the x of the bit's pins, and chains them west to east. They take every other row of
  the middle 60% of the spine, dealt out by pin x, so each trunk runs straight along its
  own row. A first try put them all in 12 rows at the middle, and 200 trunks then crossed
  gcells that hold 22 to 26. ``repair_design`` now uses ``-max_wire_length 300``, which
  leaves a repeater's own net (about 230 um) whole.
- The repeater rows are dealt in the order of each bit's source, its header port and ingress
  register. Dealt in the order of the lane pins, the bits crossed one another in the
  ingress fence, which then overflowed on M3, M5 and M7.
- ``remove_buffers`` runs before placement, so repair builds the reset, select and scan
  enable trees from placed positions.
- The drop counters join the egress fence. Left free, they settled at the west end, next to
  the ingress drop inputs, and the verdict bits went there and back to ``res_*`` (setup
  -158.6 ps at placement).

The clock tree stage was changed as well. The builder clocks each lane pin early by the
lane's insertion delay, and the top's own registers came out later than it aimed for. BUFx4
stages in front of each lane pin (one to three a lane) now bring the lane's flops, at the
middle of its min and max clock tree paths (290 ps at SS), to the mean arrival of the top's
registers. Hold buffers within 20 um of a fence whose loads all lie in it join that fence
before legalisation, since repair buffers join no group, and repair runs once more after.

Results
-------

These come from the build in ``build/srhv_b``, made with the committed scripts (commit
824ac04). The first-pass overflows were read in scratch sessions that copy the global
route stage's settings with no congestion passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``srhv_route``
     - this run
   * - buffers from ``repair_design`` at placement
     - 16,963
     - 1,061
   * - placed cells with taps
     - 44,261
     - 30,864
   * - setup WNS at placement, SS, ideal clocks
     - +19.2 ps
     - +0.1 ps
   * - cells after the tree and repair
     - about 49,400 (603 clock and 4,566 hold buffers added)
     - 36,240
   * - hold buffers
     - 4,566
     - 4,596
   * - setup and hold after the tree, placement parasitics
     - +5.1 and +7.8 ps
     - -22.9 and +7.6 ps
   * - first-pass overflow, placed
     - not read
     - 10,418
   * - first-pass overflow, after the tree
     - 827,588
     - 58,195

After the tree, 40,000 of the 58,195 lie on M3, M5 and M7 in and next to the ingress fence
(x = 0 to 20 um). Dealing the rows by lane pin instead gave 83,846 there. The hold buffers
of the ingress register are the rest of the cause: 1,101 of them sit on the paths from
``hdr_*`` to the register's D pins, two or three a bit. The register is clocked within
25 ps of the mean arrival that the port budgets count from (765 to 785 ps against 785 at
SS, 486 to 505 against 509 at FF), so a late clock does not explain them. The 5% derates
do. At FF the input delay starts from the reference register's early arrival and the hold
check ends at the ingress register's late one, and the two paths share no clock pessimism
to remove::

     0.0    0.0   clock clk (rise edge)
   478.5  478.5   clock network delay (propagated)
    20.0  498.5 v input external delay
   ...
   529.7  529.7   clock network delay (propagated)
     8.0  537.7   clock uncertainty
     0.0  537.7   clock reconvergence pessimism
     6.0  543.7   library hold time

The 51 ps between the two arrivals, on a tree of about 500 ps at FF, is more than the
20 ps minimum input delay covers, so every header bit needs about 45 ps of buffers. Less
insertion delay in the top's tree is the fix to try. ``res_valid``, a port register, is clocked at 864 ps
against the mean of 785 at SS (583 against 509 at FF), more than sign-off's port-skew bar
allows. Widening the ingress fence to 32 um and
the egress fence to 24 um was tried once (``build/srhv_c``). It left hold buffers outside
the fence that no longer fit in the 3 um strip for the port buffers, and legalisation
failed::

   [ERROR DPL-0036] Detailed placement failed.

The setup miss after the tree is on the enables of the drop counters' clock gates, from
``u_sync.cmd_select`` at the west end across the die to the egress fence, through five hold
buffers that repair put on the path before its branch.

The spine stays 99.1 um tall. Over the spine M2, M4 and M6 were 55%, 45% and 27% used on
the placed first pass, against 90%, 77% and 66% before.

Checks on this database
-----------------------

The scan shift simulation and the four-state check ran on netlists written from this run's
clock tree database (``build/srhv_b/4_cts.odb``) with the routed lane, since the column
modules, the spine repeaters and the removed synthesis buffers all change the top's
netlist::

   SCAN PASS: 37 chains
   scan_shift top: PASS
   977 results and 20 reads checked
   XCHECK PASS

Flat timing and the target checks were not run on it.

Not run
-------

Global routing with 20 congestion passes (``build/srhv_d``, the stage's settings otherwise
unchanged) was stopped unfinished after 2 hours 15 minutes. It reached pass 8 about
10 minutes after its first pass, and the later passes took several minutes each. A run
with the stock 50 passes (``build/srhv_b``) was stopped after 3 hours for the same reason.
Neither wrote a database or its overflow. Detailed routing, the
ECO, the GDS, the IR map and a whole sign-off run of the top were not made.
