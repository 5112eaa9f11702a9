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

Detailed route
--------------

The first detailed route ran uncapped on 8 threads and was stopped after 12
iterations and 1 h 46 min, with 592 violations left and falling by about a
fifth an iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 49,452
     - 25,617
     - 26,218
     - 8,374
     - 4,297
     - 2,834
     - 2,262
     - 1,911
     - 1,557
     - 1,127
     - 742
     - 592

Of the 742 after iteration 10, 489 lay in one 15 x 30 um area at the
register-file fence's south-east corner (x 105 to 120 um, y 0 to 30 um), and
most of the rest along the fence's west side. They were end-of-line
keep-out (315), shorts (162) and metal spacing (134), on M2 to M4. This is
where the core outside the fence stands at 85 to 93% density. The south-edge
pins there are at about 0.85 um pitch, so they are not the cause.

So that a whole sign-off run could be made in this pass, detailed routing is
capped on 14 threads, and the layout keeps the violations that remain. The
capped run repeated the uncapped one's counts exactly and ended after
48 minutes with 2,262 violations (the count after iteration 6), and found no
antenna violation.

Final layout
------------

The final stage placed 45,600 fill and decap cells (LVT and SLVT, since each
Vt needs fill of its own beside its cells), renamed the nine nets that shared
their names with split buffers, and extracted parasitics for both corners.

.. code-block:: text

   6_final: slow setup WNS -167.2 ps
   6_final: slow hold WNS 15.2 ps
   6_final: fast setup WNS 104.3 ps
   6_final: fast hold WNS 0.6 ps
   6_final: 55690 cells, SLVT 16.4%, 1860 hold buffers
   6_final: clock-pin slew at most 144.3 ps, 41 pins over 60 ps

The worst setup path is still mac2's, from ``u_mac2/b_q[27]`` into the
Booth rows (``digits_high_carry[53]``), 107 ps worse than at global route
because the unfinished route detours around its violations there. The
routed ECO (``make eco``) is written but has not run, since it needs a clean
route first.

.. image:: route_1.png
   :width: 800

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

Whole sign-off run
------------------

``signoff run signoff/oilfish_sce.toml --record`` ran whole on the final
database, GDS and netlist, in both modes and at SS, TT and FF, in 12 min 38 s.
Every check that reads the final layout ran. The first run failed each check
whose pending row no longer had a failure under it, and those rows were taken
out. The second run, ``make signoff SIGNOFF_ARGS=--record`` on the kept
build folder, rebuilt nothing, and gave:

.. code-block:: text

   SIGNOFF OPEN oilfish_sce (not signed off): 23 passed; open: routing, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: FAIL in signoff-own

``make signoff`` fails on its own checks, because the register-file report
misses its read slack (below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures or misses
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - the bench on the final netlist, equivalence with scan_en and test_mode at 0
   * - placement, macros, grid, antenna
     - pass
     - 55,690 cells, 7,766 um2, utilisation 65.7% with the macros
   * - clocks
     - pass
     - clock-pin slew 48.8 ps at TT, port skew 37.8 ps, skew 149 ps, latency 359 ps at SS
   * - power, ir
     - pass
     - 45.0 mW over the fold workload (24.1 mW in the SRAMs), drop 1.44% (10.1 mV)
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - 25,745 timed endpoints, 12 exceptions
   * - slack
     - open
     - setup at SS in func -167.2 ps (82 endpoints, TNS -2.25 ns), TT +4.6 ps; hold at FF +0.6 ps; shift setup +554.8 ps at SS
   * - electrical
     - open
     - 171 pins over 320 ps of slew at SS, worst 425 ps, on register-file nets
   * - routing
     - open
     - 2,257 router violations, 561 shorts; 697 mm of wire
   * - drc
     - open
     - 59 markers beyond a stock block's (M4, M5, V4, V5 spacing, M4 bends)
   * - lvs
     - open
     - 193 shorts
   * - lock, design, bench, coverage, mutants, goals, record
     - pass
     - fold_cycles 11,810; mutants 30 of 30 and 19 of 20

.. code-block:: text

   fail setup/func/SS: -0.16722 ns (at least 0), u_compute/u_mac2/b_q[27]$_DFF_P_/QN
        to u_compute/u_mac2/digits_high_carry[53]$_DFF_P_/D; 82 of 12702 endpoints miss, by 2.254 ns in all
   fail slew/func/SS: 171 pins over; worst u_compute/u_regfile/_27959_/B1 0.425 ns (at most 0.32)
   fail shorts: 193 shorts: VDD to VSS to challenges[171] to clknet_3_4_0_core_clk_regs, ...
   figures: power_mw=44.987 setup_slack_ns=-0.16722 hold_slack_ns=0.000559 die_area_um2=23543

Every open item traces to the capped route in the fence's south-east corner
and to mac2's placement, so the next run changes placement, not the checks:
the density outside the fence must come down (a fence near the design's
average density, or the multiply-adds kept east of it), and the route must
finish before the routed ECO can run.

Own checks on the final layout
------------------------------

``make signoff-own`` on the final database passed the floorplan check (after
the fix in runs/own_checks.rst), the SLVT share (16.4%), the insertion delay
(core_clk 317 to 472 ps at SS, mean 359 ps), the scan shift simulation of all
eight chains and the four-state check. The register-file report failed its
read slack, -6.5 ps on the bypass from ``u_mac2/result[24]`` to the store
data, with the bounding box at 27.2% of the core.

``make selftest-own`` on the final database detected all 12 broken inputs
(12 min 16 s), so each own check still fails where it should on a routed
layout.

Not done in this run
--------------------

- The routed ECO stage (``make eco``) has not run.
- The hand-off views were written (LEF, Liberty at SS and FF, each in its own
  session, netlist, SPEF, SDC, GDS) but not read back by any check.
- ``make signoff`` ran as one command only on the kept build folder, where
  every stage was already up to date. It has not run from a clean checkout,
  which takes about three hours with the capped route.
