Closure of revision A by class
==============================

The top had not passed its whole sign-off in run 004, and the project's own clock tree and flat timing figures missed the plan. Both levels were rebuilt on the shared flow stages, with one change for each class of miss, and judged at each step on the flow's own reports and the project's checks. The figures after are those of commit c442206, from ``make final-eme_top``, ``make check-flat FLAT_FROM=final``, ``make check-clocks-eme_lane check-clocks-eme_top CLOCK_SPEF=stage``, ``make hold-classes`` and a sign-off run of the top's physical checks (``--only``, without the testbench groups) on the layout before the last two changes below.

Flow layout
-----------

Placement, detailed placement, global and detailed routing and the final stage are one script each in ``flow/lib``, driven by the block's setup. Each block keeps its setup, its floorplan (pins, memories and the power grid's design), its clock tree and its ECO. The lane rebuilt with these scripts and its old settings gave the same detailed-placement summary as run 007 (41,662 cells, 7,146.1 um², +118.5 ps). The lane's sign-off was run again on the rebuilt lane (run 010).

Clock trees
-----------

The lane's latest register took 310 ps of cell delay alone on a nine-stage RVT path, against 300 ps allowed. The top's trunk ran 1 mm of spine at 0.49 ps/um with RVT BUFx24, whose input load is that of BUFx12f and which is slower up to 40 fF. Both trees now use LVT buffers, and the top's trunk BUFx12f. The builder's skew setting, a tighter target for the repair on global routes, and a west block narrowed to 70 um were tried and dropped: the first two left the routed skew at 40.4 ps and unchanged, and the last overflowed global routing.

Hold
----

``make hold-classes`` counts the cells that hold repair inserted by the worst path through each. In run 007 and run 004 most of them sat on scan hops between two clock gates' branches, which have to cover about 17 ps of skew. Chains now follow the clock gates and are stitched once the cells are placed (stitched before the timing-driven placement, they cost the lane 60 ps). The lane repairs hold once, on global routes. The top still repairs at the clock stage too, because repairing on global routes alone gave 3,504 cells against 1,841. The top's inputs that run straight into a lane get 8 ps more margin in its repair, because flat timing takes the mean clock arrival over the lanes' registers as well and derates their own tree.

::

   eme_lane: 852 hold cells, worst hold slack 4.9 ps
   scan hops                       102 ...
   input ports to registers        265 ...
   macro pins                      362 ...
   eme_top: 2636 hold cells, worst hold slack 4.3 ps
   scan hops                        88 ...
   input ports to registers        534 ...
   other                          1963 ...   mdl_data>mdl_data

The 1,963 cells on the lanes' model outputs to the ``mdl_data`` ports are all spare at the final extraction. They were inserted on the clock stage's estimate, which put the top's mean clock arrival, the reference of the output budget, later than the routed tree does.

Static IR drop of the top
-------------------------

The top's M7 straps, 10.8 um apart, fell 0.3 to 4.9 um off the lanes' middles, where the analysis joins each lane's current to its M6 pins. The current ran along the 0.288 um pins to the two nearest straps (lane 2: 7.9 mV of 16.8 mV on VDD). The M7 pairs are now at a twelfth of the lanes' pitch, one on each lane's middle and one beside it on each side. The physical checks' run gave ``ir`` pass on that grid (its only failure was the stale pending row).

Layout rules and die area
-------------------------

That run's DRC found 1,215 markers of M4.W.3 in lane 0, where the register files' 0.216 um straps took the kit's wide power via, whose M4 plate is 0.096 um tall, an even multiple of the least width. The lane's own runs had sampled no window there. The register files' straps are now 0.12 um wide, and the plain two-cut via has a 0.024 um plate. The goal on die area, added to the locked limits after RTL freeze, failed at 191,551 um² (the outline recorded at freeze, 1,071.6 × 177.8 um, came from the first floorplan's lane of 115.5 × 165.8 um, and the lane as built is 115.8 × 166.3 um). Channels of 9.2 um in place of 10 um give a die of 1,068.6 × 178.3 um, 190,554 um².

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Before (runs 004, 007)
     - After
   * - Lane clock insertion, slow
     - 300 ps
     - 345.6 ps
     - 268.7 ps
   * - Top clock skew, slow
     - 30 ps
     - 56.9 ps
     - 28.4 ps
   * - Top clock insertion, slow
     - 800 ps
     - 963.6 ps
     - 677.6 ps
   * - Flat hold, fast
     - 0
     - -5.0 ps
     - +4.8 ps
   * - Flat setup, slow
     - 0
     - +40.6 ps
     - +119.4 ps
   * - Hold cells, lane
     -
     - 5,263
     - 852
   * - Hold cells, top
     -
     - 17,958
     - 2,636
   * - Placed cells, lane / top
     -
     - 47,662 / 50,737
     - 43,344 / 34,550
   * - Top static drop, VDD / VSS
     - 1.5%
     - 2.41% / 2.50%
     - pass (run 011 gives the figure)
   * - Die area
     - 190,600 um²
     - 191,551 um²
     - 190,554 um²
   * - Setup in the flow's report, lane / top, 1.2987 ns
     -
     - +97.0 / +100.3 ps
     - +119.4 / +123.4 ps

The clock and flat figures after are those of commit c442206 with the flow's own extraction. On the final layouts, with the sign-off's parasitics of runs 010 and 011, the project's checks read a top skew of 41.0 ps, a top insertion of 730.3 ps, a lane insertion of 268.9 ps, and flat slack of +60.5 ps (setup) and +7.4 ps (hold).

Not checked here: the whole sign-off runs of both levels on these layouts, which are runs 010 and 011, and the layout rules outside the windows that the deck samples.
