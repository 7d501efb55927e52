Integration notes
=================

``eme_top`` is a hard block of 1,068.6 × 178.3 um (190,554 um²) in ASAP7. It is placed between the ingest front end on its north side and the detector array on its south side. It takes one sample beat a cycle for eight lanes, returns one model word a cycle for each lane, and exchanges well records with the host over a 256-bit state stream at its west end. The block contains eight copies of the hardened lane ``eme_lane`` and the top's own logic. The ports and their behaviour are specified in the Interface specification.

Every measured figure below is taken from the current final layouts of both levels, the ones that sign-off runs 010 (lane) and 011 (top) checked and passed. Layout figures are read from the layouts themselves, clock and slack figures from the flow's final report of each level and from the project's clock check of the same layouts, and sign-off figures from runs 010 and 011. The memories have a typical timing view only, so slack and clock figures on paths through them are estimates.

Outline and pins
----------------

The lanes stand in one row along the south edge, 2.11 um above it, each 115.78 × 166.32 um. Their west edges lie at x = 76.03, 200.99, 325.98, 450.94, 575.93, 700.88, 825.88 and 950.83 um. The channels between them are 9.18 and 9.22 um wide in turn, where the floorplan asks for 9.2 um. The west block is 76.03 um wide, and 2.0 um are left at the east edge. Lane i's slices of the wide buses are placed on the north and south edges within its own span, so the front end and the detector connect to each lane with short straight wires. The state stream, clocks, resets and scan are on the west edge. No pin is on the east edge.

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
     - 121 straps each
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
     - 770 MHz (1,298.7 ps) in revisions A, D, E and G, 800 MHz (1,250 ps) in revision B, 900 MHz (1,111.1 ps) in revisions C, F and H
     - 100 MHz
     - 40 ps
     - 8 ps
   * - ``clk_state``
     - 667 MHz (1,499.2 ps), asynchronous to ``clk_core``
     - 100 MHz
     - 45 ps
     - 8 ps

The clocks are those of the Interface specification, section Clocks and resets, and of the Design plan, section Clocks and resets. The block was closed with the uncertainties above, and the chip's clocks must stay within them at the block's pins. In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz.

Each clock pin drives its own tree inside the block, and both levels build their trees from LVT buffers. The lanes' clock pins are fed from a tree in the top, and the top's own core registers are balanced to the arrival at the lanes' registers. Each lane builds its own tree from its north clock pin. The latencies below run from the block's clock pin to the clock pins of the registers, as the flow's final report gives them for the current layouts. The port registers are those on a path from an input or to an output, and their arrival is given against the mean of their level.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow corner, mean (range)
     - Fast corner, mean (range)
   * - ``clk_core``, top registers
     - 661.5 ps (647.7 to 677.0)
     - 414.2 ps (403.7 to 422.0)
   * - ``clk_core``, top port registers (55), against the mean
     - -10.9 to +10.5 ps
     - -5.6 to +7.8 ps
   * - ``clk_core``, lane clock pins
     - 402.3 to 428.3 ps
     - 259.3 to 278.6 ps
   * - ``clk_core``, inside a lane from its pin
     - 248.6 ps (240.6 to 261.1)
     - 150.3 ps (142.8 to 161.1)
   * - ``clk_core``, lane port registers (2,954), against the lane's mean
     - -7.9 to +12.5 ps
     - -4.1 to +10.8 ps
   * - ``clk_state``, top registers
     - 166.6 ps (162.4 to 170.8)
     - 92.4 ps (89.5 to 98.9)
   * - ``clk_state``, port registers (2,343), against the mean
     - -4.1 to +4.2 ps
     - -2.9 to +6.5 ps

The project's clock check measures the same layouts at the typical and slow corners, with the router's extraction and without the OCV derates. It reaches a lane's registers from the top through the lane's timing view, which adds 195.2 ps at the typical corner and 257.9 ps at the slow corner to the arrival at the lane's clock pin. Its latencies lie 5 to 13 ps above those of the final report.

