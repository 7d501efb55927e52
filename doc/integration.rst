Integration notes
=================

``eme_top`` is a hard block of 1,074.2 × 178.3 um in ASAP7. It is placed between the ingest front end on its north side and the detector array on its south side. It takes one sample beat a cycle for eight lanes, returns one model word a cycle for each lane, and exchanges well records with the host over a 256-bit state stream at its west end. The block contains eight copies of the hardened lane ``eme_lane`` and the top's own logic. The ports and their behaviour are specified in the Interface specification.

Layout figures are taken from the final layouts of run 004 (top) and run 007 (lane), and the clock figures from the final stage's report of each.

Outline and pins
----------------

The lanes stand in one row along the south edge, 2.11 um above it, each 115.78 × 166.32 um. Their west edges lie at x = 76.03, 201.78, 327.56, 453.35, 579.13, 704.88, 830.66 and 956.45 um. Lane i's slices of the wide buses are placed on the north and south edges within its own span, so the front end and the detector connect to each lane with short straight wires. The state stream, clocks, resets and scan are on the west edge. No pin is on the east edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Position
   * - Samples
     - ``smp_tdata``
     - north
     - M3
     - 256
     - bits ``[32i+31:32i]`` above lane i
   * - Sample handshake
     - ``smp_tvalid``, ``smp_tready``
     - west
     - M4
     - 2
     - y = 175.7 to 176.0 um
   * - Labels
     - ``lbl_valid``, ``lbl_data``
     - south
     - M3
     - 136
     - below the west end of lane i
   * - Model
     - ``mdl_valid``, ``mdl_slot``, ``mdl_data``
     - south
     - M3
     - 2,624
     - below lane i, across the rest of its width
   * - State stream out
     - ``st_out_*``
     - west
     - M4
     - 259
     - y = 1.7 to 68.8 um
   * - State stream in
     - ``st_in_*``
     - west
     - M4
     - 259
     - y = 69.1 to 136.2 um
   * - State clock and reset
     - ``clk_state``, ``rst_state_n``
     - west
     - M4
     - 2
     - y = 136.5 and 136.7 um
   * - Scan
     - ``scan_en``, ``scan_in[73:0]``, ``scan_out[73:0]``
     - west
     - M4
     - 149
     - y = 137.0 to 175.5 um
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - west
     - M4
     - 2
     - y = 176.3 and 176.5 um
   * - Supplies
     - ``VDD``, ``VSS``
     - top face
     - M7
     - 102 and 101 straps
     - full height, see Power

In all, 256 signal pins are on the north edge, 2,760 on the south edge and 673 on the west edge. The exact shapes are in the LEF view. The abstract blocks M1 to M7 over the whole die apart from the pins, so the chip routes over the block on M8 and above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 770 MHz (1,298.7 ps) in revision A, 800 MHz (1,250 ps) in revision B
     - 100 MHz
     - 40 ps
     - 8 ps
   * - ``clk_state``
     - 667 MHz (1,499.2 ps), asynchronous to ``clk_core``
     - 100 MHz
     - 45 ps
     - 8 ps

The clocks are those of the Interface specification, section Clocks and resets, and of the Design plan, section Clocks and resets. The block was closed with the uncertainties above, and the chip's clocks must stay within them at the block's pins. In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz.

Each clock pin drives its own tree inside the block. The lanes' clock pins are fed from a tree in the top, and the top's own core registers are balanced to the arrival at the lanes' registers. The latencies below run from the block's clock pin to the clock pins of the registers, as the final stage reports them.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow corner, mean (range)
     - Fast corner, mean (range)
   * - ``clk_core``, top registers
     - 873.8 ps (846.3 to 898.7)
     - 529.6 ps (516.3 to 537.2)
   * - ``clk_core``, lane clock pins
     - 541.7 to 574.1 ps
     - 334.7 to 355.9 ps
   * - ``clk_core``, inside a lane from its pin
     - 328.2 ps (321.0 to 336.4)
     - 181.6 ps (174.3 to 188.4)
   * - ``clk_state``, top registers
     - 218.4 ps (213.6 to 223.8)
     - 118.6 ps (113.9 to 127.9)

The top's figures are from run 004, whose lanes are the layout of run 003, and the lane's own figures are from run 007. The timing views include the clock trees in their arcs.

