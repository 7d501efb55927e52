Lane size against the resident wells
====================================

The lane was synthesized at ``RESIDENT_WELLS`` = 48, 64 and 96 to decide the value of W against the required size of about 206,000 placed cells and 80 macros. Each run used the project's synthesis step on the RTL of commit 056f246, with a copy of the file list and of ``eme_pkg.sv`` in its own build folder, one thread each and side by side::

   make B=build/sizing/w48 FILELIST_eme_lane=build/sizing/w48/eme_lane.f THREADS=1 synth-eme_lane

No layout was run. The netlist at W = 64 is the same file as run 007's synthesized netlist (equal SHA-256), so its figures are those of the signed-off lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - W = 48
     - W = 64
     - W = 96
   * - Cells, macros aside
     - 35,398
     - 37,478
     - 41,573
   * - Registers
     - 10,684
     - 11,043
     - 11,763
   * - Cell area before scan, macros aside
     - 5,685 um²
     - 5,950 um²
     - 6,497 um²
   * - ``fakeram_256x64``
     - 3
     - 4
     - 6
   * - ``fakeregfile_64x64``
     - 6
     - 6
     - 12
   * - Macro area
     - 3,440 um²
     - 4,128 um²
     - 6,880 um²
   * - Worst slack, ideal clocks, before repair
     - -112.3 ps
     - -125.0 ps
     - -287.2 ps
   * - Spare at 1.2987 ns by the layout estimate
     - 0 ps
     - 4 ps
     - 1 ps

The lane grows by 130 cells a well from 48 to 64 and by 128 from 64 to 96, so about 8,300 of its 37,478 cells follow W. The worst path before repair at W = 48 and 64 is in the update datapath's square and gain products. At W = 96 it runs from the label intake's swap slot through a select that drives 74 loads into ``stage_slot``, and the layout estimate still meets the clock.

At W = 48 and 96 synthesis warned that reads of the per-slot and per-pair tables (``slot_frame``, ``slot_full``, ``slot_residency``, ``slot_base``, ``slot_new_well``, ``pair_index``) and of ``bank_data`` can pass the end of an array that is not a power of two long. The slot reads take the registered slice slot, which is out of range only when ``take_valid`` is low, and the bank index is a pair number modulo the bank count. At W = 96 it also warned that the moment store's group select register has no reset, so in a run from power-up the netlist's read data can be unknown until the first read. No simulation was run at either value to show that these unknowns never reach a used result.

W stays 64. With the top's 24,091 cells, the chip synthesizes to 307,275, 323,915 and 356,675 cells and places about 410,900, 432,033 and 473,700 (the values at 48 and 96 scaled by run 007's ratio of placed to synthesized cells, 1.27). Every value places about twice the required cells, while the macro count is 72, 80 and 144 and meets the requirement only at W = 64. The reasoning is given in the Design plan, section Memories.

The revision B move budget was counted on the routed databases, read by the router in a script session and matched by the DEF. The lane's ``final.def`` and the top's are the inputs that the sign-off reports of runs 007 and 004 name (equal SHA-256).

.. list-table::
   :header-rows: 1

   * - Instances
     - ``eme_lane``, run 007
     - ``eme_top``, run 004
   * - Standard cells
     - 47,662
     - 50,737
   * - Macros or lanes
     - 10
     - 8
   * - Tap cells
     - 3,195
     - 12,717
   * - Fill cells
     - 198,756
     - 836,124
   * - All
     - 249,623
     - 899,586
   * - 3% of cells and macros or lanes
     - 1,430
     - 1,522

The sign-off report of run 007 gives 47,662 placed cells, as does this count. The runs table gives 47,665 for runs 005 to 007, which is run 003's figure on the layout before the register files' straps.

Not checked: layout at W = 48 or 96, so their placed counts are estimates. Simulation at W = 48 and 96. Synthesis of the top at those values, which is not needed because the top does not use W. The cells by module in the Design plan come from a synthesis with the hierarchy kept, which gives 868 more lane cells than the flat run.
