Revision D round
================

Revision D changes the top's function so that a last mark waits for its swap round (Interface specification,
section Marks in revision D), which lets a front end that keeps every rule of the specification swap at one round
per 17 core cycles. It runs at revision A's 770 MHz and is made the way a routed block takes a late functional change:
a scripted round on revision A's routed top grafts the logic that the change alters and routes only the nets that it
touches. The lanes are revision A's, unchanged, because the cause lies in the top: the top alone decides whether a
marked beat takes the boundary, and the lanes see only ``smp_take`` and ``smp_bound``.

RTL
---

``eco/revision_d.patch`` applies to copies of three of the top's files, which make writes into ``build/revd/rtl``
together with a filelist that takes the other files from ``rtl/``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eme_sample_control.sv``
     - A new input ``round_pending`` and the guard on the next state of ``ready``: while a round is pending or the
       oldest committed round's commit has not yet passed lane 7, and the spacing allows a boundary, a beat is taken
       only after it was seen offered without a last mark with ``smp_tready`` low
   * - ``eme_packet_decoder.sv``
     - A new output ``decoder_busy`` (a FIFO entry waits, or a round is between its header and its commit), from the
       FIFO's own flag, which changes only at core edges
   * - ``eme_top.sv``
     - ``round_pending`` is ``decoder_busy`` or the commit count's pulse, so that the round stays pending until it shows
       as the oldest committed one

No register is added, so the scan chains and the clock tree's sinks are revision A's.

Design files
------------

``designs/eme_top_revd.json`` differs from ``designs/eme_top.json`` only where revision D calls for it:

.. list-table::
   :header-rows: 1

   * - Key
     - Revision A
     - Revision D
   * - ``files``
     - ``rtl/eme_packet_decoder.sv``, ``rtl/eme_sample_control.sv``, ``rtl/eme_top.sv``
     - the same files in ``build/revd/rtl``
   * - ``bench.files``, ``bench.inc``
     - ``tb/``
     - ``build/revd/tb/``, the locked testbench with ``eco/revision_d_bench.patch``
   * - ``bench.plusargs``
     - ``+test=swaps +latency=9 +seed=3``
     - ``+test=marks +latency=9 +seed=3``, which runs the whole swaps sequence and then the tests of marks, so that the
       sign-off's limit of twelve runs holds

The lane's design file is unchanged, because the lane is.

Round
-----

``flow/eme_top/functional_eco.tcl`` with the procedures of ``flow/lib/functional_eco.tcl`` runs as one stage
(``make eco-revd-eme_top``):

1. Revision D's RTL is synthesized with revision A's script and settings (``make synth-revd``).
2. ``flow/lib/eco_cones.py`` compares the two synthesized netlists endpoint by endpoint (register and block inputs and
   output ports, with registers paired by name) on 65,536 random patterns of the registers, ports and blocks that
   the cones start from. An endpoint whose values differ has a changed cone. The cells of revision D's cone behind
   each changed endpoint are taken, except where a net inside the cone has the patterns of a net of revision A's
   netlist, which is then joined instead. Random patterns only pick the cones: the round's netlist is proved
   equivalent to revision D's RTL afterwards, so a cone that they miss keeps that proof from passing.
3. The round reads revision A's routed top and the sign-off's extraction of it, as revision C's top round does, takes
   the fill out and starts incremental global routing.
4. The new cells are created and joined to the layout's nets: a register's or block's output by its pin, an input
   port behind its input buffer, and a shared net by its name. Each changed endpoint moves to its new cone's output,
   and every cell that then drives nothing goes, back through its inputs.
5. Each new cell starts at the centre of the sinks that its cone feeds and is pulled toward the new and old cells
   within 40 um of it, so that the long wires from far inputs are driven by the layout's own buffers into the west
   block. The legalizer then places the new cells with every unchanged cell of the start locked.
6. Repairs act only where the change left a miss: buffers for slew and length on the new nets, then threshold swaps
   and sizes without SLVT and without moving a start cell, then hold.
