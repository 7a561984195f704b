Release 1.0
===========

Capim-SRHV 1.0 is the first hand-off of the SRv6 segment routing header validator. The
block checks one 1,088-bit header window per clock in ASAP7 at 1.0 GHz and returns it with
a verdict 13 cycles later. It is built as eight hardened lanes of three SRAM macros each
under one top level. The chip places four copies, as the Integration notes describe.

Release 1.0 has not been cut: the design is not signed off. ``make signoff`` from a clean
checkout of commit 1396d8c (run ``srhv_clean5``) builds both levels; the lane passes sign-off
(29 checks), the top passes every check on the design and failed only the ``record`` check
against an earlier build's figures, and the project's flat timing and spine clock target
fail. This note lists what the release is to contain and how it is rebuilt, and it will
carry the release commit and its figures once a clean run passes. The open item is listed
in ``signoff/pending`` and in the README.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
     - what it holds
   * - RTL
     - ``rtl/``
     - the top ``srhv``, the lane ``srhv_lane`` and their units in SystemVerilog, one module
       a file, with the SRAM, clock gate and synchronizer wrappers
   * - reference model and cases
     - ``model/``, ``tests/cases/``
     - the model ``srhv_model_pkg`` with its self-test, and the directed cases with their
       generator
   * - testbench
     - ``tb/``, ``sim/``
     - ``srhv_tb`` with its ten runs, one of them the sustained workload, and the simulation
       models of the SRAM macro and two kit cells
   * - constraints
     - ``constraints/``
     - an SDC for each mode (func, shift, capture) at each level, and the lane's view SDC
   * - flow
     - ``flow/``, ``Makefile``
     - ORFS for synthesis, then the project's own Tcl stages for floorplan, pins, power
       grid and bumps, scan, placement, clock tree, routing, ECO, final database and GDS
   * - sign-off configurations
     - ``signoff/``
     - the configurations and limits of both levels, the committed bump list, and the
       pending list
   * - project checks
     - ``scripts/``
     - CI, and the checks that sign-off does not make (scan shift, BIST on the netlists,
       four-state, flat timing, targets, floorplan)
   * - hand-off views
     - ``make views``, into ``build/views/``
     - for each level the GDS, an abstract LEF, the netlist, SPEF, Liberty at SS, TT and FF,
       and the resolved SDC of each mode
   * - documents
     - ``doc/``, ``runs/``, ``README.md``
     - the specification, the Interface specification, the design review, the Integration
       notes, this note, the run table with a record of each run that decided something,
       and the README with its table of targets

Rebuilding
----------

The build fetches nothing. These tools must be installed, and these are the versions on
the build machine:

.. list-table::
   :header-rows: 1

   * - tool
     - version
   * - ``signoff``, the project's sign-off
     - 1.6d
   * - OpenROAD-flow-scripts with its ASAP7 platform (``FLOW_HOME``, by default
       ``/opt/orfs/flow``)
     - as installed, with no version of its own
   * - OpenROAD
     - 26Q2
   * - OpenSTA (``sta``), for the flat timing
     - 3.1.0
   * - Yosys with ``read_slang``
     - 0.69
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - make, Python 3, git
     - 4.4.1, 3.11.7, 2.47.3

``.ci/run`` installs make, Python 3 and git with apt-get where they are missing, and stops
if Verilator, Yosys, OpenROAD, ``signoff`` or KLayout is missing. Icarus Verilog and
OpenSTA are not checked there, but ``make signoff`` needs both.

From a clean checkout, with an empty ``build`` folder:

1. ``make ci`` runs the model's self-test, the testbench, the function checks of sign-off
   at both levels, the lane through placement with its floorplan check, both early
   sign-off runs and the top's synthesis. It ends with a line
   ``ci: N passed, N failed``.
2. ``make signoff`` builds the lane to its final database, GDS and views, builds the top
   through its ECO, patch and three fix rounds to its final database and GDS, runs the
   sign-off command on both levels,
   and then the project checks. It runs every step even after a failure, fails unless both
   levels read SIGNOFF PASS and every check passes, and lists what failed in
   ``build/checks/signoff_failed.txt``.
3. ``make views`` writes the hand-off views from the final databases.

``make signoff`` takes hours. In run ``srhv_k`` the top's detailed route took 50 minutes,
in run ``srhv_n2`` the ECO stage 44 minutes on eight threads, in run ``srhv_n4`` the patch,
final and GDS stages 62 minutes on twelve, in run ``srhv_n8`` the first fix round 15
minutes on fourteen (its final and GDS stages 3 more), in run ``srhv_n10`` the third
round about 20 minutes on seven, and the top's whole sign-off run of run ``srhv_n10`` 64
minutes on eleven cores. A clean clone's run took 30 minutes for the lane's flow and 57
for the top from synthesis to its routed extraction; in all, the stages add up to about
six and a half hours on this machine.
``TOP_THREADS`` (default 4) and ``SIGNOFF_JOBS`` (default 8) set the threads.

What stays open
---------------

The pending list (``signoff/pending``) holds one item, and the README's open items say
what limits it. Run ``srhv_clean5`` (commit 1396d8c) ran ``make signoff`` end to end from a
clean checkout: the lane passes sign-off, the top passes every check on the design and
failed the ``record`` check alone (renewed since from the same databases), and the
project's flat timing (setup -34.4 ps at SS, hold -5.8 ps at FF) and spine clock target
(66.9 ps at SS and 76.8 ps at FF, at most 50) fail, since the lanes' clocks arrive late
against the top's registers. An earlier build, run ``srhv_n10`` (flow of commit 077ba2a),
passed both levels' sign-off, every project check and ``signoff run --release`` (top 30
passed, lane 29 passed; record ``srhv_fix3``), but a clean rebuild of its flow does not give
it back. A third attempt at the spine clock class, a short lane trunk (runs ``srhv_clean6``
and ``srhv_clean7``), centered the lanes' clocks but missed setup on the spine hops, which
had rested on the skew. The plan's spine register stage on the return side, with a latency
of 14 cycles, was taken to global route. Neither change is in this repository, since their
commits never reached the main branch. The release commit and its figures come from the
first clean run that passes, and its own release runs.
