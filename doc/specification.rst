Capim-SRHV specification
========================

Capim-SRHV validates SRv6 segment routing headers at one packet per clock. It sits in a
provider-edge router between the header parser and the next-hop stage, one copy in each of
the chip's four forwarding pipelines. Each cycle it takes the first 128 bytes of a packet
with 64 bits of metadata, checks the outer IPv6 header and its SRH, looks the active
segment up in a local SID table of 1,024 entries, follows a local End SID to a second
dependent lookup, checks the inner header after a decapsulation, and returns the window
with a verdict 13 cycles later. It is built in ASAP7 at 1.0 GHz as two hardened levels,
the lane partition ``srhv_lane`` placed ``LANES`` times and the top ``srhv`` that feeds
and drains the lanes.

What is seen at the ports and registers is in the Interface specification. This document
explains how the block is built: the units, the schedule, clocks and resets, test, the
floorplan and the power grid, with the sizes and margins they come from.

Levels and units
----------------

The ingress hands each window to the next lane in turn, so with eight lanes a lane takes a
packet every eight cycles and has eight cycles of pipeline per window. That is what makes
two dependent table lookups fit at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - lane
     - ``lane_window``
     - capture register for the incoming window, output register with the rewrite
   * - lane
     - ``lane_srh``
     - outer IPv6 and SRH checks, and the TLV walk for the HMAC TLV
   * - lane
     - ``lane_lookup``
     - the lookup loop: segment fetch, hash, table read, key compare, action select
   * - lane
     - ``lane_table``
     - three ``sram_256x128`` macros, the row write buffer and the BIST multiplexers
   * - lane
     - ``lane_inner``
     - inner IPv4 and IPv6 header checks at the offset after the SRH
   * - lane
     - ``lane_verdict``
     - merges the results into the verdict and the rewrite fields
   * - lane
     - ``lane_bist``
     - March C- over the lane's three macros
   * - top
     - ``top_ingress``
     - ingress register, lane pointer, per-lane ``in_valid``, ingress drops
   * - top
     - ``top_return``
     - the return multiplexer along the spine and the egress register
   * - top
     - ``top_return_column``
     - one column of the return multiplexer: its select register and one AND-OR stage per bit
   * - top
     - ``top_return_select``
     - one bank of a column's select register, for one group of 70 result bits
   * - top
     - ``top_apb``
     - APB register file on ``apb_pclk``
   * - top
     - ``top_sync``
     - reset synchronizers and every crossing between the clocks
   * - top
     - ``top_counters``
     - drop counters by reason
   * - wrappers
     - ``sram_256x128``, ``clock_gate``, ``sync_2ff``
     - the only places where kit cells and macros are instantiated

Schedule
--------

Edges are counted from the window's ingress, so a window sampled at edge ``s`` of the
Interface specification is taken at edge 1 here and its result leaves at edge 14, which is
``s`` + 13. Lane ``k`` captures at edge 2 when the ingress register holds a window for it.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - work
   * - 1
     - top
     - ingress register at the west edge, lane pointer
   * - 2
     - lane
     - window capture (clock-gated on ``in_valid``)
   * - 3
     - lane
     - SRH decode, fetch of ``da`` for lookup 1, first TLV steps, inner header extraction
   * - 4
     - lane
     - hash, address into the three macros (the macros sample it at this edge)
   * - 5
     - lane
     - key compare over four ways, hit and way registered with the action row
   * - 6
     - lane
     - action select and decode, next segments left
   * - 7 to 10
     - lane
     - lookup 2 on ``seg[sl-1]`` with the same hardware, or an idle pass
   * - 10
     - lane
     - the output register copies the window before the next capture can overwrite it
   * - 11
     - lane
     - verdict and rewrite decided, inner check and TLV results merged
   * - 12
     - lane
     - lane output register takes the verdict (``NOT_READY`` if the lane was not ready at
       edge 11) and the rewrite of ``da`` and ``sl``, ``out_valid`` for one cycle
   * - 13
     - top
     - each column registers its lanes' ``out_valid`` as the return select
   * - 14
     - top
     - return multiplexer and egress register at the east edge

