Runs
====

Each row is a run that decided something. Slacks are in ps, at SS for setup and FF for
hold, with ideal clocks before the tree. Area is the placed cell area with macros, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `srhv_lane_synth <srhv_lane_synth.rst>`_
     - lane synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,809
   * - `srhv_lane_place <srhv_lane_place.rst>`_
     - lane global and detailed placement
     - +100.8
     - 0
     - -0.06
     - not routed
     - not routed
     - 6,253
   * - `srhv_lane_grid <srhv_lane_grid.rst>`_
     - lane global and detailed placement, M5 every 2.7 um
     - +61.1
     - 0
     - -0.02
     - not routed
     - not routed
     - 6,252
   * - `srhv_synth <srhv_synth.rst>`_
     - top synthesis, eight lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,217 without lanes
   * - `srhv_floorplan <srhv_floorplan.rst>`_
     - top floorplan, lanes, grid and pins
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - `srhv_place <srhv_place.rst>`_
     - top global and detailed placement, eight lanes
     - +19.2
     - 0
     - -0.6
     - not routed
     - not routed
     - 100,877
   * - `srhv_lane_cts <srhv_lane_cts.rst>`_
     - lane clock tree, hold repair at SS and FF
     - +34.2
     - 0
     - +8.1
     - not routed
     - not routed
     - 6,637
   * - `srhv_lane_route <srhv_lane_route.rst>`_
     - lane routed, ECO, GDS and views (extracted)
     - +16.2
     - 0
     - +8.0
     - 0
     - 0
     - 6,724
   * - `srhv_lane_signoff <srhv_lane_signoff.rst>`_
     - lane sign-off, whole run, SIGNOFF PASS
     - +16.6
     - 0
     - +8.0
     - 0
     - 0
     - 6,678
   * - `srhv_cts <srhv_cts.rst>`_
     - top clock tree and repair at SS and FF
     - +5.1
     - 0
     - +7.8
     - not routed
     - not routed
     - 101,311
   * - `srhv_route <srhv_route.rst>`_
     - top global route, stopped at congestion pass 13 of 50
     - +5.1
     - 0
     - +7.8
     - 827,588 at the first pass
     - not routed
     - 101,311
   * - `srhv_spine <srhv_spine.rst>`_
     - top placed and clock tree with scripted spine repeaters (``build/srhv_b``)
     - -22.9
     - -122.5
     - +7.6
     - 58,195 at the first pass
     - not routed
     - 97,594
   * - `srhv_clock <srhv_clock.rst>`_
     - top placed and clock tree with the lane trunk, skewed port registers and the wider egress fence (``build/srhv_g``)
     - +4.7
     - 0
     - +8.7
     - 3,569 at the first pass
     - not routed
     - 97,397
   * - `srhv_top_route <srhv_top_route.rst>`_
     - top routed (six detailed-route passes) and streamed, first whole sign-off run, before the ECO (``build/srhv_g``, ``build/srhv_pre``)
     - -310.0
     - -56,873
     - -27.9
     - 3,119 after 20 passes
     - 2,031 router violations, 131 sign-off markers
     - see record
   * - `srhv_top_grt <srhv_top_grt.rst>`_
     - top placed, clock tree and routed again with the sign-off run's fixes (``build/srhv_i``, ``srhv_j``, ``srhv_k``); ``srhv_k`` routed with six detailed-route passes, extracted, flat timing before the ECO (the ECO stage did not end)
     - -130.4
     - -6,225.0
     - -101.5 (-191.9 at SS)
     - 9 after 20 passes (``srhv_i`` 19,944, ``srhv_j`` 12,783)
     - 1,285 router violations
     - 97,373
   * - `srhv_top_eco <srhv_top_eco.rst>`_
     - ECO of ``srhv_k`` with the whole top routed again, final database and GDS, second whole sign-off run (``build/srhv_k_full``)
     - -593.2
     - -236.8 ns (sign-off, func SS)
     - -26.1
     - 130 after 20 passes
     - 2,109 router violations
     - 97,837
   * - `srhv_closure <srhv_closure.rst>`_
     - top with select banks, chain repeaters, lane edge obstructions and a counters fence, routed, ECO with the clock wires kept, final database and GDS, sign-off of every group but drc (``build/srhv_n``; ``srhv_m`` and ``srhv_o`` stopped at global route)
     - -143.2 (flat, SS)
     - -2,374 (flat, SS)
     - -46.4 at SS, -29.4 at FF (flat)
     - 0 after 8 passes (``srhv_m`` 11,996, ``srhv_o`` 33)
     - 112 router violations
     - 97,921
   * - `srhv_patch <srhv_patch.rst>`_
     - the ECO run again on ``srhv_n``'s routed database (``srhv_n2``) and its whole sign-off run, the IR drop by layer, the patch stage after the ECO (``srhv_n3`` stopped on ``DRT-1231``, ``srhv_n4``; its second version in ``srhv_n5`` to ``srhv_n7``, taken back), and a fix stage in two rounds after it (``srhv_n8``, ``srhv_n9``), whose whole sign-off run of ``srhv_n9`` passes; ``srhv_p`` (branch ``floorplan_p``) routed beside them
     - +9.3 (``srhv_n9`` sign-off, SS; -15.2 flat; ``srhv_n4`` -27.5, ``srhv_n2`` -32.1)
     - 0 (``srhv_n9`` sign-off)
     - +5.1 at FF (``srhv_n9`` sign-off and flat; ``srhv_n2`` -1.3)
     - 0 (``srhv_p``; ``srhv_n2`` to ``srhv_n9`` reused ``srhv_n``'s global route, the fix rounds routed their changed nets incrementally)
     - 0 router violations; LVS, DRC and router rules pass (``srhv_n2``, ``srhv_n4``, ``srhv_n8``, ``srhv_n9``)
     - 98,105 (``srhv_n9``, final stage; ``srhv_n2`` 98,066)
   * - `srhv_fix3 <srhv_fix3.rst>`_
     - a third fix round on ``srhv_n9``'s routed database: reset inverter twins, a register tree root stage and a setup margin at the lanes' inputs (``srhv_n10``; ``srhv_n10a`` without the root stage), final database and GDS, whole sign-off run with SIGNOFF PASS and every project check passing on ``srhv_n10``
     - +15.3 (sign-off, SS; +14.6 flat; ``srhv_n10a`` +10.0 flat)
     - 0 (sign-off and flat)
     - +10.2 at FF (sign-off; +8.0 flat, inside a lane)
     - 0 (the round routed its 57 changed nets incrementally)
     - 0 router violations; LVS, DRC and router rules pass
     - 98,106 (``srhv_n10``, final stage)
   * - `srhv_clean <srhv_clean.rst>`_
     - ``make signoff`` from clean clones: ``srhv_clean1`` (077ba2a, lane failed sign-off, stopped), ``srhv_clean2`` (791647c, final database and GDS; sign-off's timing group fails electrical; flat timing and the spine clock target fail), a fourth fix round tried on ``srhv_clean2``'s third round (timing group passes), ``srhv_clean4`` (trunk and two-corner trim, stopped in the patch stage), ``srhv_clean5`` (1396d8c, end to end: lane passes sign-off, top fails the record check alone, flat timing and the spine clock target fail), third attempt at the spine clock class on branch ``cts_centering`` (``srhv_clean6``, 6290ee2: lanes within 9 ps before to 23 ps after the mean once routed, then 74 route violations on the wide trunk and the ECO route out of memory; ``srhv_clean7``, 488c6f1 then e82d8f6, routed with 0 violations after its patch stage but missed setup by 77 to 93 ps after each round, at the end on the inbound hop into lanes 6 and 7, stopped in its second fix round)
     - +0.8 (``srhv_clean5`` sign-off, SS; -34.4 flat)
     - 0 (sign-off)
     - +10.0 at FF (``srhv_clean5`` sign-off; -5.8 flat)
     - 0 (``srhv_clean5`` global route)
     - 0 router violations after every ``srhv_clean5`` stage; LVS and DRC pass
     - 98,169 (``srhv_clean5``, final stage)
