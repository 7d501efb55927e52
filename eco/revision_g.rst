Revisions G and H
=================

Revisions G and H mend three faults of the lane that the lanes of revisions A to F share (design review, G1 to G3).
Revision G is revision E's function with the mended lane at 770 MHz (1,298.7 ps), and revision H is revision F's
function with it at 900 MHz (1,111.1 ps). Revision G's top is revision E's routed top, whose DEF, netlist and
parasitics stay as they are, and revision H's top is a timing round on revision F's routed top
(``eco/revision_h.rst``). Each is streamed with its own revision's lanes. What the ports show is given in the
Interface specification, section Revisions G and H, and why the lane is laid out again in the design plan, section
Revisions G and H.

RTL
---

``eco/revision_g.patch`` applies to copies of four lane files, which make writes into ``build/revg/rtl`` together with
revision E's six changed top files and filelists for the top and the lane (``make rtl-revg``). The other files are
taken from ``rtl/``, and no file of the top changes.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``eme_label_intake.sv``
     - A write of an earlier swap of the same slot at stage 8 counts as a hit, as a label's write does, both for a swap
       that loads in that cycle (``load_hit_8``) and for an open record (``hit_8``), with the swap's fields as its
       field mask. A swap's write at stage 9 is marked for the outgoing register that the next swap will load
       (``preload_8``), which stays open for it. The new output ``preloaded_1`` is high when a swap reads in the cycle
       of an earlier swap's write to its slot
   * - ``eme_record_path.sv``
     - The outgoing record takes the label's update on the label's fields and the swap's new record on the other
       fields that the write covers. A swap with ``preloaded_1`` keeps what its outgoing register took at stage 9 in
       place of the record that it read
   * - ``eme_lane.sv``
     - ``preloaded_1`` is connected from the label intake to the record path
   * - ``eme_sample_ingest.sv``
     - The pair register answers a label only when its slot is even. With an odd bank count each bank buffer has a
       spare word (``g_two_words``): the older word is written first, forwarding checks both, and a word is lost only
       when both are held while the bank is read, or, as before, when a broken pair's word reaches the bank in the same
       cycle. With an even bank count the one-word buffer is as it was (``g_one_word``)

The patch adds one register, ``preloaded_1``. At W = 48 and 80 it also adds the spare words of the bank buffers.

Tests
-----

