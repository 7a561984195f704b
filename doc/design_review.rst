Design review
=============

The plan was reviewed against the requirements before design work started, by working
concrete cases through it. A second review of the plan found four more cases (S1 to S4). L1 was found by the first
global route of the top.
Each row gives the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Testbench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A reduced SRH (``le`` = 1, ``sl`` = 2) has the first segment only in the destination
       address, so keying lookup 1 on ``seg[sl]`` reads the inner header. With ``sl`` of 5
       or more that entry is outside the window.
     - high
     - Lookup 1 keys on ``da``. Lookup 2 keys on ``seg[sl-1]`` and goes to the slow path
       when that lies outside the window. The SRH check accepts ``sl`` up to ``le`` + 1.
     - ``test=directed``: reduced SRH, ``sl`` = 5 and 6
   * - R2
     - The action was selected at edge 6 straight from the macro output, which the model
       drives unknown when ``ce_in`` is low and which a write at edge 5 replaces.
     - high
     - The read data of all three banks is registered at edge 5.
     - ``test=table``: a row write in every free cycle next to each lookup
   * - R3
     - The kit's macro model ORs each write into the old row, so deletes and replacements
       leave old bits set and March C- fails on good macros.
     - high
     - The project's own macro model replaces the row and drives unknown data when not
       enabled. Software clears the table before traffic.
     - ``test=table`` (delete and replace), ``test=bist`` and ``test=bist_fail``, also on the
       final lane netlist (sign-off's gate-level runs, run ``srhv_lane_signoff``)
   * - R4
     - Replacing an entry key first lets the new key take the old action for about 100
       cycles.
     - medium
     - A fixed three-beat update (action with valid clear, key, action with valid set).
     - ``test=table``: an entry replaced in mid-traffic, checked against the model
   * - R5
     - After a BIST at boot both toggles are 1. An ``rst_n`` pulse alone clears the core
       side, which then sees an edge and restarts BIST on live traffic.
     - high
     - Each reset is synchronized into the other domain, and both ends of the handshake
       are held in reset while either domain is in reset. A lost command sets ``LOST``.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - R6
     - A BIST that shares the macros with lookups lets packets hit test patterns, lets a
       row write make a good macro fail, and leaves the table zero.
     - high
     - BIST is exclusive and destructive, the lane gives ``NOT_READY`` while it runs, and
       commits during BIST get ``apb_pslverr``.
     - ``test=bist``
   * - R7
     - With six lanes and slots counted from reset, a one-cycle offset upstream sends one
       window in six to a busy slot.
     - medium
     - A lane pointer that advances per window. A window whose lane is busy is dropped
       and counted, and never overwrites the lane.
     - ``test=six_lane`` in the six-lane build, run by ``tb/run.sh``
   * - R8
     - About 2,364 lane pins on one 120 um edge need more tracks than M5 has once its
       straps are out.
     - medium
     - Inputs on M5, outputs on M3, with the AND-OR cells of the return multiplexer next
       to each lane's pin edge.
     - the lane's pin stage (1,238 inputs on 1,996 free M5 tracks, 1,128 outputs on M3, run
       ``srhv_lane_place``) and ``scripts/check_floorplan.tcl`` in CI
   * - R9
     - A 90 um spine puts 72% of M4 and M6 under the buses before the grid's M6 straps
       and local wiring.
     - medium
     - The spine height is sized from the tracks left after the grid, 100 um.
     - the spine height derivation (run ``srhv_floorplan``) and the top's global route
   * - R10
     - Port buffers, hold buffers and spine repeaters add about a fifth to the
       synthesized count, so a rule on synthesized cells picks the wrong lane count.
     - medium
     - ``LANES`` is chosen on placed cells, from the first placement of a lane and the top.
     - runs ``srhv_lane_place`` and ``srhv_place``, and the section Sizing of the specification
   * - R11
     - Three macros with their 84 um pin edges facing the window band need 252 um in a
       120 um lane.
     - medium
     - Macros upright at the far edge, key banks facing one compare column and the
       action bank a second, with room for hold buffers.
     - the macro stage ``flow/lane/macros.tcl``, its picture in run ``srhv_lane_place``, and
       the orientation check in ``scripts/check_floorplan.tcl``
   * - S1
     - With ``sl`` = 2, lookup 1 hits End SID A and lookup 2 hits End SID B. The result
       (B with ``sl`` 1, C with ``sl`` 0, or the slow path) was not defined, and only A's
       HMAC policy was checked, so a decapsulating B could be reached without its HMAC TLV.
     - high
     - Every outcome of lookup 2 is tabulated (miss rewrites, End goes to the slow path as
       ``CHAIN``, End.DT4 or End.DT6 decapsulates only with no segments left), and the
       HMAC policy of every executed SID is applied.
     - ``test=directed``: lookup 2 miss, End, End.DT4 and End.DT6, HMAC on A only and B only
   * - S2
     - After BIST the lane served traffic with an empty table, and a window captured just
       before the start made its second read on March data without a slow-path mark.
     - high
     - A ready bit per lane, cleared by BIST start and by the core reset and set by
       software after the reload. A window sees ``NOT_READY`` if the bit was clear or BIST
       ran at any edge from its capture to lane edge 11.
     - ``test=bist``: BIST in mid-traffic, traffic after the run before and after
       ``SET_READY``, ``rst_n`` during BIST
   * - S3
     - An SRH with five segments and an HMAC TLV has its TLV area at byte 128, outside the
       window, so the HMAC check could only call it absent or trust it.
     - medium
     - The TLV walk reports undetermined where the area runs past the window, and a SID
       that requires HMAC then sends the packet to the slow path (``HMAC_UNKNOWN``).
     - ``test=directed``: five segments with HMAC required, TLV areas across byte 128
   * - S4
     - A reset asserted asynchronously but sampled through D inputs reaches the two flops
       of a handshake receiver in different cycles, and their XOR gives a start pulse to
       lanes that are not in reset.
     - high
     - Each reset is sampled by a two-flop synchronizer in its own domain and is
       synchronous in both assertion and release. The minimum reset lengths include that
       delay.
     - ``test=reset_core``, ``test=reset_apb``, and signoff's crossings check (the raw
       resets reach only synchronizers)
   * - L1
     - The first global route of the top overflowed by 827,588 on its first pass. Spine
       repeaters sat on the lane pins and filled the 4 um strip along each lane edge to 70 to
       76%, and M2 and M4 were 77 to 90% used across the die.
     - high
     - Most of the wiring came from repair buffers (16,963), not from the plan's spine. The
       return multiplexer's column stage is now a module that synthesis keeps whole, so one
       wire per bit runs along the spine again. The inbound repeaters are placed by script,
       one per bit and column on that bit's own row. Synthesis buffers are removed before
       placement, and the drop counters sit in the egress fence. The spine height is
       unchanged.
     - runs ``srhv_route``, ``srhv_spine``