7. The nets of every new, resized, moved or removed cell lose their wires and are routed again, fill goes back, and
   the stage writes the change list (``build/eme_top/revd/changes.txt``) and the netlist for the equivalence check.
8. ``make lec-revd-eme_top`` proves the round's netlist equal to revision D's RTL.

Changes
-------

The figures are the round's own report (``build/eme_top/revd/reports/eco.summary``) and change list. Revision A's
column is timed on the sign-off's extraction of revision A's top, and revision D's on the flow's extraction of the
round's own routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision D round
   * - Endpoints whose function changed
     - 1 (``u_samples.ready``)
   * - Cells added for the new cone
     - 10, joined to 12 nets of revision A's netlist and to 11 register outputs and ports
   * - Cells removed
     - 11 (the cone's old gate and ten buffers that fed only it)
   * - Buffers added by repair on the new and touched nets
     - 89
   * - Cells resized or swapped to another threshold
     - 12, none to SLVT
   * - Start cells moved
     - 2 (resized inverters, one site and one row)
   * - Moved or removed against the placed cells
     - 13 of 40,587 (0.03%)
   * - Nets routed again
     - 142, 0 router violations
   * - Registers added, scan chains, clock tree
     - none, unchanged, unchanged (1,200 cells)

.. list-table::
   :header-rows: 1

   * - Slack
     - Revision A
     - Revision D
   * - Setup, slow corner
     - +58.6 ps
     - +47.8 ps (a sample input to ``u_samples.ready``)
   * - Hold, fast corner
     - +8.3 ps
     - +8.8 ps

The first placement of the new cells, at the centre of everything they connect to, put the cone's cells midway along
the strip between the east lanes' mark bits and the west block, and the repair's buffers on those wires left the path
from ``smp_tdata[255]`` to ``u_samples.ready`` at -572.5 ps. Starting each cell at its sinks, where the layout's own
buffered mark wires end, gave the figures above.

Run again into another folder, the round gave the same DEF (sha256 2db2a4fb...), and its netlist is proved equivalent
to revision D's RTL (``make lec-revd-eme_top``, 2 minutes in the equivalence checker).

A first version of the change also dropped a swap round with a slot of W or more (design review, D3). That check alters
the next state of 49 registers of the decoder, the receive FIFO's read pointer and the round control, and 65,536
random patterns found all but ``u_receive_fifo.read_gray[2]``, whose cone differs only in rare states. The round then
lacked that cone, and its equivalence proof ended inconclusive after 1,235 s. The slot check was left out, so that the
change is the guard alone.

Tests of the old behaviour
--------------------------

The checks of the locked testbench that revision D makes wrong are changed only in revision D's copy
(``eco/revision_d_bench.patch``). The new tests are listed in the verification plan (section Revision D's testbench).

.. list-table::
   :header-rows: 1

   * - Check
     - In revision D
     - Reason
   * - ``smp_tready`` low only in reset and at a boundary
     - also low while the guard can hold: from 16 cycles after a boundary, while a packet may be pending, until a committed round has surely passed lane 7
     - Marks in revision D
   * - Boundary withheld for at least one cycle
     - withheld exactly one cycle
     - a marked beat is taken only once every lane holds the round's record
   * - The front end marks 30 cycles after a round's last beat
     - at the earliest point of rules 1 to 3, and every such mark must take its boundary; ``+mark_delay=N`` gives the old delay
     - rules 1 to 3
   * - A marked beat in the cycles after a core reset is not judged
     - it must be ignored and counted
     - a transfer in the first cycle after a reset is handled as usual
   * - ``rx_cut_packets`` counts a packet cut by the core reset
     - not when ``rst_state_n`` is low too
     - the state reset clears the receive framing
   * - ``configure_all`` takes the new configuration two cycles after its packet
     - waits until no label is in flight
     - a label in between may use either configuration, and revision D's slower stream moved one into that window