.. list-table::
   :header-rows: 1

   * - Level, clock and sinks
     - Count
     - Typical, min / mean / max
     - Slow, min / mean / max
     - Skew, typical / slow
   * - ``eme_lane``, ``clk_core``, registers
     - 11,043
     - 183.1 / 190.8 / 202.2 ps
     - 246.1 / 257.1 / 268.7 ps
     - 19.1 / 22.6 ps
   * - ``eme_lane``, ``clk_core``, memory clock pins
     - 10
     - 183.9 / 192.1 / 199.6 ps
     - 246.1 / 256.3 / 266.1 ps
     - 15.6 / 20.1 ps
   * - ``eme_top``, ``clk_core``, top registers
     - 10,197
     - 500.2 / 512.1 / 522.1 ps
     - 657.6 / 673.8 / 689.7 ps
     - 21.9 / 32.1 ps
   * - ``eme_top``, ``clk_core``, lane clock pins
     - 8
     - 314.9 / 328.1 / 336.4 ps
     - 407.7 / 423.9 / 433.6 ps
     - 21.5 / 25.9 ps
   * - ``eme_top``, ``clk_core``, lane registers through the view
     - 8
     - 510.2 / 523.4 / 531.7 ps
     - 665.6 / 681.8 / 691.5 ps
     - 21.5 / 25.9 ps
   * - ``eme_top``, ``clk_state``, registers
     - 2,373
     - 120.3 / 123.0 / 126.6 ps
     - 167.6 / 173.6 / 177.3 ps
     - 6.3 / 9.7 ps

At the slow corner the check holds each tree to 30 ps of skew, the insertion inside a lane and of ``clk_state`` to 300 ps, and the arrival at a lane register to 800 ps. The lane passes it. The table reads the layouts with the flow's own extraction. The same check on the sign-off parasitics of run 011, which ``make checks`` uses, gives the top 730.3 ps of insertion, 41.0 ps of skew over its ``clk_core`` registers and 42.8 ps between the lanes' clock pins at the slow corner, so the top meets its insertion limits but misses the skew (see Open items). The timing views include the clock trees in their arcs.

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

Every input may change 0 ps after the edge. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load, and every output is driven from a register. The resets have no budget of their own and no hold check. The block bounds its own path from each reset pin to the release synchronizers, at two core periods in revisions A to D and at half a core period in revisions E to H (sections Revision E and Revision F).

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

The block's supply pins are its M7 straps, which run north to south over the whole die, from y = 0.53 to 177.67 um. ``VDD`` and ``VSS`` have 120 straps each, 0.544 um wide, in pairs of one ``VSS`` and one ``VDD`` strap 0.192 um apart. Of these pairs, 102 lie at a pitch of 10.414 um, a twelfth of the lanes' mean pitch of 124.97 um, and one of them lies within 0.04 um of the middle of every lane. The middle pair of each lane, and the pair at x = 8.95 um in the west block, have one more pair 1.472 um to each side. Each net also has one strap of 0.16 um at the east end of the core (x = 1,067.41 um for ``VDD`` and 1,067.66 um for ``VSS``, up to y = 171.63 um), where the grid is clipped at the core's edge. It is part of the supply pin, but it is not counted as a feed point. The M7 straps land on the lanes' M6 straps, 31 of each net in a lane, 0.288 um wide at a pitch of 5.4 um, and on the top's own M5 and M6 straps.

The chip's M8 straps are assumed to run east to west over the block at a pitch of 24 um for each net, ``VDD`` at y = 6 + 24k um and ``VSS`` at y = 18 + 24k um from the block's south edge. The block's feed points are the crossings of M8 and M7 straps of the same net. Over the 178.3 um height that gives 8 ``VDD`` and 7 ``VSS`` straps, and 960 ``VDD`` and 840 ``VSS`` feed points, which the flow writes from the current final layout. The IR analysis rests on this assumption, and a grid with fewer M8 straps over the block needs the analysis to be run again.

The static drop is budgeted at 1.5% of the supply in the top and 1.0% inside each lane, 2.5% per rail in all, because the drops of the two levels add. The Design plan, section Power, counts 1.8 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``, 115.2 mW for the block's 80 macros. The lane's sign-off (run 010) takes the memories' power from these figures and from their Liberty models at the workload's activity, which gave 2.2 mW for each ``fakeram_256x64`` and 4.3 mW for each ``fakeregfile_64x64``. Because the memories' power rests on nothing more, the drops and the power below are estimates. The logic is taken at the activity of the testbench's workload run at the typical corner, without glitch power. The top's analysis counts each lane at the 64.2 mW of run 010.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop (``VDD``, ``VSS``)
     - Power
     - Run
   * - ``eme_lane``
     - 1.0%
     - 0.74%, 0.66% (5.18 mV, 4.60 mV)
     - 64.2 mW
     - 010, passed
   * - ``eme_top``
     - 1.5%
     - 0.78%, 0.80% (5.43 mV, 5.60 mV)
     - 524.2 mW, whole block
     - 011, passed

