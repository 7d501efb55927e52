Revision B rounds
=================

Revision B raises ``clk_core`` from 770 MHz (1.2987 ns) to 800 MHz (1.25 ns) by timing ECO on revision A's routed
databases. Revision C is the same round at 900 MHz (``eco/revision_c.rst``). The RTL, floorplan, pins, memories, clock tree and every other target stay as they are. The lane takes one
round, which serves all eight of its instances, and the top takes its own round on the views of the lane round.

Each round is a flow stage, ``flow/<level>/eco.tcl``, with shared procedures in ``flow/lib/eco.tcl``. It reads
``build/<level>/final.odb`` and its parasitics, which it never writes, and puts everything it makes under
``build/<level>/revb``: ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``, the netlist for the
equivalence check (``final.check.v``), the change list (``changes.txt``), the log and the reports.

Constraints
-----------

Revision B's functional constraints are ``constraints/eme_lane_revb.func.sdc`` and ``constraints/eme_top_revb.func.sdc``.
Each sets the core period to 1,250 ps and sources revision A's file. The top's file also restates the bounds that
revision A writes as numbers of its own period: the clock crossings are held to one core period (1,250 ps) and the
reset release to two (2,500 ps). Shift mode is unchanged and reads revision A's files.

Steps of a round
----------------

1. Revision A's database and parasitics are read and timed at 1.25 ns. The worst setup slack at the slow corner is
   reported for each class of path (see below), with the worst path of each class.
2. Fill is removed, and every cell of the clock tree (buffers, inverters and clock gates from each clock port down to
   the registers and memories) is marked dont_touch.
3. Setup is repaired in place to a margin of 10 ps (25 ps at the top), first by threshold swaps alone and then by
   sizing, with buffers only where these do not reach. No pin is swapped, no gate is cloned, no cell is removed and no unchanged
   cell moves. The hold cells may be sized too, so that hold delay that a path no longer needs can shrink.
4. Hold is repaired where an endpoint misses it outright. Each endpoint that is still under the hold margin of the
   level's setup gets one delay cell in front of it, the smallest that reaches the margin without breaking setup.
5. Unchanged cells are locked while the new and resized cells are legalized.
6. The wires of every net on a new, resized or moved cell, and of the nets that a removed cell was on, are taken off.
   The incremental global route is closed and the detailed router routes those nets. Where the router stops on a pin
   that it finds no access to, that pin's net is routed again too.
7. Fill is placed again, and the router's check and the antenna check are run.
8. The database is written and extracted, the classes are reported again, and the change list is written.
9. The stage fails if more than 3% of the placed cells moved or were removed, if more than 25% of the cells are SLVT,
   or if any cell of the clock tree changed its master or place.

The kit's SLVT cells are not read, so a round swaps only between RVT and LVT, and the SLVT share stays at 0%. A removed
cell would count as moved, but setup repair is told to remove none.

Path classes
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - port
     - from an input port or to an output port, other than the chains
   * - chain
     - at the lane, from or to the ``chn_`` and ``ret_`` ports; at the top, from one lane to the next
   * - memory
     - from or to a memory (lane only)
   * - lane
     - between a lane and a register of the top (top only)
   * - internal
     - between registers of the level

Change list
-----------

The first lines of ``changes.txt`` name the stage, the start and the thread count. Each further line is one change:

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields after the kind and the class
   * - ``resize``
     - instance, old master, new master
   * - ``revt``
     - instance, old master, new master of the same function and size in another flavour
   * - ``insert``
     - new instance, its master, the net it splits, and the pins that it now drives
   * - ``remove``
     - instance, its master
   * - ``move``
     - instance, its master in revision A

The class is ``setup:`` or ``hold:`` followed by the class of the worst path through the changed cell, late at the
slow corner for setup and early at the fast corner for hold. An inserted delay cell serves hold, and every other change
serves setup.

The list is written by the stage, not applied from a committed file. Revision A's databases are rebuilt whenever its
flow changes, and its repair cells then get new names, so a committed list of instance names would stop applying to
them. The repairs are repeatable at a fixed thread count, which ``flow/eco.mk`` holds at 4 whatever ``THREADS`` says.
Two runs of the top round on the same start gave the same change list and the same DEF.

Running the rounds
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-revb-eme_lane`` (or ``eco-eme_lane``)
     - lane round, its stream, and its views at 1.25 ns for the top (one session for each corner)
   * - ``make eco-revb-eme_top`` (or ``eco-eme_top``)
     - top round on the lane round's views, and its stream with the lane round's stream
   * - ``make lec-revb-eme_lane``, ``make lec-revb-eme_top``
     - equivalence of the round's netlist with the RTL; the top compares its lanes at their pins
   * - ``signoff run signoff/eme_lane_revb.toml``, then ``signoff/eme_top_revb.toml``
     - sign-off of each round, under its own name

``REVA_<level>`` and ``REVB_<level>`` move the start and the round's folder, for a run on copies of the databases. The
sign-off configurations take the same folders as ``-D reva=...``, ``-D revb=...``, and for the top ``-D lane=...`` and
``-D lane_signoff=...``.

