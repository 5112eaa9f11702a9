First full pass to GDS
======================

This run took the design from the floorplan to a routed, filled layout and a
GDS, and ran signoff whole on it in both modes. Timing is at SS in ``func``
unless a line says otherwise. The placement and the tree were redone three
times on the way, for the causes below.

Scan enable
-----------

The clock-tree trial found ``scan_en`` driving its 5,943 pins without a
buffer, because repair leaves a net under case analysis alone. The flow now
reads the functional constraints with the enable free, so repair builds its
tree and hold repair sees the shift paths. Left fully timed, the enable then
set the design's worst slack (-39 ps, a chain of 13 buffers) and pulled the
timing-driven placer, so its late arrival counts from the mean clock arrival
in the flow, global placement holds it at 0, and from the tree on only its
hold paths are timed. Sign-off holds it constant in both modes and times no
path from it.

Placement
---------

Global routing of the tree stage's database overflowed heavily (252,943
overflow after three extra iterations, M2 at 103%, 1,308 mm of wire against
702 mm in an earlier trial). The cause was in placement, not in the router.
The timing-driven placer diverged at its second repair pass and reverted to
a snapshot at overflow 0.19, and legalisation then lengthened the wiring from
474 to 770 mm. A density map of the placed database showed the
register-file fence with its centre at 5 to 25% and its corners at 80 to 90%.

Two changes fixed it. Routability-driven placement ends at the same overflow
but legalises with 5% more wiring instead of 62%. The legaliser at the end of
placement had been given every foreign cell inside the fence as a member of
the fence's group (27 repair buffers), and with them it emptied the fence's
centre again (+48% wiring), so that stage now adds only the cells that carry
the register file's name.

.. list-table::
   :header-rows: 1

   * - Placement
     - Wiring after legalisation (mm)
     - Fence centre density
     - Global route overflow (3 extra iterations)
   * - timing-driven
     - 770
     - 5 to 25%
     - 252,943 (after the tree)
   * - routability-driven, full fence legalisation
     - 755
     - 6 to 25%
     - not routed
   * - routability-driven, fence by name (committed)
     - 515
     - 34 to 52%
     - 1,467 (before the tree)

A smaller fence (20% of the core instead of 27.7%) was also tried, to give
the multiply-adds room east of it. It needed the north-channel soft
blockages taken out, because the placer counts every blockage of the core
against the fence (GPL-0301 at 136%), and it diverged the same way and
legalised with 51% more wiring, so it was not kept.

Placement WNS is +4.9 ps with the enable held at 0 (the stage report reads
-125.8 ps on the enable's own paths), with 53,143 cells and 16.8% SLVT.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Tree stage
     - cts_1 (trial)
     - route_1
   * - SS setup WNS (ps)
     - -26.4
     - +2.4
   * - SS hold WNS (ps)
     - -1.5
     - +17.5
   * - FF hold WNS (ps)
     - -8.3
     - +10.0
   * - hold buffers
     - 1,510
     - 1,534
   * - clock pins over 60 ps (SS, placement parasitics)
     - 121 (worst 122 ps)
     - 0 (worst 59.5 ps)

The clock ports now each drive a BUFx16f, and nets with a slow pin are split
at the widest gap between their loads. Legalisation now follows the tree and
each of two repair rounds, which kept the repair's gains.

Global route
------------

With layer adjustments of 0.50 on M2, 0.35 on M3 and 0.15 above, the router
was still removing overflow at its 15th extra iteration after 20 minutes. A
probe with 0.35, 0.25 and 0.10 had no overflow after 9, and the stage now
uses those figures.

.. code-block:: text

   M2   59.2%   M3   53.1%   M4   54.6%   M5   32.6%   M6   37.1%   M7   10.6%   overflow 0
   5_1_grt_before_repair: slow setup WNS -112.3 ps, fast hold WNS -21.0 ps
   5_1_grt: slow setup WNS -60.7 ps, slow hold +22.5 ps, fast hold +9.7 ps, 55,690 cells

The worst paths are in mac2, whose operand flops the placer put west of the
register-file fence and whose multiplier is east of it, and the tree's split
buffers add up to 97 ps of launch latency there. Detailed routing started at
-60.7 ps, with the rest left to the routed ECO.

.. image:: route_1_place.png
   :width: 800

The picture shows the database after the tree, with the register-file fence
in the middle evenly filled at about 38% and the rest of the core at 75 to
93%.

Own checks at global route
--------------------------

``make signoff-own`` on the global-route database passed the floorplan
check (51.5% utilization on the plan's basis, the keep-out empty, 383 pins on
their sides, 8 chains with 5,905 flops), the SLVT share (16.4%), the clock
insertion delay (core_clk 285 to 422 ps at SS, mean 329 ps) and the
register-file report (bounding box 27.2% of the core, worst read slack
+146.5 ps). The scan shift simulation failed to build: the tree stage names
each split buffer and its output net alike (``clock_split10275``), which
Verilator refuses. The final stage now renames such nets, which was tried on
this database (9 nets, and the written netlist passes Verilator's lint).