The two levels' worst drops add up to at most 1.52% on ``VDD`` and 1.46% on ``VSS``, within the 2.5% per rail.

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

``make handoff`` writes the views of both levels and all three revisions into ``build/handoff/<level>/<revision>/``, revision ``a``, ``b`` or ``c``. ``make handoff-a``, ``make handoff-b`` and ``make handoff-c`` write one revision, and ``HANDOFF`` names another folder. Each view is written from the level's final routed database and parasitics.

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

The flow writes the lane's timing models and abstract with the same script for the top's own build as well, and the current top was placed, routed and timed with those of the current lane.

Revisions A and B
-----------------

Revision B is a timing ECO on revision A's routed databases that raises ``clk_core`` to 800 MHz. One lane round serves all eight lanes, and the top has its own round, which is timed with the lane's revision B views. Revision B's views are written from the rounds' own databases, and ``make handoff-b`` fails while these do not exist.

Both rounds have been run on the current layouts and changed nothing, because both levels meet 1.25 ns as built. No cell was resized, swapped to another Vt, inserted or moved, no net was routed again, and the clock trees (510 cells in the lane, 1,200 in the top) are unchanged. Revision B's layouts are therefore those of revision A. Their DEF, netlist and parasitics are identical, and the streamed layouts differ only in their date records. The equivalence checker proved each round's netlist equal to the frozen RTL, with ``scan_en`` held at 0.

What differs is the functional constraints and the views written from them. Revision B's functional constraints read revision A's at 1,250 ps and tighten the two bounds in the table below. Its scan shift constraints are revision A's. The lane's revision B abstract and its slow and fast models, which the top's round reads, are identical to revision A's, and its typical model differs only in the rounding of two values.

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
     - revision A's, unchanged

A round may resize cells, swap them to another Vt and insert cells, and may move at most 3% of the placed standard cells that it counts, which is 1,300 of 43,364 in the lane and 1,217 of 40,587 in the top.

The table gives the worst slack at each corner. Revision A's figures come from the flow's final report and from the sign-off runs, and revision B's from the rounds' own reports, on the same layouts. The top's sign-off times the lanes through their timing views.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision, period
     - Source
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``eme_lane``
     - A, 1,298.7 ps
     - flow's final report
     - +119.6 ps
     - +365.5 ps
     - +14.1 ps
     - +5.7 ps
   * - ``eme_lane``
     - A, 1,298.7 ps
     - sign-off, run 010
     - +128.6 ps
     - +366.7 ps
     - +9.9 ps
     - +2.2 ps
   * - ``eme_lane``
     - B, 1,250 ps
     - ECO round
     - +70.9 ps
     - +316.8 ps
     - +14.1 ps
     - +5.7 ps
   * - ``eme_top``
     - A, 1,298.7 ps
     - flow's final report
     - +47.8 ps
     - +396.9 ps
     - +39.4 ps
     - +8.8 ps
   * - ``eme_top``
     - A, 1,298.7 ps
     - sign-off, run 011
     - +59.9 ps
     - +381.6 ps
     - +34.1 ps
     - +7.9 ps
   * - ``eme_top``
     - B, 1,250 ps
     - ECO round
     - +47.8 ps
     - +348.2 ps
     - +39.4 ps
     - +8.8 ps

The top's worst setup path in both revisions runs from the ``st_out_tready`` input to the ``st_out_tdata`` registers on ``clk_state``, so it does not change with the core period. At 1.25 ns the top's worst ``clk_core`` paths keep 104.5 ps inside the top and 147.6 ps to and from the lanes. The lane's worst path at 1.25 ns is internal, and its port paths keep 137.5 ps.

Revision C
----------

