Integration notes
=================

Capim-SRHV validates SRv6 segment routing headers at one packet per clock. The chip places
four copies of it, one in each forwarding pipeline, between the header parser and the
next-hop stage. Each copy is one hard block, ``srhv``, built in ASAP7 at 1.0 GHz. It holds
eight hardened lanes (``srhv_lane``) of three SRAM macros each, and the top logic that feeds
and drains them. A window of 1,088 bits enters on the west edge in every cycle, the window
and its verdict leave on the east edge 13 cycles later, and software reaches the block over
APB on the south edge.

The block is not signed off. ``make signoff`` from a clean checkout of commit 1396d8c
(run ``srhv_clean5``, record ``srhv_clean``) builds both levels: the lane passes sign-off,
the top passes every check of the sign-off command on the design and failed only its
``record`` check (the recorded figures came from an earlier build), and the project's flat
timing of both levels and its clock target for the spine registers fail (section Known
limits). An earlier build, run ``srhv_n10`` (record ``srhv_fix3``), passed sign-off at both
levels and every project check; a clean rebuild of its flow did not give it back. Every
figure here names the run that made it; where a section gives an older run's figure
(``srhv_n10``, ``srhv_k_full``, ``srhv_l``), no later run has been read for it here.
The RTL change since the freeze
is in the specification, section RTL freeze.

Outline and layers
------------------

The block is a plain rectangle with its origin at the south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 515.376 x 294.570 um (151,814 um2), so four copies take 0.607 mm2
   * - rows
     - ``asap7sc7p5t`` site, y = 0.540 to 294.030 um
   * - lanes
     - eight of 120.096 x 97.200 um in four columns at 131.760 um pitch, south row R0 and
       north row MX, channels 11.664 um wide
   * - spine
     - y = 97.740 to 196.830 um, between the two lane rows
   * - signal routing
     - M1 to M7. Lanes use M1 to M6, and the top crosses the lanes on M7 only (no net
       misses this in run ``srhv_n``; 7 did in run ``srhv_k_full``)
   * - power grid
     - M1 and M2 rails, M5 and M6 straps in the spine and channels, M7, M8 and M9 straps
       over the whole die
   * - supply pins
     - the M9 straps

The floorplan and the derivation of these sizes are in the specification, section
Floorplan.

The hand-off views are written by ``make views`` from the final databases of both levels:
the GDS, an abstract LEF, the gate-level netlist, SPEF, Liberty timing models at SS, TT and
FF, and the resolved SDC of each mode. The LEF keeps only the M9 straps as supply pins,
since the block is fed at its bumps.

Pins
----

Every signal pin lies on the west, east or south edge, and the north edge has none. The
pin placer chooses the order within an edge, and that order is not bit order, so exact
positions must be read from the final DEF. The figures below are those of the final DEF of
run ``srhv_l``.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - where
   * - west
     - ``hdr_data[1023:0]``, ``hdr_meta[63:0]``, ``hdr_valid``
     - 1,089
     - M4
     - y = 123.372 to 175.596 um, on consecutive 48 nm tracks
   * - east
     - ``res_data[1023:0]``, ``res_meta[63:0]``, ``res_verdict[31:0]``, ``res_valid``
     - 1,121
     - M4
     - y = 118.956 to 172.716 um, on consecutive 48 nm tracks
   * - south, channel east of column 0
     - ``scan_in[7:0]``, ``scan_out[7:0]`` (lanes 0 and 1)
     - 16
     - M3
     - x = 120.105 to 120.645 um
   * - south, channel east of column 1
     - ``clk``, ``rst_n``, ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in[15:8]``,
       ``scan_out[15:8]`` (lanes 2 and 3), ``scan_in[36:32]``, ``scan_out[36:32]`` (top)
     - 113
     - M3
     - x = 251.865 to 259.029 um
   * - south, channel east of column 2
     - ``scan_in[31:16]``, ``scan_out[31:16]`` (lanes 4 to 7)
     - 32
     - M3
     - x = 383.625 to 395.253 um