The loop of fetch, hash, read and compare, and select is four cycles long, so two
dependent lookups fill the eight-cycle slot and leave the macros free in six cycles of
eight for row writes. Every macro is read in exactly two cycles of each slot under full
load, which is 25% of its full access rate. The macro's read data is registered in the
cycle after the read, because the macro does not hold its output once ``ce_in`` falls or a
write follows.

The lane's output register holds its result from edge 12 until the lane's next copy at
edge 18 at the earliest, so the egress can sample it at edge 14, one cycle after
``out_valid``. That cycle lets the return select be a register in the top at each column
(the lanes' ``out_valid`` of the cycle before), so the select wires are short and their
fan-out of 1,121 AND-OR inputs is local to the column.

Note that the latency is fixed at 13 cycles with one lookup or two. A window that needs
only one lookup still waits for the second slot, so results never overtake each other.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - everything but the APB register file
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``, period at least four ``clk`` periods
     - ``top_apb`` and the APB side of ``top_sync``

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - both clocks at 10 ns
   * - ``capture``
     - 1
     - 0
     - functional periods

Every crossing is in ``top_sync``. Commands travel from the APB domain to the core domain
by one toggle handshake with held data (opcode, bank, address, row, mask, clear), and the
acknowledge toggles back. Levels that cross (BIST busy, done and fail, ready bits, each
reset into the other domain) go through ``sync_2ff``. The core's snapshot copy is written
before the acknowledge and loaded into ``COUNT`` in the APB domain only after it, so it is
a qualified crossing. The timing of every crossing is bounded by one core
period (``set_max_delay`` with the clock latency ignored), the specification's bound.

Each reset enters its own domain through ``sync_2ff`` and is then a synchronous reset.
We do not assert the resets asynchronously: ASAP7 scan flops have no reset pin, so the
logic samples its reset through the D input anyway, and an asynchronous assertion would
reach two flops of one handshake in different cycles. The core reset passes one more
distribution register on its way to the lanes. The resulting cycle counts and minimum
lengths are in the Interface specification, section Resets.

Clock gates are explicit ``clock_gate`` instances on every register bank that loads less
than every cycle: the capture and output registers of each lane, the ingress and egress
registers, the APB staging registers and the counters.

Test
----

The design is full scan. Every flop is a scan flop except the first stage of each
synchronizer. Chains do not mix clocks: four in each lane, four core chains and one APB
chain at the top, so ``CHAINS`` = 4 x ``LANES`` + 5. Lane ``k`` uses ``scan_in`` and
``scan_out`` bits 4k to 4k + 3, the top's core chains the next four bits and the APB chain
the last one. In ``test_mode`` the reset synchronizers are bypassed, and ``scan_en`` enables
every clock gate through its test enable. Both resets, ``rst_n`` and ``apb_presetn``, are
held deasserted (high) and static for the whole scan test, shift and capture, so the
constraints of both test modes hold them at 1 as they hold ``test_mode`` and ``scan_en``,
and the scan simulations drive them so. The chains are stitched by location after
placement, and a scan shift simulation of the final netlist flushes every chain. Each of
the top's chains ends on a register that reset sets and that the free clock drives, so
that no ``scan_out`` bit is unknown after reset.

Each lane's BIST runs March C- over its three macros when software starts it, as the
Interface specification describes. The BIST is destructive and ends with every row zero.

Floorplan
---------

The die is a rectangle with a horizontal spine across its middle that belongs to the top.
Half of the lanes sit above it and half below, in columns, with plain channels between
neighbours. South-row lanes are placed R0 and north-row lanes MX, so every lane faces the
spine with its pin edge and bit ``i`` of a bus has the same x in both lanes of a column.
The inbound window enters at the west end of the spine and the result leaves at the east
end. APB, test, clock and reset pins are on the south edge, and their wires come up through
the channel between the middle columns.

::

        +--------+    +--------+    +--------+    +--------+
        | lane 1 |    | lane 3 |    | lane 5 |    | lane 7 |   MX
  hdr ->+========+====+========+====+========+====+========+-> res
        |  ingress        spine: inbound and return     egress |
        +========+====+========+====+========+====+========+
        | lane 0 |    | lane 2 |    | lane 4 |    | lane 6 |   R0
        +--------+    +--------+    +--------+    +--------+
                       apb, test, clk, rst_n

Lane outline
~~~~~~~~~~~~

A lane starts at 53% utilization, counted as signoff counts it (cells, taps and macros
over the core area). The plan's estimate of 24,000 cells at about 0.15 um2 and the three
macros of 16.72 x 84 um (4,213 um2) gave a core of about 120 x 120 um. The first synthesis
(run ``srhv_lane_synth``) gave 11,486 cells of 1,595.6 um2, so the lane came out smaller.

The width is kept at 120.096 um, which is 278 times 0.432 um so that the M3, M5 and site
grids repeat in every lane copy. That leaves a core 117.936 um wide, enough for the three
macros side by side with a compare column and an action column between them. The height
then follows from the utilization, with about five tap and endcap cells (0.029 um2 each)
per row::

    core height = (1,595.6 + 4,213.4) / (0.53 x 117.936 - 0.54) = 93.75 um

rounded up to 174 rows, 93.96 um. With margins of 2.16 um south, 1.08 um north and 1.08 um
on each side the die is 120.096 x 97.20 um, and the floorplan measured 52.83%
(run ``srhv_lane_place``).

Every lane pin is on the north edge: 2,366 pins, of which 1,238 inputs are placed on M5
and 1,128 outputs on M3. M5 has a 48 nm pitch, and its strap pairs take 10 tracks in every
2.7 um, which leaves 17.1 free tracks per um. The inputs therefore need 72.3 um of edge,
and the outputs on M3 (36 nm pitch, no straps) need 40.6 um, so the width is set by the
macros and not by the pins. The placed lane has 1,238 inputs on 1,996 free M5 tracks and
1,128 outputs on 3,248 M3 tracks. The pins run west to east as ``in_data[1023:512]``, the
controls and the row beat, ``in_data[511:0]`` and ``in_meta``, and each output sits on an M3
track next to the input of the same bit (``out_data[i]`` beside ``in_data[i]``, at most
0.027 um apart), so the spine's inbound and return bits share an x.

The window band (capture and output registers, about 2,200 flops) lies along the pin edge.
The three macros stand upright on the south edge, 84 um tall, with their pins on one 84 um
edge on M4. Key bank 0 is at the west edge and mirrored (MY), facing key bank 1 (R0) across
the compare column, and the action bank (R0) at the east edge faces the second column. The
compare column gets 60% of the width that the macros leave. Each macro has a 2 um row
keep-out and a 3 um soft blockage along its pin edge, kept for the hold buffers.

Spine
~~~~~

The spine carries about 2,350 long horizontal wires: 1,089 inbound (window, metadata and
valid), 1,121 returning (window, metadata, verdict and valid) and 139 for row beats, plus a
few per-lane controls. The inbound bit ``i`` is one horizontal wire with a vertical stub at
each column that reaches both lanes' pins. The return multiplexer is an AND-OR chain per
bit with one stage at each column, flowing east, so only one wire per bit runs along the
spine. Its select is each lane's ``out_valid``, registered in the top at that lane's
column. Each column's stage is a module of its own that synthesis keeps whole
(``keep_hierarchy``), since a flat netlist gathers the four stages of a bit into one OR gate.

Each inbound bit gets one repeater (BUFx6f) in each column, placed by the placement stage
before global placement on the x of the bit's lane pins. It drives the stubs to both lanes
of its column and the trunk on to the next column, so a repeater's net is about 230 um long
(one column pitch and the spine height). The repeaters take every other row of the middle
60% of the spine (110 rows), dealt out in order of pin x, and a bit keeps its row in every
column. Its trunk then runs straight along that row, about 11 trunks to a row. With all of
them in a band of 12 rows, a first global route found 200 wires in gcells that hold 22 to 26.
Rows are dealt in the order of each bit's source (its header port and ingress register),
so that the bits leave the west end without crossing one another.

The ingress register sits in a fence 16 um wide at the west end of the spine, and the
egress register in another, 32 um wide, at the east end. The drop counters count the
verdicts that leave the egress register, so their own fence, also 32 um wide, lies 4 um
west of it. Sharing the egress fence, the counters had settled beside the ``res_*`` pins,
where global routing then overflowed. The fences leave 12 um free along both edges of the
spine, where the first and last columns' AND-OR gates sit beside the pins of lanes 0 and 1
and of lanes 6 and 7. Flat
synthesis gives the gates between registers no module name, so a gate joins a fence when
all of its loads lie in it, and so on back through its fan-in. The counters' adders, left
out, lined the fence's edge and overflowed every layer there. A strip stays free between
each fence and the die edge for the port buffers, 6 um wide at each end.
Hold buffers within 20 um of a fence whose loads all lie in it join the fence before each
legalisation. Long-wire repeaters never stay in a channel beside another column, because
the top has no horizontal track over a lane.

The height comes from the horizontal tracks. M4 gives 20.8 tracks per um and M6 15.6. The
grid's M6 straps take 13.0% of M6, which leaves 34.42 tracks per um over both layers. The
floorplan stage counts the long wires from the netlist (2,387: nets that reach every lane,
the outputs, and the per-lane nets counted over half the die) and sizes the spine for 70%
use::

    spine height = 2,387 / (0.7 x 34.42) = 99.09 um

The channels between lanes are 11.664 um wide, a multiple of the site and track grids
within the specification's 12 um. With eight lanes the die is 515.376 x 294.570 um (run
``srhv_floorplan``).