Revision C is a timing ECO on revision A's routed databases that raises ``clk_core`` to 900 MHz (1,111.1 ps). It is made by the same rounds as revision B with the kit's SLVT cells added (``eco/revision_c.rst``). The lane round swapped 253 cells to another Vt, 153 of them to SLVT, and resized, inserted and moved none. The top round, timed on the sign-off's extraction of revision A's top, swapped 398 cells to another Vt, resized 484 and moved 27 after legalizing them, and 251 of its cells are SLVT. No cell was removed, no delay cell was added, and the clock trees keep their cells, places and sinks. Outline, pins, macros and floorplan are revision A's, so the LEF abstracts of revision C equal those of revision A apart from the cell masters behind them.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision C
   * - ``clk_core``
     - 770 MHz (1,298.7 ps)
     - 900 MHz (1,111.1 ps)
   * - ``clk_state``, scan shift, uncertainties, derates
     - 667 MHz, 100 MHz, as in Clocks
     - unchanged
   * - Clock crossing bound, reset release bound
     - 1,298.7 ps, 2,597.4 ps
     - 1,111.1 ps, 2,222.2 ps
   * - Port budgets
     - as in Timing budgets
     - unchanged, so the block leaves 187.6 ps less inside
   * - SLVT share
     - 0% at both levels
     - lane 0.35%, top 0.62%
   * - Clock latencies
     - as in Clocks
     - unchanged, because no tree cell, register or clock net was touched: the sign-off's ``clk_core`` arrival at the register nearest the mean, at the slow corner, is 247.8 ps in the lane (247.7 ps in revision A) and 686.9 ps in the top (688.9 ps), runs 024 and 025 against 010 and 011
   * - Workload
     - one swap round every 17 cycles
     - 47.37 rounds/us (one every 19.0 cycles) against a derived least rate of 43.78, because the state stream carries at most 51.31 rounds/us

The chip that runs revision C must take the views from ``build/handoff/<level>/c/``, whose timing models are written at 1,111.1 ps with the SLVT cells, and must clock ``clk_core`` at 900 MHz. Revisions A and B keep their own views in ``a/`` and ``b/``. The views of revision C carry the SLVT flavour's masters, so the chip's LEF and GDS set must include the kit's SLVT library.

Above 872 MHz the state stream, which stays at 667 MHz, carries fewer than one swap round per 17 core cycles, so at 900 MHz a round now and then misses its slot and waits a rotation. The Interface specification (section Record buffers and rate) derives the least rate, 43.78 rounds/us at 900 MHz with the workload's mark delay of 30 cycles, and revision C's testbench checks that rate. The workload gives 47.37 rounds/us and 6,821.1 well-frames/us there. A host that needs one round per 17 core cycles at 900 MHz cannot have it over this stream.

The lanes' timing views agree with flat timing. At 1,111.1 ps at the slow corner, the top timed through the views and the flat design, each in OpenSTA on the sign-off's netlists and parasitics, give every lane pin's setup slack within -29 to +10 ps of each other on runs 016 and 017 (-22 to +10 ps on runs 024 and 025), mostly lower through the views (``make view-gap-revc``), and the views need no correction. The top's sign-off reads output ports against their reference register more optimistically than OpenSTA does, 28 to 71 ps on revision C's first top (run 017), because it takes that register's clock at its late arrival and credits no common clock path. An integrator who times the block in OpenSTA with the views therefore sees the output ports' slack lower than the top's sign-off report, and the project's flat timing check, which passes, is the one that judges them.

Revision D
----------