``eco/revision_g_bench.patch`` applies after revision D's and revision E's bench patches for revision G's testbench
(``build/revg/tb``), and after revision F's as well for revision H's (``build/revh/tb``). It adds the tests
``swap_merge``, ``pair_forward`` and ``group_order``, which the verification plan describes (section Revisions G and
H's testbench). Each of them names its own check's message in the verdict line, runs under a longer watchdog, and reads
every outgoing record as it arrives. The patch also corrects the reference model's sample store, which counted an
even slot's waiting sample as already written for its odd partner.

``make test-bench-revg`` and ``make test-bench-revh`` run every run of revisions E and F and the three tests on
revision G's RTL, and ``make check-bench-revg-unmended`` runs each test on revision E's RTL wherever its fault occurs
and requires it to fail with its own check's message.

Lanes
-----

Revision G's lane is a new run of the lane's flow, from synthesis to GDS and the timing views, on revision G's RTL
(``make final-revg-eme_lane``). It runs in a build folder of its own, ``build/revg/lane``, with the lane's scripts and
revision A's constraints (``constraints/eme_lane.func.sdc``). The floorplan keeps revision A's outline of 608 rows and
2,104 sites. ``flow/eco.mk`` passes them as ``CORE_ROWS`` and ``CORE_SITES`` (``OUTLINE_eme_lane``), which also enter
the floorplan stage's key, and ``flow/eme_lane/floorplan.tcl`` takes them in place of the rows and sites that it
derives from the cell area. The lane's LEF abstract then equals revision A's, and the top's floorplan and routing stand.

Revision H's lane is revision C's lane round run on revision G's routed lane (``make eco-revh-eme_lane``), in the same
build folder, into ``build/revg/lane/eme_lane/revc``. It takes revision C's constraints
(``constraints/eme_lane_revc.func.sdc``) and SLVT cells, and ``make lec-revh-eme_lane`` checks its netlist against
revision G's RTL.

Tops
----

``make final-revg-eme_top`` copies revision E's routed DEF and netlist into ``build/eme_top/revg`` and streams them with
revision G's lane GDS and LEF. Revision H's top is a timing round on revision F's routed top with revision H's lane
views (``make final-revh-eme_top``, into ``build/eme_top/revh``), described in ``eco/revision_h.rst``, and streamed
with revision H's lane and revision C's SLVT LEF and GDS.

Revision G's top is timed with revision E's functional constraints (``constraints/eme_top_reve.func.sdc``), which bound
the reset ports to 649.4 ps, and revision H's with revision F's (``constraints/eme_top_revf.func.sdc``, 555.6 ps). The
flat timing checks of both hold the five registered resets to 100 ps.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision G
     - Revision H
   * - Lane sign-off
     - ``signoff/eme_lane_revg.toml``: synthesized netlist, DEF and GDS from ``build/revg/lane/eme_lane``,
       ``constraints/eme_lane.func.sdc``, no ``[frozen]`` table, because the lane is a new layout
     - ``signoff/eme_lane_revh.toml``: revision G's synthesized netlist, DEF and GDS from
       ``build/revg/lane/eme_lane/revc``, ``constraints/eme_lane_revc.func.sdc``, frozen on revision G's lane (logic,
       pins, outline, clock tree), period at most 1.1111 ns and at most 3% moved
   * - Top sign-off
     - ``signoff/eme_top_revg.toml``: revision E's DEF and synthesized netlist, revision G's stream,
       ``constraints/eme_top_reve.func.sdc``, revision E's ``[frozen]`` table on revision D's top, revision G's lanes
     - ``signoff/eme_top_revh.toml``: revision H's round's DEF, revision E's synthesized netlist, revision H's stream,
       ``constraints/eme_top_revf.func.sdc``, frozen on revision E's top as revision F is, revision H's lanes
   * - Design files
     - ``designs/eme_lane_revg.json`` and ``designs/eme_top_revg.json``
     - ``designs/eme_lane_revh.json`` and ``designs/eme_top_revh.json``
   * - RTL and testbench
     - ``build/revg/rtl``, ``build/revg/tb``
     - ``build/revg/rtl``, ``build/revh/tb``
   * - Bench runs in the sign-off
     - revision E's twelve without ``swaps`` at latency 16, ``hazards`` at latency 16 with seed 2 and ``marks`` at
       latency 9 with seed 3, and the three new tests
     - revision F's twelve without the same three, and the three new tests

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make rtl-revg``
     - writes revision G's RTL into ``build/revg/rtl``
   * - ``make final-revg-eme_lane``
     - revision G's lane, from synthesis to GDS and its timing views
   * - ``make eco-revh-eme_lane``, ``lec-revh-eme_lane``
     - revision H's lane round and the check of its netlist against revision G's RTL
   * - ``make final-revg-eme_top``
     - revision G's top stream with its lanes
   * - ``make final-revh-eme_top``, ``lec-revh-eme_top``
     - revision H's top round and stream, and the check of its netlist against revision E's RTL
   * - ``make test-bench-revg``, ``test-bench-revh``, ``check-bench-revg-unmended``
     - the testbench runs of both revisions, and the new tests on revision E's RTL
   * - ``make check-flat-revg``, ``check-flat-revh``
     - flat timing across both levels on the sign-off's netlists and parasitics, with the five registered resets held
       to 100 ps
   * - ``make check-scan-revg-eme_lane``, ``check-vt-revg-eme_lane``, ``check-clocks-revg-eme_lane``
     - scan shift through the lane's chains, its cells and thresholds, and its clock tree
   * - ``make check-scan-revg-eme_top``, ``check-vt-revg``, ``check-clocks-revg-eme_top``,
       ``check-reset-netlist-revg``
     - scan shift through every chain of the top with its lanes, the top's cells and thresholds, its clock tree, and
       the four-state reset check on the netlists
   * - the same with ``revh``
     - the same checks on revision H
   * - ``signoff run signoff/eme_lane_revg.toml``, and the same for ``eme_top_revg``, ``eme_lane_revh`` and
       ``eme_top_revh``
     - the sign-off of each level

Runs
----

The run record holds the sign-off figures of revisions G and H.