The M4 pins are 84 x 24 nm and the M3 pins 18 x 37 nm, each on the die edge. The flow
keeps the west and east pins within y = 99.740 to 194.830 um (the spine, 2 um in from the
lanes on each side) and the south pins within the channel named, so a later placement
moves them only inside those ranges. Each copy is an APB slave of its own, with a 4 KB
window (``apb_paddr`` is 12 bits).

VDD and VSS are each 103 M9 straps, 1.6 um wide, running the die's full height
(y = 0.531 to 294.039 um). VDD straps are centred at x = 3.5 + 5k um and VSS straps at
x = 1.0 + 5k um, for k = 0 to 102. The DEF also gives each net small pin shapes on M1, M2,
M6 and M8 where rails and straps end at the die edge, which the LEF leaves out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - driver assumed at the pin
     - clocks
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - 30 ps and 8 ps
     - ``BUFx4_ASAP7_75t_L``
     - everything but the APB register file
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 300 ps (3%) and 8 ps
     - ``BUFx2_ASAP7_75t_L``
     - ``top_apb`` and the APB side of ``top_sync``

Every register takes the rising edge, and the constraints give both clocks a 50% duty
cycle. The two clocks need no phase relation, since every crossing between them is
synchronized inside the block and bounded to one core period. The period of ``apb_pclk``
must be at least four ``clk`` periods (ten at the functional periods).

The block builds its own clock trees, so the chip sees one clock pin for each tree and an
insertion delay behind it. Note that the port budgets count from the mean clock arrival at
the block's registers and not from the ``clk`` pin. The chip's tree must therefore take the
block's ``clk`` pin as a sink with the latency below, and clock the parser's last register
and the next-hop stage's first register at that mean.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, mean arrival at the registers
     - ``apb_pclk``, mean arrival at the registers
   * - SS
     - 594.7 ps
     - 296.0 ps
   * - TT
     - 449.4 ps
     - 233.0 ps
   * - FF
     - 366.7 ps
     - 197.9 ps

These are sign-off's clock figures in run ``srhv_n10``. Sign-off holds every register on a
port path to within 5% of the period of the mean, which is 50 ps for ``clk``; in run
``srhv_n10`` the farthest of the 2,225 port registers of ``clk`` is 48.8 ps from it at SS
(``u_ingress.lane_valid[0]``) and 27.2 ps at FF, and the project's own check holds the
lanes' spine registers to the same 50 ps across the levels (48.8 ps at SS, 44.8 ps at FF). In run
``srhv_k_full`` 11 of the 2,222 port registers of ``clk`` missed that, by up to 112.3 ps at
SS (``u_ingress.lane_valid[2]``), and those of ``apb_pclk`` were within 7.5 ps. In run ``srhv_n2`` one of
the 2,225 port registers of ``clk`` missed it, ``u_counters.g_counter[10].count[15]`` at
58.7 ps after the mean at SS; in runs ``srhv_n8`` to ``srhv_n10`` every one is within it.

Resets
------

Both resets are active low and may be asserted and released at any time, in any order or
together. Each passes a two-flop synchronizer in its own domain and is then a synchronous
reset, so the chip needs no reset synchronizer of its own. The minimum lengths, from the
Interface specification, section Resets:

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - held low for at least
     - in functional use
   * - ``rst_n``
     - core
     - 8 ``clk`` cycles and 4 ``apb_pclk`` cycles
     - 40 ns
   * - ``apb_presetn``
     - APB
     - 4 ``apb_pclk`` cycles and 8 ``clk`` cycles
     - 40 ns

Both clocks must run while either reset is low, because each reset is sampled by its own
clock and also carried into the other domain. A reset applied with a stopped clock does
nothing until that clock runs. A low pulse shorter than these lengths must never reach the
pin.

