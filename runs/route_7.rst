Run route_7: slew repaired to 75% at global route
==================================================

This run is the flow at commit ``364e5d2``: route_6's tree rule, and slew
repaired at global route to 75% of the limit instead of 90% (runs/route_6.rst,
runs/release_1_0.rst). The flow ran from global routing on route_6's tree
(the rebuild that ``make views`` started after the change, 8 threads, 14 in
detailed routing, side by side with release 1.0's second attempt), then a
whole signoff run (``signoff run signoff/oilfish_sce.toml --out
build/signoff/route_7``), the views and ``make signoff-own``. It previews
the second release attempt, which ran the same commit from a clean checkout.

Repair at global route now buffered 51 nets with 111 buffers for slew
(``RSZ-0038``), and after the routed ECO the flow's own extraction left no
pin over a slew, capacitance or fan-out limit, so the ECO swapped nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - route_6
     - route_7
   * - global route after repair
     - setup at SS, hold at FF, cells, hold buffers
     - +15.7, +15.0 ps, 54,658, 1,007
     - +16.4, +13.8 ps, 54,776, 1,021
   * - detailed route
     - violations by iteration
     - 0 at 13
     - 32,849, 12,335, 11,180, 1,306, 455, 170, 115, 110, 74, 46, 26, 7, 4, 4, 0 at 15
   * - detailed route
     - time, wire, vias
     - not recorded
     - 34 min 39 s (beside another run), 506 mm, 780,656
   * - routed ECO (flow, extracted)
     - setup at SS, hold at FF, swaps
     - +12.2, +9.5 ps, 2
     - +16.7, +10.2 ps, 0

The whole signoff run passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 276 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 879 s
   SIGNOFF PASS oilfish_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - route_6
     - route_7
   * - setup at SS, TT
     - +15.1, +131.2 ps
     - +34.7, +129.5 ps
   * - hold at SS, TT, FF
     - +25.6, +14.1, +9.0 ps
     - +21.2, +12.6, +7.3 ps
   * - shift setup at SS
     - +546.4 ps
     - +548.2 ps
   * - worst slew at SS
     - 327.0 ps (limit 320), 12 pins over
     - 306.9 ps
   * - port skew of core_clk at SS
     - 41.9 ps
     - 42.5 ps (limit 44.45)
   * - clock-pin slew at TT
     - 51.1 ps
     - 46.9 ps
   * - IR drop on VDD, power at TT
     - 1.38%, 44.5 mW
     - 1.38%, 44.5 mW
   * - cell area, wire
     - 8,296 um2, 506 mm
     - 8,309 um2, 506 mm

Port skew is the thinnest margin, 2.0 ps under its limit, on the ungated
stream-out register ``m_axis_tdata[21]`` at 373.3 ps against a mean of
330.8 ps. The ungated registers spread over 75 ps, so the register that sets
this figure is not a chain end and the restitch cannot move it.

``make views`` passed (24 of 24 figures within 8 ps at each corner).
``make signoff-own`` failed adjacency as before (mac1 25.8 um, mac2 41.9 um,
mac0 overlapping by 37.4% with 2 operand flops across) and two clock groups:
the ungated registers (74.7 ps of skew) and mac2 (83.2 ps), against 60 ps.
Every SRAM group passed. Read slack was +85.9 ps at SS and +436.7 ps at FF.