Timing budgets
--------------

The external delays are counted from the mean clock arrival at the block's registers, not from the clock pin. A chip register that exchanges data with the block should therefore be clocked at that arrival, one mean latency after the block's clock pin, or the difference is taken from the setup or the hold budget. The budgets are those of the Design plan, section Ports. They are the same in both revisions, so revision B leaves less time inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_tdata``, ``smp_tvalid``, ``smp_tready``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``lbl_valid``, ``lbl_data``
     - ``clk_core``
     - 560 ps
     -
   * - ``mdl_valid``, ``mdl_slot``, ``mdl_data``
     - ``clk_core``
     -
     - 625 ps
   * - ``st_in_*``, ``st_out_*``
     - ``clk_state``
     - 675 ps
     - 675 ps
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift mode)
     - both
     - 4 ns
     - 4 ns

Every input may change 0 ps after the edge. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load, and every output is driven from a register. The resets have no budget of their own. Their release is bounded inside the block at two core periods, and they have no hold check.

Resets
------

``rst_core_n`` and ``rst_state_n`` are active low. Each is asserted asynchronously and released through two-stage synchronizers in every clock domain that it reaches (Interface specification, section Clocks and resets). Either reset may be applied alone, and section Resets of the same document gives what each one clears and keeps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum time low
     - Ports held off after release
   * - ``rst_core_n``
     - 10 ns, with both clocks running
     - ``smp_tready`` low, labels ignored and ``mdl_valid`` low for up to 4 ``clk_core`` cycles, ``st_in_tready`` low for up to 4 ``clk_state`` cycles
   * - ``rst_state_n``
     - 10 ns, with both clocks running
     - ``st_in_tready`` low for up to 4 ``clk_state`` cycles

The 10 ns cover the release synchronizers of both domains (three edges of the slower clock, 4.5 ns), the registered reset that the top sends to the lanes, and an assertion that lands close to an edge. At power-up both resets are asserted, and each is released no earlier than 10 ns after both clocks run. A transfer offered in the first cycle after a reset ends waits until the ready rises. After a state reset alone the host follows the Interface specification, section Recovery after a state reset.

The scan shift check holds both resets high, and shift with a reset low has not been checked, so the chip must keep both resets high while ``scan_en`` is 1.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the whole die. ``VDD`` and ``VSS`` have 120 straps each, 0.544 um wide, in pairs at a pitch of 10.481 um, which is a twelfth of the lanes' pitch, so that one pair lies on the middle of every lane. One more pair lies beside it on each side. The M7 straps land on the lanes' M6 straps and on the top's own M5 and M6 straps.

The chip's M8 straps are assumed to run east to west over the block at a pitch of 24 um for each net, ``VDD`` at y = 6 + 24k um and ``VSS`` at y = 18 + 24k um from the block's south edge. The block's feed points are the crossings of M8 and M7 straps of the same net. Over the 178.3 um height that gives 8 ``VDD`` and 7 ``VSS`` straps, and 960 ``VDD`` and 840 ``VSS`` feed points on the current layout. The IR analysis rests on this assumption, and a grid with fewer M8 straps over the block needs the analysis to be run again.

The static drop is budgeted at 1.5% of the supply in the top and 1.0% inside each lane, 2.5% per rail in all, because the drops of the two levels add. The analysis counts 1.8 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``, 115.2 mW for the block's 80 macros, and the logic at the workload's activity.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured (``VDD``, ``VSS``)
     - Run
   * - ``eme_lane``
     - 1.0%
     - 0.58%, 0.62%
     - 005, and passed in run 007
   * - ``eme_top``
     - 1.5%
     - 2.41%, 2.50%
     - 004, not met

Neighbours
----------

The rules that each neighbour must keep are given in the Interface specification. The table names the sections.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Sections of the Interface specification
   * - Front end (AXI4-Stream source)
     - ``smp_tdata``, ``smp_tvalid``, ``smp_tready``
     - Samples, Swaps
   * - Detector
     - ``lbl_*``, ``mdl_*``
     - Labels, Model port, Swaps
   * - Host (AXI4-Stream sink and source)
     - ``st_in_*``, ``st_out_*``
     - State stream, Recovery after a state reset

