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
     - A new input ``round_pending`` and the guard on the next state of ``ready``: while a round is pending, no
       committed round waits and the spacing allows a boundary, a beat is taken only after it was seen offered without
       a last mark with ``smp_tready`` low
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
   equivalent to revision D's RTL afterwards, so a cone that they missed fails that proof.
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