Revision D is a functional ECO on revision A's routed top at revision A's 770 MHz, with revision A's lanes. It changes only how a last mark meets its swap round: a mark that comes before its round's commit has reached every lane waits with ``smp_tready`` low instead of being ignored (Interface specification, section Marks in revision D). Pins, outline, macros, lanes, power grid and clock tree are revision A's, so revision A's LEF abstracts, lane views and floorplan apply unchanged, and the top's netlist, timing views and GDS come from ``build/handoff/eme_top/d/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Revisions A to C
     - Revision D
   * - Front end's mark
     - no earlier than 128 core cycles after the round's last beat on ``st_in``
     - from the fifth ``clk_core`` edge after the transfer of the round's header beat, in packet order, 15 unmarked beats between marks
   * - Round rate with a front end that keeps the rule, 770 MHz
     - 20.09 rounds/us
     - 45.29 rounds/us
   * - ``smp_tready`` low
     - in reset, and for the withheld beat at each boundary
     - also while a mark may have to wait (a swap round pending, or the oldest committed round's commit not yet past lane 7), for one cycle a beat, and for the whole wait of a marked beat
   * - A round that the host sends again in the recovery after a state reset
     - marked as any round
     - marked again, since a mark that waited for it was ignored when the reset ended the wait
   * - Host
     - unchanged
     - also sends a swap round's beats without pausing once its header is sent

The host and the front end must share one signal for rule 1, the transfer of each round's header, which the front end may bring through a two-stage synchronizer of its own and then mark from the second core cycle after it shows the transfer. A host that keeps its rounds ahead of their slots, as at the full round rate, never makes a mark wait. Revisions B and C keep the old rule, and carrying revision D's change to them is a later change.

Revision E
----------

Revision E is revision D with the decoder's check of a swap round's slot and with every register and port seeing the resets only through their registered copies (Interface specification, sections State stream and Resets in revision E). It is a functional ECO on revision D's routed top at 770 MHz, with revision A's lanes, so revision A's LEF abstracts, lane views and floorplan apply unchanged, and the top's netlist, timing views and GDS come from ``build/handoff/eme_top/e/``. Revision E closes both faults below, which revisions A to D keep, and revision G replaces it at 770 MHz (section Revisions G and H).

.. list-table::
   :header-rows: 1

   * - Item
     - Revisions A to D
     - Revision E
   * - Swap round with a slot of W or more
     - committed, after which no later mark can take a boundary until a core reset (design review, D3); the host must not send one
     - dropped up to its TLAST and counted in ``rx_bad_packets``, with no change in any lane
   * - ``smp_tready``, ``st_in_tready``, ``mdl_valid`` at a reset's assertion
     - fall asynchronously with the port, between clock edges
     - fall after the first clock edge at which the domain's registered reset is low, the first or second edge after the port falls
   * - Registers that sample a signal that a reset port changes between edges
     - 852 register inputs and 10 output ports of the top, among them the round control's credits and committed rounds, which a state reset keeps (design review, D8)
     - none, as the reset-domain check shows on the synthesized and the routed netlist
   * - A beat offered in the first cycle of a reset
     - refused if the assertion comes early enough in the cycle, with an arbitrary outcome close to the edge
     - taken at that edge, as both sides see it, and then lost with the logic behind the port
   * - Bound on the block's path from each reset pin to its release synchronizers
     - two core periods, 2,597.4 ps, because the release may reach the synchronizers at the lanes' model pins a cycle after those in the west block
     - half a core period, 649.4 ps, in revision E's own functional constraints, because those synchronizers are gone and a later clear could put edge k on the third edge after the port falls

A receiver of ``mdl_valid`` no longer sees it fall inside a cycle. A host or front end that relied on ``tready`` falling at once when it asserts a reset must allow one more edge. The detector and the front end keep revision D's rules for marks.

Revision F
----------

Revision F is revision E's function at 900 MHz (1,111.1 ps), a timing round on revision E's routed top with revision
C's lanes (``eco/revision_f.rst``). Outline, pins, macros, floorplan and clock tree are revision E's, which are
revision A's, so the LEF abstracts equal revision A's apart from the cell masters behind them. The top's netlist,
timing views and GDS come from ``build/handoff/eme_top/f/`` and the lanes' from ``build/handoff/eme_lane/c/``, and
``make handoff-f`` fails while revision F's round has not run. The views carry the SLVT flavour's masters, so the
chip's LEF and GDS set must include the kit's SLVT library.

Revision C's top, which keeps revisions A to C's faults, stays buildable and signed off, but revision F replaces it,
and revision H, which mends the lane's three faults, replaces revision F at 900 MHz (section Revisions G and H).

At 900 MHz the front end marks one round every 18 core cycles and the host swaps slots 17 apart, which gives 50.00
rounds/us and 6,800 well-frames/us from the 16th boundary, with 5.56% of each lane's cycles without a sample. The host
asks for the top's status record only between rounds. Every rule of Marks in revision D and Resets in revision E
holds in cycles of 900 MHz, and the reset times in ns are those of the specification's revision F table. Revision F's
constraints bound the block's own path from each reset pin to its release synchronizers to half a core period
(555.6 ps), where revisions A to D allow two core periods; the paths take 97.3 and 74.9 ps at the slow corner in
OpenSTA on run 054's parasitics. The
resets still have no input budget, and the specification's reset times count from the block's pins.

Revisions G and H
-----------------

Revisions G and H carry a mended lane, which closes three faults that the lanes of revisions A to F keep (Interface
specification, section Revisions G and H, and design review, G1 to G3). Revision G is revision E's top with revision
G's lane at 770 MHz, and the top's DEF, netlist and parasitics are revision E's. Revision H runs at 900 MHz with
revision H's lane, which is revision C's timing round on revision G's lane, and its top is a timing round on revision
F's top with revision H's lane views (``eco/revision_h.rst``). Revision G's lane is a new layout held to revision A's
outline, so its LEF abstract equals revision A's, and the outline, pins, macros, floorplan and clock tree of the top
are those of revisions E and F. Revision G is built, as revisions A and E
are, without SLVT cells. Revision H's lane carries SLVT masters as revision C's does, so the chip's LEF and GDS set
for revision H must include the kit's SLVT library.

Which revision to take:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Revision
     - What it keeps open
   * - 770 MHz
     - G
     - the top's clock skew, as in revision E (revision A's tree)
   * - 800 MHz
     - B
     - its sign-off's ``tool:`` rows; revisions A to C's faults D3 and D8 and their 128-cycle mark rule, and the three
       lane faults below, because its RTL is frozen; revisions E to H are not timed at 1.25 ns
   * - 900 MHz
     - H
     - the top's clock skew, as in revision F (revision A's tree), and a status request for the top's record during
       rounds costs boundaries for about 30 rounds (Interface specification, section Revision F at 900 MHz)