Neither the label port nor the model port has a ready. The model word for a label is valid 11 cycles after the label is taken, and the detector may rely on it within 13. At the highest round rate the block accepts 16 of every 17 offered sample beats and uses about 88% of ``st_in`` and ``st_out`` (Design plan, section Chains and the state stream), so the host must take record packets at close to the full rate of ``clk_state``.

Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions into ``build/handoff/<level>/<revision>/``, revision ``a`` or ``b``. ``make handoff-a`` and ``make handoff-b`` write one revision, and ``HANDOFF`` names another folder. Each view is written from the level's final routed database and parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``<level>.gds``
     - The streamed layout with the kit's cells, and for the top the layouts of the eight lanes. The memories are empty cells with their LEF names, because the kit has no layout for them.
   * - Abstract
     - ``<level>.lef``
     - Outline, signal pins with their layers, supply pins (M7 straps for the top, M6 for the lane), and every used layer blocked over the die.
   * - Timing
     - ``<level>.slow.lib``, ``.fast.lib``, ``.typical.lib``
     - One model for each corner: slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and typical (TT, 0.70 V, 25 C). Port checks and clock-to-output arcs include the clock tree.
   * - Netlist
     - ``<level>.v``
     - The routed netlist without fill and tap cells. The top's lanes are instances of ``eme_lane``.
   * - Parasitics
     - ``<level>.slow.spef``, ``.fast.spef``, ``.typical.spef``
     - The extraction of the final routing.
   * - Constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The constraints of each mode, written out plain from the routed database, with the port budgets referred to the register clock pin nearest the mean arrival.

Each timing model is written in a session of its own with only its corner loaded, because with several corners loaded every model takes the slow corner's delays, and a fast model with slow delays hides hold misses at the top. The models are timed from the functional constraints without their ``set_driving_cell`` lines, because a model counts the port driver into every arc and the parent gives its own drivers. The top's models are timed with the lane's models of the same revision. They leave out the top's clock crossing exceptions, which can only make them tighter.

The kit's extraction rules hold a single process corner, so the three SPEF files of a level contain the same nominal extraction under each corner's name. The corners differ only in the cell and memory libraries that are read with them. The sign-off's own extraction writes one file for each corner in the same way.

The flow writes the lane's timing models and abstract for the top's own build as well, and the hand-off's lane views of run 007 are identical to them.

Revisions A and B
-----------------

Revision B is a timing ECO on revision A's routed databases that raises ``clk_core`` to 800 MHz. Its views are written from the ECO's own databases, and ``make handoff-b`` fails while these do not exist.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - ``clk_core``
     - 770 MHz (1,298.7 ps)
     - 800 MHz (1,250 ps)
   * - ``clk_state``, scan shift
     - 667 MHz, 100 MHz
     - unchanged
   * - Clock crossing bound, reset release bound
     - 1,298.7 ps, 2,597.4 ps
     - 1,250 ps, 2,500 ps
   * - Port budgets
     - as in Timing budgets
     - unchanged
   * - Outline, pins, macros, floorplan, clock tree structure
     - as frozen
     - unchanged
   * - Layout
     - the flow's routed databases
     - revision A's, with cells resized, swapped to another Vt or inserted, and at most 3% of a partition's instances moved (1,430 in a lane, 1,522 in the top)

One lane ECO serves all eight lanes, and the top has its own. Each ECO round is proven equivalent to the frozen RTL. Revision B has functional constraints of its own, which read revision A's at the shorter period and tighten the two bounds above. Its scan shift constraints are revision A's.

Revision B's figures have not been measured yet. Revision A's routed lane meets 1.25 ns by 48.3 ps at the slow corner (run 007), and revision A's routed top misses it by 23.8 ps (run 004), in the final stage's report of each.

Open items
----------

- The top of run 004 was built on the lane of run 003, and the lane was signed off later in run 007 with straps of its own over the register files. Until the top is rebuilt on the signed-off lane, the top's layout view holds the older lane while the lane's views are those of run 007. ``make handoff`` rebuilds the top on the current lane before it writes the top's views.
- The top's static drop misses its share (see Power), so the feed assumed here may still change.
- Revision B's views have not been written, and none of its figures is measured.