After a core reset released at edge ``r`` of ``clk``, the first window accepted is the one
sampled at edge ``r`` + 3. Until software sets the ready bits again, every lane gives every
window the slow-path verdict ``NOT_READY``, so traffic may flow from then on but goes to
the slow path. While the APB domain is in reset, ``apb_pready`` is low and no transfer
completes. ``STATUS.CORE_RESET`` reads 1 from within 4 ``apb_pclk`` cycles of ``rst_n``
falling until within 4 ``apb_pclk`` cycles of the core leaving reset, and a ``CMD`` write
is refused while it is set.

At power-up the chip must release both resets with both clocks running, then have
software run the steps of the section Table load and BIST below before it counts on any
verdict, because the macros power up with unknown contents. A later core reset keeps the
tables (unless it abandons a BIST run), so ``SET_READY`` alone restores service, once any
command that ``STATUS.LOST`` reports has been repeated.

Power and bumps
---------------

The block is fed only through bumps at 50 um pitch over its whole area, VDD and VSS in a
checkerboard, each landing on the M9 straps. The bump array is centred on the die.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array
     - 10 columns by 6 rows, centres from (32.688, 22.285) um in steps of 50 um
   * - nets
     - VDD where column plus row is even, 30 VDD and 30 VSS bumps
   * - pad assumed
     - 16 um, covering three M9 straps of its net
   * - feed points in sign-off
     - nine a strap, 1.6 um apart, 810 a net (the committed bump list of the sign-off
       configuration)

