Design review
=============

The plan was reviewed twice before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show.
The table keeps each failing case, the fix that followed, and the test or
run that covers it. Bench runs are named by their plusargs
(``test=hazards``), layout runs by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Destinations reserved only at dispatch: a store of r1 one cycle
       after I1 (rd r1) returned the old r1, and a load behind a context
       miss overwrote a source of the waiting instruction.
     - serious
     - Requests carry an age. An instruction waits for older loads and
       stores that conflict with it, and loads and stores wait for older
       instructions still in the issue buffer, besides the reservation of
       in-flight destinations.
     - ``test=hazards``
   * - 2
     - A 128-bit chain lost valid, variant and carries, so a latency-9
       chained class met a later instruction's operands at tile 1.
     - serious
     - The chain is 133 bits. A chained tile takes valid and variant from
       the chain, and its row 0 selects only chain nibbles.
     - ``test=chain``
   * - 3
     - One tile's row supplied the whole result, so A xor B xor C over 128
       bits could not be formed.
     - serious
     - All four tiles work as 32-bit lanes, and each class names a result
       row per tile and a source tile per result nibble.
     - ``test=datapath``
   * - 4
     - With a registered ready and one issue register, a stalled I2 let
       I3 be accepted with nowhere to go.
     - moderate
     - Two-entry issue buffer, ready from the skid entry's valid bit.
     - ``test=hazards``, ``test=workload`` (N instructions in N + 4
       cycles)
   * - 5
     - A ready that depended on the register presented in the same cycle
       had 1.5 ns from pin to pin, and a one-cycle store read over 1,200
       um came to about 9 ns.
     - serious
     - Every west-edge ready is a flip-flop, load and store checks act a
       cycle after the handshake, and store data arrive two cycles after
       the read.
     - ``test=hazards``, placed timing of the top
   * - 6
     - Toggle handshakes lost a write at ``rst_n`` and performed an
       access that no master issued after ``axi_rst_n``.
     - serious
     - Four-phase level handshakes, a synchronized copy of the fabric's
       reset state on the AXI side, SLVERR for an access outstanding at
       ``rst_n``.
     - ``test=resets``
   * - 7
     - About 2,900 tile flip-flops did not fit four chains of 700.
     - moderate
     - Six tile chains.
     - floorplan and scan rule script, scan shift simulation
   * - 8
     - The alarm register loaded an unknown comparison after
       ``axi_rst_n``, and a hot die's alarm stayed low after an AXI reset.
     - moderate
     - The code is captured with a valid bit, monitoring is on from
       reset and measures by itself.
     - four-state reset simulation, ``test=sensor``
   * - 9
     - Seven SRAMs fitted in the plan's arrangement.
     - serious
     - The upper SRAM row is turned by 90 degrees.
     - floorplan script, placement check
   * - 10
     - Two select levels ahead of row 0's slices and a six-level 3:2 tree
       in one multiplier stage missed the period.
     - serious
     - One input mux level in row 0, radix-4 Booth with the stage register
       where the reduction balances.
     - tile synthesis and placed timing at ss (runs/)
   * - 11
     - The plan's die left the top's logic at 17.5% utilization, and the
       rule's own outline could not hold four tiles in a row.
     - serious
     - The outline rule counts SRAMs with their halo, the sensor ring and
       the tile gaps.
     - floorplan chapter, utilization script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load waiting behind a context miss was overtaken by a younger
       instruction reading its register, and a waiting store by a younger
       writer of its register.
     - serious
     - Requests carry an age, with a stated order within one edge (store,
       instruction, load). A request waits for older conflicting requests,
       never for younger ones.
     - ``test=hazards``
   * - 2
     - An asynchronous reset arriving just before a ``clk`` edge could
       clear request and address flip-flops at different times, so the
       fabric could write another context's word, or another register of
       the register file.
     - serious
     - Flip-flops that drive the SRAM pins, cross to the other clock
       domain or decide the register file's write enables take the
       synchronized reset synchronously and change only at clock edges.
     - ``make check-sync-reset`` on the synthesized top (193 flip-flops,
       51 of them behind the register file's clock gate enables, none with
       an asynchronous pin)
   * - 3
     - A process measurement, or a measurement begun before ``axi_rst_n``,
       could clear a real alarm or raise a false one.
     - serious
     - Each measurement keeps its select, only temperature results
       change the alarm, and completions are discarded for 256 cycles
       after an AXI reset.
     - ``test=sensor``
   * - 4
     - The spine between the tiles and the SRAM rows had fewer horizontal
       tracks than the buses crossing it.
     - serious
     - Cell-free bus channels beside the register file sized from the
       wires at the worst cut, a cell-free bus band over the spine, rows
       only where the top's logic belongs, and the returning chain over
       the tiles on met5 (floorplan chapter).
     - top global routing with no gcell edge over capacity, and a routed
       top with no router violation (runs t18 to t25)
   * - 5
     - A context write answered with SLVERR after ``rst_n`` may already
       have been performed.
     - moderate
     - The interface now says that such a word holds its old or its new
       value, and the model accepts both.
     - ``test=resets``