Layers
~~~~~~

Lanes route on M1 to M6, and their supply pins are their M6 straps. The top routes on M1
to M7, and over the lanes only on M7. M8 and M9 carry power only.

Power grid
----------

Bumps sit at 50 um pitch over the whole die in a checkerboard of VDD and VSS, and each
lands on M9 straps. The top grid runs M9 (vertical), M8 and M7 and joins each lane on the
lane's M6 straps. In the spine the M6 and M7 straps share tracks with the buses, where
the ingress and egress registers and the bus drivers draw the peak current. Sign-off feeds
the grid at the bump footprints, never at every strap.

The static IR drop limit is 3% per rail at 1.25 times the peak workload power. The drops of
the two levels add, so the budget is split 2.2% to the top grid (bump to lane pin) and 0.8%
inside a lane (lane pin to cell). Static drop is linear in current, so at the workload's
own power the limits are 2.2 / 1.25 = 1.76% and 0.8 / 1.25 = 0.64%, which are the values
in the sign-off limits. Each macro counts 2.5 mW, its power at full access rate. The peak
workload is back-to-back packets that each take both lookups and the inner IPv4 check,
with random header contents. It is the testbench's workload run, and sign-off counts the
activity of its back-to-back part only (from ``workload_start_ns`` to ``workload_end_ns``,
which the testbench prints), since the reset, table loading and ramp before it would
bring the average down. The macro's 2.5 mW is added to what its Liberty view already
gives for the clock (about 2.85 mW per macro at TT), so a macro counts about 5.35 mW.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - setup corner
     - SS, 0.63 V, 100 C, maximum RC
   * - hold corner
     - FF, minimum RC
   * - on-chip variation
     - 5%, early and late, cells and nets
   * - uncertainty on ``clk``
     - 30 ps setup, 8 ps hold
   * - uncertainty on ``apb_pclk``
     - 3% setup (300 ps), 8 ps hold
   * - header input delay
     - 400 ps
   * - result output delay
     - 450 ps
   * - APB input and output delay
     - 5 ns
   * - crossings and asynchronous inputs
     - at most 1.0 ns

