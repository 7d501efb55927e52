Revision E round
================

Revision E closes two faults that revisions A to D share (design review, D3 and D8). The decoder now drops a swap
round whose slot is W or more, and the top's logic sees each reset only through its registered copy, so that no
register samples a signal that a reset port changes between clock edges (Interface specification, sections State
stream and Resets in revision E). It is revision D with one more patch, made as a second functional round on revision
D's routed top at 770 MHz, with revision A's lanes, which the change does not reach.

RTL
---

``eco/revision_e.patch`` applies after ``eco/revision_d.patch`` to copies of six of the top's files, which make writes
into ``build/reve/rtl`` together with a filelist that takes the other files from ``rtl/``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eme_packet_decoder.sv``
     - A swap header is a round only if its slot is below ``RESIDENT_WELLS``, so that any other takes the bad-packet
       branch. The FIFO's head is gated by the registered ``decoder_rst_n``, and the ``core_fifo_running`` input goes
   * - ``eme_sample_control.sv``
     - ``smp_tready`` is ``ready`` gated by the registered ``core_rst_n``, ``ready`` rests at 1 in reset, and the
       ``core_running`` input goes
   * - ``eme_state_receive.sv``
     - ``st_in_tready`` is ``ready`` gated by the registered ``state_any_rst_n``, ``ready`` rests at 1 in reset, and
       the ``state_fifo_running`` input goes
   * - ``eme_state_transmit.sv``
     - The outbound FIFO is read under the registered ``state_any_rst_n`` alone, and the ``state_fifo_running`` input
       goes
   * - ``eme_reset_control.sv``
     - The model stages at each lane's pins take the lanes' registered reset through two plain stages with no
       asynchronous clear. ``core_running``, ``core_fifo_running`` and ``state_fifo_running`` are no longer outputs
   * - ``eme_top.sv``
     - The connections of the removed ports go

No register is added, so the scan chains and the clock tree's sinks are revision D's, which are revision A's.

Design files
------------

``designs/eme_top_reve.json`` differs from ``designs/eme_top_revd.json`` only in the six files, which it takes from
``build/reve/rtl``, and in its testbench, ``build/reve/tb``, the locked testbench with ``eco/revision_d_bench.patch``
and ``eco/revision_e_bench.patch``.

Round
-----

``make eco-reve-eme_top`` runs revision D's round script on revision D's routed top. The change is found and checked
in these steps.

1. Revision E's RTL is synthesized with revision A's script and settings (``make synth-reve``), which keeps every
   register's name, so that each pairs with its twin in revision D's layout.
2. The start is revision D's routed netlist, timed on the sign-off's extraction of revision D's top (``signoff run
   --only parasitics`` into a folder of its own), not a synthesized netlist.
3. ``eco/revision_e.rewire`` names, from the RTL difference, the registered reset that holds each function of the
   release synchronizers that the logic may read. ``flow/lib/eco_cones.py`` computes the truth table over every
   value of the four synchronizer outputs of each net in revision D's netlist that only they drive, and moves each pin
   of other logic that reads such a net to the registered reset, or its inverted copy, with the same table. The
   registered resets themselves keep their inputs. Every register input that the reset-domain check finds on
   revision D's synthesized top must have a moved pin in its cone, or the stage fails, and the report lists any other
   endpoint that has one.
4. Random patterns then compare the rewired start with revision E's synthesis endpoint by endpoint, as in revision D's
   round, and the cones that still differ are grafted, the slot check's among them. A model stage that revision E's
   synthesis builds without an asynchronous clear keeps its cell, with the clear tied to the level at which the
   preset already rests.
5. ``make lec-reve-eme_top`` proves the round's netlist equal to revision E's RTL.

Changes
-------

The figures are the round's own report (``build/eme_top/reve/reports/eco.summary`` and ``cones.txt``) and change
list, at commit 8ff200d. Revision D's column is timed on the sign-off's extraction of revision D's top, and revision
E's on the flow's extraction of the round's own routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision E round
   * - Pins moved to a registered reset
     - 7, reaching all 852 register inputs that the reset-domain check names on revision D's synthesized top, and the
       two ``tready`` ports
   * - Endpoints whose function still differed, grafted
     - 60: the decoder's state, header and counter registers and the receive FIFO's read pointer (the slot check),
       the round control's chain lane and last bits, both ``ready`` registers and the eight model stages' inputs
   * - Cells added for the grafted cones
     - 120, joined at 136 leaves: nets of revision D's netlist, register outputs and ports
   * - Asynchronous pins tied to rest
     - 16, the clears of the model stages
   * - Cells removed
     - 167, the old cones' gates and the buffers of ``rst_core_n`` to the model stages and of the synchronizer
       outputs that no longer have loads
   * - Buffers added by repair on the new and touched nets
     - 58
   * - Cells resized or swapped to another threshold
     - 11, none to SLVT
   * - Start cells moved
     - 1 (a resized inverter)
   * - Moved or removed against the placed cells
     - 168 of 40,675 (0.41%)
   * - Placed cells
     - 40,686 (40,675 + 120 + 58 - 167)
   * - Nets routed again
     - 386, 0 router violations
   * - Registers added, scan chains, clock tree
     - none, unchanged, unchanged (1,200 cells)

.. list-table::
   :header-rows: 1

   * - Slack
     - Revision D
     - Revision E
   * - Setup, slow corner
     - +58.6 ps
     - +47.6 ps (a sample input port path)
   * - Hold, fast corner
     - +8.3 ps
     - +8.8 ps

The first round took the core release itself into the model stages, as the review proposed. The release
synchronizer sits in the west block, and its path to the model stages at the lanes' south pins crossed the strip
through 37 repair buffers and left 3.5 ps of setup slack. The model stages now take the lanes' registered reset,
which already reaches every lane in time, and the worst internal path is +56.4 ps. That first netlist was proved
equivalent to its RTL as well.

Run again into another folder, the round gave the same cone list and the same DEF (sha256 51600cab...), and its
netlist is proved equivalent to revision E's RTL (``make lec-reve-eme_top``, 2.5 minutes in the equivalence
checker). Revision D's round, rerun with the changed cone finder and round procedures, still gives its DEF
(2db2a4fb...).

Compared with revision D's first attempt at the slot check, the change is found in two ways. The reset part is
found from the RTL difference, by truth tables over every value of the synchronizer outputs, and the named register
inputs check it. The slot check's cones are found by 262,144 random patterns, among them ``read_gray[2]``, which
revision D's 65,536 patterns missed, and the equivalence proof then concluded.

The top's whole sign-off on this round gave SIGNOFF PASS (run 043), with setup +60.0 ps and hold +7.35 ps on the
sign-off's own extraction, and its frozen check counted the same 168 moved or removed cells.