Revision H's views are in ``build/handoff/<level>/h/``. Revisions A to F stay buildable and listed, and each keeps the
three lane faults below. Revision F is revision H's function and clock with those faults.

Revisions A to F keep the three faults below. Revisions A and B keep them because the frozen RTL stays as it is,
revision C because it is a timing ECO of revision A, and revisions D, E and F because their lanes are revision A's or
revision C's.

.. list-table::
   :header-rows: 1

   * - Case
     - Revisions A to F
     - Revisions G and H
   * - A swap forced by a second boundary of its slot, then the swap of that boundary, at L from 2 to 10
     - the second swap returns the forced swap's outgoing record a second time, and the record that the forced swap
       wrote never returns
     - the second swap returns the record that the forced swap wrote
   * - While slot 2k's sample waits for slot 2k + 1, a label of slot 2k + 1 for frame m - 31 (m its newest frame)
     - discarded (``discard_window``), with no model word, although its sample is held
     - joins its sample and sends its model word
   * - A jump from rotation group g to group g - 1, at W = 48 with L = 9 or 15 and at W = 80 with L = 13
     - a sample word is lost (``bank_overrun``), and its label joins whatever the store word held or is discarded
     - no word is lost at any W from 48 to 96, in any order of aligned groups

In revisions A to F the first case needs a detector that sends labels in the gap of a swap's withheld beat, so that
the swap is forced, and the second a label of an odd slot's frame 31 frames behind its newest. The third does not
arise at the delivered W = 64.

Revision G is timed with revision E's own functional constraints, which bound the block's path from each reset pin to
its release synchronizers to 649.4 ps (section Revision E), and revision H with revision F's (555.6 ps). Every other
rule for the neighbours is that of revision E in revision G and of revision F in revision H.

Revision G's lane views are written by ``make final-revg-eme_lane`` into ``build/revg/lane/eme_lane/views/`` and
revision H's by ``make eco-revh-eme_lane`` into ``build/revg/lane/eme_lane/revc/views/``. ``make final-revg-eme_top``
streams revision E's top with revision G's lanes into ``build/eme_top/revg/``, and ``make final-revh-eme_top`` runs
revision H's top round and streams it with revision H's lanes into ``build/eme_top/revh/``.

Open items
----------

- The project's clock check of the top gives 41.0 ps of skew over the top's ``clk_core`` registers at the slow corner on the sign-off parasitics of run 011 (32.1 ps on the flow's own extraction), against 30 ps. The flow's final report gives 29.3 ps over the top's registers, and positive setup and hold slack at both corners.
- Revision B's sign-off is open on ``tool:`` rows, because the frozen check refuses a layout equal to its start.
- In revisions A to C, the Interface specification's rule that the front end marks no earlier than 128 core cycles after a round's last beat allows only about 20 rounds/us at any clock. The workload, and the rates given for it, mark after 30 cycles (see Revision C). Revision D removes the limit.
- In revisions A to D the decoder commits a swap round for a slot of W or more, which then blocks every later boundary (design review, D3), and the synchronizer outputs of both resets reach registers between clock edges (D8). Revision E closes both.
- In revisions A to F the lane keeps three faults: a forced swap's record can be lost, a label of an odd slot's oldest frame can fail the join, and at W = 48 and 80 a sample word can be lost (design review, G1 to G3). Revisions G and H close them, and no revision at 800 MHz has the mended lane.