The lane's port budgets come from the spine. The inbound hop from the ingress register to a
lane's capture register is about 520 ps at SS for the far column, so lane inputs get an
input delay of 600 ps. The return hop from a lane's output register through the AND-OR
chain to the egress register is about 810 ps with the select registered in the top, and the
top takes about 670 ps of it, so lane outputs come straight from registers and get an
output delay of 670 ps. If either hop does not close, one spine register stage is added
and the latency grows by one, within the specification's limit of 22 cycles. The top's
clock tree reaches each lane's ``clk`` pin early by that lane's insertion delay, so that
the spine hops have no large hold problem.

The lane pins hang on a clock trunk of their own, a buffer at the ``clk`` port, one in the
middle of the spine, a branch on each side and a tap at each column. The tree builder
then balances the top's registers alone. Given the lanes as sinks, it delayed every
register branch by the lane pin's arrival plus the lane's insertion delay (81 delay
buffers, 785 ps at SS). Once the tree is built, each lane's flops are brought to the mean
register arrival, by stages ahead of the register tree's root or ahead of a lane pin.

The port budgets count from the mean arrival, and the 5% derates leave about a tenth of
the latency between one register's early arrival and another's late one. At FF that is
more than the header's 20 ps minimum input delay, and the same holds for ``res_*`` with
a minimum output delay of 0. So the ingress registers are aimed 22 ps before the mean at
FF, and the result registers 5 ps before it at SS, where offsets are largest and routing
moves them later. Sign-off's bar for port registers is 5% of the period at every corner.
A group of port registers behind one clock gate moves to an earlier net of the tree with
a pin within 30 um, or 80 um when none is that near, or gets stages beside its clock pin.
Since the ingress group holds a third of the top's registers, moving it moves the mean
too, and it lands nearer the mean than aimed. No clock wire is longer than 100 um after
the tree, and no signal net in the top has more than 32 loads.