The peak workload is back-to-back packets that each take both lookups and the inner IPv4
check, with random header contents (the testbench's workload run). Sign-off's power on it
in run ``srhv_k_full``, at TT and 0.7 V, over the whole run; over the workload's
back-to-back part only, as sign-off now counts it, run ``srhv_n10`` read 215.57 mW a copy
(862 mW for four; run ``srhv_n9`` 215.55 mW, run ``srhv_n2`` 215.2 mW):

.. list-table::
   :header-rows: 1

   * - figure
     - one copy
     - four copies
   * - power at the peak workload
     - 159.5 mW (eight lanes at 17.69 mW, top logic 17.9 mW)
     - 638 mW
   * - current at 0.7 V
     - 227.8 mA
     - 911 mA
   * - at 1.25 times the peak workload
     - 199.3 mW, 284.8 mA
     - 797 mW, 1.14 A
   * - mean current a VDD bump
     - 7.6 mA, and 9.5 mA at 1.25 times
     -

The split of the current between bumps was not computed. The lanes' 17.69 mW is the
figure of their own sign-off run (run ``srhv_lane_signoff``), and 16.0 mW of it is macro
power (see the section Known limits).

The straps alternate every 2.5 um on M9, so a 16 um pad covers straps of both nets
wherever it lands. The block can therefore take another bump offset or another
orientation, but its drop figures hold only for the array above in R0. With any other, the
IR drop check must be run again with the chip's own bump list.

IR drop budget
--------------

The specification, section Power grid, allows 3% static drop per rail at 1.25 times the
peak workload power, counted from the bumps. The drops of the two levels add, so the
budget is split between them. Static drop is linear in current, so sign-off judges each
share at the workload's own power, scaled by 1 / 1.25.

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 times
     - limit at the workload
     - worst at the workload
   * - top grid, bump to lane pin or cell
     - 2.2%
     - 1.76%
     - 1.48% on VDD (10.3 mV) and 1.39% on VSS (9.8 mV) over the workload's
       back-to-back part, run ``srhv_n10``'s sign-off, with the patch stage's M8 straps
       (1.83% and 1.84% in run ``srhv_n2`` before them)
   * - lane, lane pin to cell
     - 0.8%
     - 0.64%
     - 0.21% (1.46 mV), run ``srhv_lane_signoff``
   * - the block
     - 3.0%
     - 2.40%
     - 1.69% at most on run ``srhv_n10`` (1.48% and 0.21%, lane 6's VDD), so 2.11% at
       1.25 times (2.05% on run ``srhv_n2``, before the patch stage's M8 straps)

The package and the chip's supply ahead of the bumps are not in the 3%. Timing was signed
off at 0.63 V (SS) and 0.77 V (FF) at every cell, with no drop on top. So the supply at the
bumps must stay at or below 0.77 V, and at or above 0.651 V, which is 0.63 V plus the
block's 3% of 0.7 V (21 mV).

Interface timing
----------------

The budgets below are those of the constraints (``constraints/srhv.sdc`` and its mode
files), which the sign-off limits of the top hold them to. Every one counts from the mean
clock arrival at the block's registers. An input delay is the time that the chip's logic
takes from its clock edge to the pin, and an output delay the time it takes from the pin to
its capturing edge, setup included. Setup is given at SS and hold at its worst corner, over
every mode. The per-port figures come from runs ``srhv_k_full`` and ``srhv_l``; the top's
last whole sign-off run, on run ``srhv_n10``, passes every one (setup +15.3 ps at SS, hold
+10.2 ps at FF at its worst).

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - run ``srhv_k_full`` (whole sign-off)
     - run ``srhv_l`` (partial sign-off)
   * - ``hdr_*``
     - input delay at most 400 ps and at least 20 ps, driven by ``BUFx4_ASAP7_75t_L``
     - setup -24.1 ps (``hdr_valid``), hold +21.8 ps
     - setup -35.4 ps (``hdr_valid``), hold +8.8 ps
   * - ``res_*``
     - output delay at most 450 ps and at least 0, into 10 fF
     - setup -170.8 ps (``res_data[570]``), hold +65.4 ps
     - setup +24.3 ps, hold +48.0 ps
   * - ``apb_*`` but ``apb_presetn``
     - 5 ns in and out, at least 0, driven by ``BUFx2_ASAP7_75t_L``, into 5 fF
     - setup +3.80 ns in and +4.26 ns out, hold +136.1 ps
     - setup +3.78 ns in and +4.26 ns out, hold +145.2 ps
   * - ``scan_*``, ``test_mode``, ``scan_en``
     - 40% of the chain clock's period in and out (4 ns in shift), driven by
       ``BUFx2_ASAP7_75t_L``, into 5 fF
     - setup +5.26 ns in shift and -32.3 ps at the 1 ns period (``scan_out[15]``), hold
       +52.6 ps
     - setup +5.26 ns in shift and +13.5 ps at the 1 ns period, hold +62.1 ps
   * - ``rst_n``, ``apb_presetn``
     - at most 1 ns to the first synchronizer stage, no hold check
     - +692.0 ps
     - +654.2 ps

The reset figures are those of the functional mode. In scan shift and capture the
synchronizers are bypassed, and both runs missed the 1 ns bound there (-55.2 and -130.6 ps
at SS on ``apb_presetn`` to ``u_sync.apb_count``). The constraints now hold both resets at 1
in both test modes, as the specification, section Test, states, so the chip's tester must
keep them deasserted for the whole scan test.

Each ``res_*`` pin was timed into 10 fF, so the chip must buffer the results close to the
east edge. The 450 ps budget then covers the channel to the next-hop stage. The parser
abuts the west edge, so its 400 ps cover its last register and the wire to the pin.

Table load and BIST
-------------------

The registers and commands are in the Interface specification, sections APB registers,
Commands and BIST. The slave has no wait states, and a refused write completes with
``apb_pslverr``. At power-up, software must clear and load the tables before it sets the
lanes ready:

1. Read ``STATUS`` until ``CORE_RESET`` and ``BUSY`` read 0.
2. Write ``CMD`` = 0x00FF0002 (``BIST`` in lanes 0 to 7).
3. Read ``STATUS`` until ``BUSY`` reads 0. ``STATUS.BIST`` reads 1 by then.
4. Read ``BIST_DONE`` until it reads 0xFF. A run takes 2,560 ``clk`` cycles, and the bits
   read 1 at most 32 ``clk`` and 6 ``apb_pclk`` cycles after that, counted from the end of
   the ``CMD`` write, so 2,652 ns at the functional periods.
5. Read ``BIST_FAIL``. A bit set marks a lane whose macros failed March C-.
6. Load every row that holds an entry: write ``ROW0`` to ``ROW3``, write ``CMD`` =
   row x 256 + bank x 4 (``WRITE_ROW``), and read ``STATUS`` until ``BUSY`` reads 0. For
   example, the action bank's row 0x5A is written by ``CMD`` = 0x00005A08. The BIST leaves
   every row zero, so rows without entries need no write.
7. Write ``CMD`` = 0x00FF0001 (``SET_READY`` for lanes 0 to 7).

A row write goes to every lane at once. Row writes and ``SET_READY`` are refused while any
lane's BIST runs. ``SET_READY`` writes the ready bits of all lanes at one ``clk`` edge, so
its mask must hold every lane that is to stay ready. A lane left out, for example after a
failed BIST, gives ``NOT_READY`` to every window it takes, which sends one window in eight
to the slow path.

In service, an entry is changed by three row writes (action with ``valid`` clear, key,
action with ``valid`` set), in the order of the Interface specification, section Entry
update. A window presented 24 or more ``clk`` cycles after the end of the ``WRITE_ROW``
access uses the new row. A BIST of some lanes can run in service too. Those lanes give
``NOT_READY`` from the start of the run until ``SET_READY``. After the run, software writes
every row that holds an entry again, which leaves the other lanes' rows as they were, and
then sets the full mask.

Scan test
---------

The block is full scan, and every flop is on a chain except the first stage of each
synchronizer. Chains do not mix clocks.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 4k to 4k + 3, lane k = 0 to 7
     - the lane's chains 0 to 3
     - ``clk``
     - 682, 683, 683, 683
     - chain 0 true, chains 1 to 3 inverted
   * - 32 to 35
     - the top's core chains
     - ``clk``
     - 753, 751, 754, 753
     - 34 true, the others inverted
   * - 36
     - the top's APB chain
     - ``apb_pclk``
     - 252
     - true

The lane's chains are those of the signed-off lane (run ``srhv_lane_signoff``), and the
top's those of runs ``srhv_k_full`` and ``srhv_l``, which are equal. The chains are
stitched by location after placement, so their lengths belong to a build. Each build
writes its own chain list, with every flop's position and the inversions up to it, for the
chip's test program.

The test procedure, from the specification, section Test:

1. Hold ``test_mode`` at 1 for the whole test. This bypasses the reset synchronizers.
2. Hold ``rst_n`` and ``apb_presetn`` deasserted (high) and static for the whole scan
   test, shift and capture.
3. Shift with ``scan_en`` at 1 and both clocks at 10 ns (100 MHz). ``scan_en`` enables
   every clock gate through its test enable. The longest chain takes 754 shift cycles.
4. Capture with ``scan_en`` at 0 and both clocks at their functional periods.
5. Before functional use, set ``test_mode`` and ``scan_en`` to 0 and apply both resets,
   since the test leaves every register in an arbitrary state.

A scan shift simulation flushed all 37 chains on the final netlists of run ``srhv_k_full``,
and a four-state simulation of the same netlists showed no ``scan_out`` bit unknown after
reset. A capture simulation (``make scan-capture``) loads pseudo-random states through the
chains, applies one capture clock and compares every flop with the RTL's next state: it
passed on the lane and on the netlists of run ``srhv_n`` (50,462 flop captures, no
mismatch). Its random patterns are no ATPG set, and the block comes with none.

What the chip provides
----------------------

- ``clk`` at 1.0 GHz (100 MHz in scan shift) with no more jitter than the 30 ps setup and
  8 ps hold uncertainty, and ``apb_pclk`` at 100 MHz with no more than 300 ps, each driven
  at least as strongly as the buffer in the section Clocks.
- A clock tree that balances the block's ``clk`` pin against its neighbours with the
  insertion delay of the section Clocks.
- Resets that meet the lengths of the section Resets with both clocks running, and never
  glitch.
- ``test_mode`` and ``scan_en`` at 0 and static in functional use.
- Headers within the 400 ps input budget from the abutting parser, and a buffer beside
  each result pin within the 10 fF load.
- 0.7 V nominal at the bumps, between 0.651 and 0.77 V, and the 30 VDD and 30 VSS bumps of
  the section Power and bumps, for 385 mA a copy at 1.25 times the peak workload (215.57 mW
  in run ``srhv_n10``).
- Nothing of the chip's own over the block on any layer. The block routes signals on M1
  to M7, with M7 over the lanes, and its grid takes M8 and M9 over the whole die, so the
  chip's wires reach the block only at its edge pins.
- One APB select for each copy.
- The software steps of the section Table load and BIST after power-up, and
  ``SET_READY`` after a core reset.

Known limits
------------

The kit's ``fakeram_256x128`` has one Liberty view, typical at 0.7 V and 25 C. The lane
flow reads that same view at its slow and fast corners, and the lane's constraints derate
its arcs by 10% each way (1.10 late, 0.90 early). Sign-off applies the same 10% to an
instance that has only a typical view, and marks every path through the macros as an
estimate. So the lane's paths through the macros, the lookup loop among them, are
estimates at every corner. The block's own ports do not depend on the model, since the
inputs end on the ingress registers and the outputs start on the egress registers.
Sign-off takes the macros' power from the typical model and from the 2.5 mW a macro that
the limits set, its power at full access rate (the workload reads it in two cycles of
eight). None of it is measured, so the lane's 17.69 mW (16.0 mW of it macro power), the
block's 159.5 mW and both IR drop figures are estimates.

The macro has no layout in the kit. The GDS holds it as an empty cell, and sign-off's DRC
and LVS took it as its LEF pins. The chip's stream-out must bring the real SRAM's layout,
on the footprint and pins of ``fakeram_256x128`` (16.72 x 84 um, pins on M4, M1 to M4
blocked). The kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells'
pins and extracted no device. DRC ran on a sample of windows (312 of 1,560 at the top in run
``srhv_n2``, 36 of 130 in the lane), and 217,842 markers at the top in the 19 rules that
stock blocks also break were not judged.

The top's last whole sign-off run from a clean checkout is run ``srhv_clean5``'s (commit
1396d8c): every check on the design passes (setup +0.8 ps at SS, hold +10.0 ps at FF, port
registers within 40.1 ps of the mean at SS, IR drop 1.48% on VDD), and the ``record`` check
failed against the earlier build's figures (2.3% more wire), which were then renewed from
this build. On its final databases the project's flat timing fails (setup -34.4 ps at SS
from ``hdr_valid`` into ``u_ingress.lane_valid[1]``, hold -5.8 ps at FF into lane 5's BIST
start register), and so does the spine clock target: the lanes' registers on spine paths
come up to 66.9 ps after the top's mean at SS and 76.8 ps at FF, and the return select
registers up to 61.1 ps before it (at most 50). A chip that times the block with its
Liberty view and the top's SDC sees sign-off's figures; the flat figures are what the two
levels give together. The item stays in the pending list (``signoff/pending``). The run of
record before it, ``srhv_n10``, passed both (flat +14.6 ps setup, +8.0 ps hold; spine
registers within 48.8 ps); its lane came from a step that did not repeat and is gone from
the flow, so views from a rebuild differ from those of run ``srhv_n10``.

The lane's Liberty view times its inputs with scalar setup and hold arcs, written at zero
transition. The top brings some spine bits to a lane with over 150 ps of slew, and there
the view reads setup up to 25 ps better than flat timing of both netlists does (24.5 ps on
the reset into lane 1 in run ``srhv_n9``). The top's last fix round allowed 25 ps for it,
and flat timing passes. The block's own Liberty views (``make views``) are written the
same way, with scalar arcs at zero transition, so a chip that drives the block's inputs
with slow edges should keep a margin for it; its size at the block's ports was not
measured.

Run ``srhv_n``'s lane skew came from the ECO's ``repair_clock_nets``, which split the lane
trunk; the ECO no longer runs it, and its lane trim now works both ways, which brought every
lane within 12 ps of the mean at SS in run ``srhv_n2``.
