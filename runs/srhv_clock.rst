Top clock tree, port registers and egress fence
===============================================

After run ``srhv_spine`` the top still overflowed by 58,195 on the first global-route pass
after its clock tree, 40,000 of it in the ingress fence, where most of 4,596 hold buffers
sat on the header inputs. The mean register arrival was 785 ps at SS and 509 ps at FF,
and ``res_valid`` was clocked 79 ps after it.

Causes
------

The lanes were sinks of the tree builder's macro tree. Its latency balancing then delayed
every register branch to the lane pin's arrival plus the lane's insertion delay, with 81
delay buffers. On that much latency the 5% derates leave about a tenth of it between the
reference register's early arrival and an ingress register's late one (51 ps at FF),
against a 20 ps minimum input delay, and the mirror case holds on ``res_*``.

With the hold buffers gone, the first pass still overflowed by 16,609, and two more causes
showed. Flat synthesis names the gates between registers ``_N_``, so the drop counters'
adders matched no fence pattern, and 2,100 of them lined the egress fence's west edge.
And ``repair_design`` had put 224 long-wire repeaters for the APB, test and scan nets in
the channels beside other columns, so their wires crossed lanes, where the top has no
horizontal track.

Fixes
-----

- The lane ``clk`` pins leave the builder's net before the tree and hang afterwards on a
  trunk of their own (``flow/top/cts.tcl``): a buffer beside the port, one in the middle
  of the spine, one branch on each side and a tap at each column. Repeaters every 50 um
  along the legs made the lane pins later (326 ps against 279 ps at SS), so each leg is
  one buffer. The builder now balances the top's registers alone, and four BUFx4 stages
  ahead of the register tree's root bring the registers to the lanes' flops.
- The port registers are skewed for hold at FF, the ingress registers 22 ps before the mean
  and the result registers 18 ps after it. A group, every port register behind one clock
  gate, moves to a nearby earlier net of the tree or gets BUFx2 stages beside its clock
  pin. Moving the ingress gate up its own branch was tried first. It left the gate on a
  200 um wire, whose delay does not shrink at FF as the cells' does, and at FF the ingress
  registers came 7 ps after the reference register.
- The HB hold cells are freed from the platform's ``*xp*`` ban, since one HB4 does the work
  of several BUFx2.
- A gate whose loads all lie in a fence joins it, back through its fan-in (egress fence
  1,749 to 5,026 cells), and the egress fence is 32 um wide with a 6 um strip for the
  output buffers (``flow/top/floorplan.tcl``). Long-wire repeaters in the channels move to
  the spine's edge (``flow/top/place.tcl``).

::

   port registers: mean 292.9 ps at fast, 467.5 ps at slow
   port registers: u_ingress.u_window_gate.u_icg (in), 1088 pins, 286.0 -> 273.2 ps at fast (target 270.9), 1 moves up, 0 stages; 424.2 ps at slow
   port registers: u_return.u_egress_gate.u_icg (out), 1120 pins, 302.5 -> 314.7 ps at fast (target 310.9), 0 moves up, 1 stages; 505.0 ps at slow
   port registers: u_return.res_valid$_SDFF_PN0_ (out), 1 pins, 366.9 -> 313.0 ps at fast (target 310.9), 1 moves up, 6 stages; 510.9 ps at slow
   register tree: mean 571.9 ps, latest lane pin 270.8 ps, lane flops 561.0 ps, 4 stages

Results
-------

From ``build/srhv_g``, built with the committed scripts of commit 41900d4 from the top's
synthesis on. The first-pass overflows were read in scratch sessions that copy the global
route stage's settings with no congestion passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``srhv_spine``
     - this run
   * - first-pass overflow at placement
     - 10,418
     - 2,653
   * - setup at placement, ideal clocks
     - +0.1 ps
     - +10.7 ps
   * - delay buffers from the tree builder
     - 81
     - 15
   * - mean register arrival at SS and FF
     - 785 and 509 ps
     - 571 and 347 ps
   * - hold buffers after the tree
     - 4,596
     - 1,383
   * - setup and hold after the tree, placement parasitics
     - -22.9 and +7.6 ps
     - +4.7 and +8.7 ps
   * - first-pass overflow after the tree
     - 58,195
     - 3,569

Of the 3,569, 1,939 lie in one gcell row of the spine at y = 130 um, on the inbound
repeaters' trunks, and 946 at the egress fence.

Open points
-----------

The offsets are aimed at FF and nearly double at SS. There the ingress registers sit
43 ps before the mean and ``res_valid`` 43 ps after it, inside sign-off's 50 ps bar for
port registers but close to it. A try at 15 and 13 ps at FF ended with the result
registers at the same 37 ps at SS, since a BUFx2 stage moves a group by about 12 ps at FF,
so it was dropped. The BUFx4 stages in front of the lane pins overshoot too: lanes 0 and
1 come 23 and 17 ps after their target, which the return hop from the west column pays
in setup. All of these are estimates on placement parasitics.
