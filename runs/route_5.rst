Run route_5: chain ends at the mean clock arrival
==================================================

route_4 left one signoff item open: port skew of core_clk at SS, where
mac2's ``high_sum_q[21]`` stood 57.0 ps after the mean arrival of 335 ps
against a limit of 44.45 ps (5% of the period). Signoff's facts for that run
(``timing/func/SS/sta.tsv``) show that this register is not a scan-out
register, as route_4's record had it, but the first flop of chain 7: its SI
is the end of a path from ``scan_in[7]``. A chain's first and last flops are
registers on port paths in both modes, and route_4's restitch kept each
chain's first flop from the placement stitch and ended each chain wherever
its nearest steps led.

This run is the flow at commit ``95f714c``: the restitch runs after the long
clock nets are split, and each chain opens on the clock leaf whose mean
arrival is nearest the clock's mean and closes on the next nearest
(doc/plan.rst, Clock trees). The flow ran again from the clock tree, on the
placed database of route_4 (``make final``, 8 threads, 14 in detailed
routing, 46 min), then a whole signoff run (``signoff run
signoff/oilfish_sce.toml --out build/signoff/route_5``), the views and the
own checks.

The tree stage's new lines, with the arrivals estimated from placement:

.. code-block:: text

   chain 0 (fab_clk, mean 137.4 ps): first and last flop +0.1 and -0.8 ps from the mean, were -0.2 and +1.3 ps
   chain 5 (core_clk, mean 347.5 ps): first and last flop +0.2 and -0.0 ps from the mean, were +3.8 and +23.1 ps
   chain 6 (core_clk, mean 347.5 ps): first and last flop -0.1 and -1.5 ps from the mean, were -9.4 and +64.6 ps
   chain 7 (core_clk, mean 347.5 ps): first and last flop -0.2 and +1.4 ps from the mean, were +66.8 and +66.3 ps
   scan chains by clock leaf: 4930 SI pins rewired, leaf changes 2744 before and 430 after, 0 buffers removed

Every chain's ends are within 1.5 ps of the mean there (chains 1 to 4 alike).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - route_4
     - route_5
   * - tree
     - setup and hold at SS, hold at FF
     - +31.8, +19.9, +15.0 ps
     - +32.2, +23.9, +15.0 ps
   * - tree
     - cells, hold buffers
     - not recorded
     - 54,858, 1,208
   * - global route before repair
     - setup at SS, hold at FF
     - +10.5, +2.5 ps
     - +14.0, +6.5 ps
   * - global route after repair
     - setup at SS, hold at FF, wire
     - +16.9, +15.0 ps, 617 mm
     - +16.4, +14.9 ps, 618 mm
   * - detailed route
     - violations by iteration
     - 33,248, 12,068, ... 0 at 13
     - 33,902, 12,304, 11,506, 1,364, 461, 251, 217, 100, 89, 74, 23, 13, 6, 6, 0 at 14
   * - detailed route
     - time, wire, vias
     - 24 min 22 s, 506 mm, 780,363
     - 31 min 40 s, 507 mm, 781,772
   * - routed ECO (flow, extracted)
     - setup at SS, hold at FF, swaps
     - +18.2, +6.6 ps, 1
     - +8.4, +5.4 ps, 0

Whole signoff run
-----------------

Every check passed, and the only failure was the pending row for clocks,
which nothing failed under any more:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed, 507 s
           fail pending/*: nothing fails under the pending row oilfish_sce:clocks: remove the row
   figures: ... cell_area_um2=8328.2 wire_length_um=5.0681e+05 power_mw=44.557 period_ns=0.889
            setup_slack_ns=0.008363 hold_slack_ns=0.005416 ...
   SIGNOFF FAIL oilfish_sce (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. code-block:: text

   pass port_skew/func/SS/core_clk 0.041681 ns (at most 0.04445), u_stream_out/m_axis_tdata[21]$_DFFE_PP_/CLK
        at 0.3739, mean 0.3322; 0 of 415 port registers over
   pass port_skew/func/TT/core_clk 0.029392 ns (at most 0.04445)
   pass port_skew/func/FF/core_clk 0.022623 ns (at most 0.04445)

The row was removed at commit ``015be9c``, from which release 1.0 was made
(runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - route_4
     - route_5
   * - setup at SS, TT
     - +20.5, +128.2 ps
     - +8.4, +124.1 ps
   * - hold at SS, TT, FF
     - +22.5, +14.2, +6.6 ps
     - +29.0, +15.1, +5.4 ps
   * - shift setup at SS
     - +543.9 ps
     - +543.5 ps
   * - port skew of core_clk at SS
     - 57.0 ps (limit 44.45)
     - 41.7 ps
   * - worst slew at SS
     - 306.4 ps (limit 320)
     - 318.7 ps
   * - clock-pin slew at TT
     - 46.2 ps
     - 45.9 ps
   * - IR drop on VDD, power at TT
     - 1.38%, 44.5 mW
     - 1.38%, 44.6 mW
   * - wire, cell area
     - 506 mm, 8,327 um2
     - 507 mm, 8,328 um2

Every margin that binds is small: setup +8.4 ps at SS (mac2's operand
flop ``b_q[11]`` into its digit sum), hold +5.4 ps at FF (a bundle-SRAM
write-data input), slew 1.3 ps under the limit on one mac1 input, and port
skew 2.8 ps under the limit on a stream-out register that is not a chain
end. The worst port register is now an ungated one, and the ungated group
spreads over 75 ps, so this margin follows the tree.

Own checks and views
--------------------

``make views`` passed (24 of 24 figures within 8 ps at SS and at FF).
``make signoff-own`` failed the same items as on route_4: adjacency of mac1
(25.8 um) and mac2 (41.9 um), mac0's overlap (38.3%) and split (2 operand
flops); the clock groups of the ungated registers (75.4 ps), mac2 (81.3 ps),
and the in-bank 1 and out-bank 1 SRAMs (397.4 and 394.4 ps against an
ungated mean of 321.2 ps). Read slack passed at +80.9 ps (SS) and +434.9 ps
(FF). Scan shift passed on all eight chains, and so did the four-state check.

Why the two SRAM clocks are late
--------------------------------

Reading the database after this run: each of in-bank 1 and out-bank 1 has
five BUFx12 in series between its clock gate and its clock pin, all within
2 um of the gate, where the seven other SRAMs have one. Their slew is 12 ps
at every pin of the chain with extracted parasitics, and the chain adds
about 95 ps of latency. The clock-net split loop of the tree stage added
them: after the first round, a read of the slews through ``clock_pin_slews``
returned 162.5 ps at ``u_in_bank1/u_gate/u_icg/GCLK``, the figure from
before its split, when the gate drove the SRAM pin directly, so the next two
rounds split the same short nets again. The same read reproduced in a
session of its own (the stage's script up to the loop, one round, then the
read, at 4 threads), also after ``sta::delays_invalid``. In another such
session, whose first read after the round was a direct query of the gate's
pins, the same pin read 13.6 ps. Splitting by net name in place of the
database handles gave the same five buffers, so stale handles are not the
cause. The fix is not in this run or in release 1.0. It is open (README,
Known weaknesses).
