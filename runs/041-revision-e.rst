Run 041: revision E's round and its partial sign-off
====================================================

Revision E checks a swap round's slot and takes every reset only through its registered copy (Interface
specification, sections State stream and Resets in revision E). Its round ran on revision D's routed top at commit
8ff200d (``make eco-reve-eme_top``), and ``signoff run signoff/eme_top_reve.toml`` ran on it with ``--only``
``lock,frozen,size,structure,design,equiv,crossings,placement,parasitics,corners,slack,electrical,exceptions,clocks,``
``constrained,sdc,routing,goals`` into a folder of its own, while the release run of release 1.3 held the machine's
whole sign-off. The whole sign-off of revision E has not run.

Cause
-----

Revision D's review left the slot check (D3) and the synchronizer outputs that reach registers between clock edges
(D8) open. The reset-domain check (``make check-rdc-revd``) lists the second: 852 register inputs and 10 output ports
of revision D's synthesized top, in the decoder, the round control, the sample control, both FIFOs, the receive and
transmit sides and the model port.

::

   reset domains: FAIL, 862 register inputs or output ports reached by an asynchronously cleared net, 5 reset stages,
   12 synchronizer stages
     \u_rounds.credit: 24 inputs <- \u_reset.u_core_state_sync.q, \u_reset.u_core_sync.q (rst_core_n, rst_state_n)
     \u_receive.in_packet: 1 inputs <- \u_reset.u_state_core_sync.q, \u_reset.u_state_sync.q (rst_core_n, rst_state_n)

The first round took the core release into the model stages at each lane's model pins. Its worst path ran from the
release synchronizer in the west block through 37 repair buffers to ``u_reset.g_model[0].u_sync.first`` with 3.5 ps
of setup slack. The model stages were given the lanes' registered reset instead, which reaches every lane in time.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - First round
     - Round of 8ff200d
   * - Pins moved, cones grafted, cells added, removed, moved
     - 7, 60, 124, 168, 3
     - 7, 60, 120, 167, 1
   * - Setup, slow corner (round's report)
     - +3.5 ps
     - +47.6 ps
   * - Hold, fast corner (round's report)
     - +8.9 ps
     - +8.8 ps
   * - Equivalence with its RTL
     - proved
     - proved in 2.5 minutes
   * - DEF (sha256)
     - 755741ce...
     - 51600cab..., the same on a second run

Lines of the partial sign-off, on the round of 8ff200d::

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  frozen       7 of 7 items passed, 245 s
           note: placement: frozen.except allows 168 changes
   PASS  slack        42 of 42 items passed, 478 s
   figures: ... setup_slack_ns=0.05997 hold_slack_ns=0.00735 ... moved_pct=0.41303

It failed ``design`` and ``goals`` only for want of revision E's testbench, which had not landed: the design's
bench files did not exist, and the well-frame goal had no workload figure. The frozen check counted 178 cells added,
167 removed, 11 resized, 1 moved and 564 nets routed again, against 40,686 placed cells.

The project's checks on the same layout, with the partial run's parasitics: the reset-domain check passes on revision
E's synthesized and routed netlists (0 inputs, 5 registered resets, 4 second synchronizer stages), scan shift returns
the pattern through all 74 chains, the four-state reset check passes on the RTL and the routed netlist, flat timing
gives setup +60.4 ps and hold +7.7 ps, SLVT is 0% with 23.2% utilization, and the top's clock skew is 41.6 ps with
the lanes' clock pins 41.3 ps apart, revision A's tree and miss.

Not run
-------

The testbench's, coverage, mutant, gate-level, power, drop, DRC and LVS checks did not run in this run. The whole
sign-off followed once release 1.3's run had stopped (runs 042 and 043).