Reading of the closure changes
------------------------------

The column of chain repeaters in the gap between tiles 1 and 2 and the
buffers at the SRAM data outputs (runs t50 to t52) changed the
floorplan's structure, so a reader who had no part in them got the
requirements, the specification and the change before they were judged.
The changes are not in the release (see the run record).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SRAM buffers held the net at the buffer's output, because the
       insertion leaves the original net there, so the long wires to the
       read flip-flops (median 847 um) could not be buffered, and their
       antennas kept detailed routing busy.
     - serious
     - The net at the buffer's input is held and the buffer is left open
       to sizing.
     - t51: no SRAM buffer over a limit at global route, detailed routing
       in 11 minutes with no violation and no antenna
   * - 2
     - The change as read left out the two new scripts that the flow's
       settings name, so a clean checkout stopped at placement.
     - moderate
     - Both scripts travel with the change.
     - t51 and t52, each built in a new clone
   * - 3
     - 35 eastern halves of the chain leave met5 over tile 3 for up to
       558 um, although they carry the layer hold.
     - moderate
     - Open: 6 chain pins stay over the limit, worst 0.77 ns.
     - t51's ECO, chain_middle867/A
   * - 4
     - Documents, pending list and a script's header did not follow the
       change.
     - moderate
     - The run record and the pending list carry the change; the
       floorplan chapter changes only with a kept change.
     - runs/t50_t53_closure.rst
   * - 5
     - About 66 hops between tiles 1 and 2 now pass the column's power via
       stacks, and the global route's crosstalk estimate put one at
       0.732 ns against 0.75 ns.
     - watch
     - None needed so far.
     - t51's ECO: the hops between tiles 1 and 2 over the limit are
       the tile's own chain pins that t48 had (tile 2's chain_out[124] at
       0.91 ns against 1.09 ns)
   * - 6
     - The tile clock pins spread over 0.178 ns after the tree, against
       0.085 ns on t48, which costs the hop from tile 0 to tile 1 hold.
     - watch
     - The ECO re-aims the tile clock pins on the routed wires.
     - t51's ECO, hold +0.044 ns
   * - 7
     - The rule check's spoiled case moves a middle repeater off its
       column, but no case removes one or puts a logic cell there.
     - minor
     - Open, with the column.
     - ``make check-floorplan`` on t50's placement: 133 repeaters in
       each column, and the moved repeater caught

Readings of the spine floorplan
-------------------------------