Sizing
------

The target is about 210,000 placed cells. Synthesis adds no port buffers, hold buffers or
spine repeaters, so the count is taken from the first placement of one lane and of the
top, and ``LANES`` is 8 or 6, whichever placed total is nearer the target. With six lanes
the throughput would be 0.75 packet per clock and the floorplan would have three columns.

The lane placed with 14,081 cells besides its 1,556 taps and endcaps (run
``srhv_lane_place``), and the clock tree and about 2,000 hold buffers will bring it to about
16,500. The top placed with 35,624 cells of its own (run ``srhv_place``), 2.2 times its
16,261 synthesized cells because of the spine repeaters and select trees, and about 28,400
with six lanes. Eight lanes give about 132,000 + 35,600 = 168,000 cells and six about
99,000 + 28,400 = 127,000, so ``LANES`` is 8. The total stays well short of 210,000, because the lane's function
needs about half of the 24,000 cells that the plan estimated. No logic is added to make up
the difference.

RTL freeze
----------

The RTL is frozen at commit 93d7ee2. The testbench then covered 100% of the lines at both
levels, and 97.1% of the branches of the top and 100% of the lane's (run ``function_rtl``).
Coverage has been part of CI since. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in runs/.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The return multiplexer's column stage moved into ``top_return_column``, which
       synthesis keeps whole. The function is unchanged.
     - In the placed top (run ``srhv_route``) the flat netlist had merged the four column
       stages of each result bit into an AO22 in each column and an OR4 at the east end, so
       four wires per bit ran along the spine in place of one, and 5,776 repeaters sat on the
       lane outputs.
   * - Each column's select register has one bank per group of 70 result bits, all holding
       the registered ``out_valid`` of the column's two lanes, in ``top_return_select``,
       which synthesis keeps whole so that the banks are not merged. The function is
       unchanged.
     - In the routed top (run ``srhv_l``) the return chain missed setup by 303.8 ps at SS:
       one select register drove about 1,120 AND-OR inputs through nine buffers and clones
       (400 ps), ahead of the chain's four AND-OR stages.