The sign-off configurations include revision A's locked limits. Their ``[frozen]`` table starts from revision A's
``final.def`` and keeps logic, pins, outline and the clock tree. Their own goals are a period of at most 1.25 ns and a
moved share (``moved_pct``, moved and removed cells over revision A's placed cells) of at most 3%.

A round that finds nothing to change writes a layout equal to its start. The frozen check refuses such a start as the
final layout itself, and ``moved_pct`` then has no figures.

Rounds on the signed-off layouts
--------------------------------

On revision A's layouts of runs 010 and 011 neither round found anything to change. Both levels meet 1.25 ns as built, and hold at every endpoint is above the level's margin, so the change lists hold only their header lines and each round's database, DEF, netlist and SPEF equal revision A's byte for byte.

::

   eme_lane  revision B, slow corner: setup wns 70.9 ps, hold wns 14.1 ps
             revision B, fast corner: hold wns 5.7 ps
             moved or removed: 0 against 43364 placed cells, 0.00%; SLVT 0.00%; clock tree unchanged, 510 cells
   eme_top   revision B, slow corner: setup wns 47.8 ps, hold wns 39.4 ps
             revision B, fast corner: hold wns 8.8 ps
             moved or removed: 0 against 40587 placed cells, 0.00%; SLVT 0.00%; clock tree unchanged, 1200 cells

Both netlists were proved equal to the RTL (``make lec-revb-eme_lane lec-revb-eme_top``). The sign-off's frozen check stops on a layout equal to its start, so ``signoff/pending`` lists it, and the moved share that depends on it, under ``tool:`` rows, with the rounds' own counts standing in. Revision B therefore differs from revision A in its constraints and in the views written from them, and not in its layout.

Development runs
----------------

The rounds were run on copies of the lane of sign-off run 007 and the top of run 004 in ``build/revb-dev``, with
``make eco-eme_lane eco-eme_top REVA_eme_lane=build/revb-dev/eme_lane REVB_eme_lane=build/revb-dev/eme_lane/revb
REVA_eme_top=build/revb-dev/eme_top REVB_eme_top=build/revb-dev/eme_top/revb``. The top of run 004 was routed on an
earlier lane, and here it is timed with the views of the lane round. The figures are the rounds' own reports, with
the flow's extraction at the slow corner for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Revision A at 1.25 ns (ps)
     - Revision B (ps)
   * - lane
     - port
     - +105.3
     - +105.3
   * - lane
     - chain
     - +92.3
     - +92.3
   * - lane
     - memory
     - +115.9
     - +115.9
   * - lane
     - internal
     - +48.3
     - +48.3
   * - lane
     - hold
     - +7.7
     - +7.7
   * - top
     - port
     - -25.3, 104 endpoints failing
     - +8.8
   * - top
     - chain
     - over +150
     - over +150
   * - top
     - lane
     - +79.5
     - +79.5
   * - top
     - internal
     - +35.4
     - +35.4
   * - top
     - hold
     - +3.1
     - +5.9

The lane meets 1.25 ns as revision A left it, and its round changed nothing. The top's failing paths ran from the
lanes' model registers to ``mdl_data``, through up to four hold cells that revision A's repair had put on each bit.
With the lane's current views those paths had up to 118.7 ps of hold slack at the fast corner. The top's round shrank
205 of those hold cells (to ``HB1xp67``, nine to ``BUFx2``) and moved 38 output buffers to LVT, all for port paths,
and put a delay cell in front of ``u_lane_0/lbl_data[4]`` and ``u_lane_1/lbl_data[4]`` for hold. No cell moved, no
cell is SLVT, and the clock tree is unchanged at both levels. Both rounds' netlists were proved equal to the RTL of the
last commit by ``make lec-revb-eme_lane lec-revb-eme_top``, with ``FILELIST_<level>`` pointed at a copy of that RTL.

Sign-off ran with ``--only lock,design,slack,sdc,frozen,equiv,rtl,placement,goals`` and the development folders given
by ``-D``, under ``build/revb-dev/signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - lock, design, equiv, placement, sdc
     - pass
     - pass
   * - slack
     - pass, setup +56.0 ps, hold +6.7 ps
     - pass, setup +51.6 ps, hold +2.3 ps
   * - rtl
     - pass, 100 of 35,148 points by random cycles
     - fail, against RTL of the top edited after the last commit
   * - frozen
     - error, the final layout equals its start
     - pass, 243 cells resized, 2 added, none moved
   * - goals
     - ``period_ns`` 1.25 passes, ``moved_pct`` has no figures
     - ``period_ns`` 1.25 and ``moved_pct`` 0 pass; ``die_area_um2`` of revision A's top fails, and the workload's
       figure is not measured without the testbench

The lane's configuration was also run on a round with a setup margin of 60 ps in place of 10, which resized 8 cells
and moved 3. Its frozen check passed and ``moved_pct`` read 0.006%.

Each of the stage's three limits was seen to fail the stage on a copy of the lane round with a fault added after
extraction: 2,001 cells shifted by one site (3.93%), one clock buffer resized, and 15,001 cells swapped to SLVT
(31.5%).

Two problems were met while the rounds were set up. Hold repair given a positive margin padded endpoints that already
met it (1,226 delay cells at the lane and 4,193 at the top), so it now takes a margin just under zero and the endpoints
under the level's margin are mended one at a time. With the hold cells barred and no setup margin, setup repair left
the top at -1.2 ps. Whole sign-off runs, gate-level simulation, DRC and LVS of the rounds were not run.