The floorplan change of runs t63 to t73 (rows under tile 0, the middle
column of chain repeaters, met5's capacity) was read twice by a reader
who had no part in it, with the requirements, the specification and the
change. The first reading took the proposal of t68 (a 160 um band, both
bus channels at 190 um, the east strip open to logic, met5 counted in
full everywhere), and its findings shaped the kept change of t73. The
second reading took the kept change (commits eaf533f and 2ccb688) and
t73's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - t68's rows for logic were 33.2% full against the rule's 55 +- 5,
       and 42.4% with the east strip kept for buffers.
     - serious
     - The east strip stays buffer-only and only the west channel is
       lowered, by 75 um: 50.1% full.
     - ``make check-floorplan`` on t73 and s19
   * - 2
     - t73's fill passes by 0.06 points (50.06%); a placement that put
       278 um2 fewer cells in the rows for logic would fail.
     - moderate
     - Open. The next floorplan change sizes the added rows from the
       rule and the measured cells (about 434,000 um2).
     - t73, s19
   * - 3
     - t68's spine ended its ECO with 244 pins over the slew limit
       against 76 on t48, most at repair buffers in the spine's upper
       rows under the 160 um band.
     - moderate
     - The band stays 190 um. t73 ends with 22 such pins.
     - t73's ECO
   * - 4
     - With a 160 um band, 547 nets crossed the tile 0/1 cut inside the
       band, 91% of its usable tracks.
     - moderate
     - The band stays 190 um: 450 crossings there on t73 (448 on t62).
     - t73's global routes
   * - 5
     - 42 of the 133 eastern chain halves miss their length hold and 6
       leave met4 and met5, down into the band under tile 2 and the east
       channel. After t73's ECO, 9 pins on three of them are over the
       limit (up to 0.79 ns). The western halves keep both holds.
     - moderate
     - Open. The detours begin in global routing (28 eastern guides
       below the tile row, no western one).
     - t73's ECO; s19's electrical check
   * - 6
     - The region adjustment that keeps met5 at 0.05 below the tile row
       never reaches global routing: the database keeps layer
       adjustments only, and ``fastroute.tcl`` is sourced at the
       floorplan. t72, t73 and s19 routed globally with met5 in full
       everywhere, and only the ECO applied the region's cut.
     - moderate
     - Kept as it ran: the comment in ``fastroute.tcl`` now says that
       the region's cut acts only in the ECO (commit cf6d126), as do the
       run record and the floorplan chapter.
     - ``5_1_grt.log`` of t73: met5's derated capacity 0.18% under its
       original
   * - 7
     - The spoiled layout laid its channel row at 60% of the die's
       height, which t68's 190 um channels left inside the rows.
     - moderate
     - With the west channel at 265 um the row lies in the channel and
       is caught.
     - ``make check-floorplan``: ``FAIL cell_free_rows: west_channel_a``
       on the spoiled case
   * - 8
     - The core pins' span (340 um) now follows the east channel's floor
       and faces the issue rows for its lower 75 um; 302 pins at the
       met3 pitch need 205 um.
     - minor
     - The span is unchanged and passes the pin-side rule. It gets its
       own figure with the next floorplan change.
     - ``pin_sides`` rule
   * - 9
     - No rule checked the middle column.
     - minor
     - ``chain_repeaters`` counts one repeater a wire in each of the
       three columns and nothing else there, and the spoiled case moves a
       middle repeater onto tile 2.
     - ``make check-floorplan``: 133, 133 and 133 on t73
   * - 10
     - The documents still described the release's floorplan.
     - minor
     - The floorplan chapter, the run record and this table follow t73.
     - this change

Reading of the clocked reset
----------------------------

The first form of the clocked reset (commit 7f19b23) was read by a reader
who had no part in it, with the requirements, the specification and the
change, before the testbench and the layout followed it. The plan has the
core ports and the AXI slave hold their readies low while their reset is
asserted. After finding 1 and 2 the readies go low at the edge at which
their domain takes the clocked reset, two or three edges after the fall,
and the interface's reset table says so. The testbench's reset run then
found that a phase raised just before ``axi_rst_n`` fell still acted
after the master had withdrawn its valids, and the slave now acts on a
phase only together with its valids (commit d0a31a1).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core readies still fell at once, and a ready cleared between
       edges reaches the flip-flops of the load, store and issue entries
       at different moments: ``load_valid`` can take a handshake that
       ``load_rd`` and the load's data do not.
     - serious
     - The readies take the clocked reset.
     - ``make check-sync-reset``, which noted the readies as port
       flip-flops before and notes none now; ``test=resets`` for the
       edges
   * - 2
     - The AXI address phases, which are the readies, fell at once and
       reach the request to the fabric (``ctx_req`` against ``ctx_addr``
       and ``ctx_wdata``) the same way.
     - serious
     - The address phases take the clocked reset, and only the responses
       fall at once.
     - ``make check-sync-reset``, as for 1; ``test=resets`` for the
       edges
   * - 3
     - The third and fourth synchronizer stages, cleared by the second,
       clear a scan chain's flip-flops during shift whenever the second
       stage shifts a 0.
     - serious
     - The synchronizer has two stages again, and the clocked copy
       releases two edges after it on its own.
     - scan shift simulation of the top
   * - 4
     - STATUS bit 10's paragraph still had the fabric leave reset at the
       second ``clk`` edge after ``rst_n`` rises, and the indication
       cleared before the clocked reset released.
     - minor
     - The indication waits for the clocked reset, and the paragraph
       gives the fourth edge.
     - ``test=resets``
   * - 5
     - The tiles take the clocked reset at their asynchronous reset pins,
       so they clear one edge before the rest of the fabric, which the
       documents did not say.
     - watch
     - The specification and the reset tables say so.
     - this change
   * - 6
     - The sensor's pin flip-flops took the clocked reset, but their
       inputs came from monitor, the quiet time, the request and busy,
       which still fell at once.
     - watch
     - These take the clocked reset too.
     - No check: the synchronous-reset check does not trace the
       sensor's pins
