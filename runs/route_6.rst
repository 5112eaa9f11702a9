Run route_6: SRAM clock nets split once
=======================================

route_5 traced the two late SRAM clocks (in-bank 1 and out-bank 1, 75 ps
after the registers' mean) to the tree stage's split loop, which put five
BUFx12 in series in front of each after stale slew reads
(runs/route_5.rst). This run is route_5's flow with one rule added to the
loop: a net whose pins lie within 10 um and that one of the loop's own
buffers drives or loads is not split again (doc/plan.rst, Clock trees). The
flow ran from the tree on route_5's placed database (``make final``, 8
threads, 14 in detailed routing, 59 min, side by side with release 1.0's
first attempt), then a whole signoff run (``signoff run
signoff/oilfish_sce.toml --out build/signoff/route_6``) and the clock
targets of the own checks (``scripts/check_targets.tcl`` on a copy of the
final database).

The rule held the two SRAM nets back in the second and third rounds, where
they still read over 60 ps, and two short nets of mac2's clock in the
third:

.. code-block:: text

   clock net u_in_bank1/gclk: not split again, its pins lie within 10.0 um
   clock net u_out_bank1/gclk: not split again, its pins lie within 10.0 um
   clock net u_in_bank1/clock_split_net13156: not split again, its pins lie within 10.0 um
   clock net u_out_bank1/clock_split_net13161: not split again, its pins lie within 10.0 um
   4_1_cts: 54573 cells, SLVT 16.6%, 933 hold buffers

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - route_5
     - route_6
   * - tree
     - setup and hold at SS, hold at FF, hold buffers
     - +32.2, +23.9, +15.0 ps, 1,208
     - +31.9, +23.9, +15.0 ps, 933
   * - global route after repair
     - setup at SS, hold at FF, hold buffers
     - +16.4, +14.9 ps, 1,301
     - +15.7, +15.0 ps, 1,007
   * - detailed route
     - violations by iteration
     - 0 at 14
     - 33,067, 12,461, 11,907, 1,297, 478, 277, 180, 123, 54, 44, 6, 6, 0 at 13
   * - routed ECO (flow, extracted)
     - setup at SS, hold at FF, swaps
     - +8.4, +5.4 ps, 0
     - +12.2, +9.5 ps, 2

Signoff passed 28 checks and failed one, the slew limit at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 318 s
           fail slew/func/SS: 12 pins over; worst u_host_core/_3937_/A2 0.327 ns (at most 0.32),
                u_host_core/_3936_/B 0.3269 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 877 s
   figures: ... cell_area_um2=8295.9 wire_length_um=5.0625e+05 power_mw=44.499 period_ns=0.889
            setup_slack_ns=0.015083 hold_slack_ns=0.009024 ...
   SIGNOFF FAIL oilfish_sce (not signed off): 28 passed; failed: electrical; ...

Setup was +15.1 ps at SS and +131.2 ps at TT, hold +25.6 ps at SS, +14.1 ps
at TT and +9.0 ps at FF, shift setup +546.4 ps, port skew of core_clk
41.9 ps at SS (``u_stream_out/m_axis_tdata[10]``, limit 44.45), IR drop
1.38%.

The clock targets of the own checks: all nine SRAM groups now pass, with
in-bank 1 at 308.0 ps and out-bank 1 at 304.4 ps against an ungated mean of
321.7 ps (398.1 and 394.2 ps in release 1.0's first attempt). Two groups
still miss the 60 ps skew target: the ungated registers (74.4 ps) and mac2
(84.2 ps).

The slew miss is of the kind that failed release 1.0's first attempt: a
fan-out net whose extracted slew lies over the limit after global-route
repair to 90% of it. Both changes went into commit ``364e5d2``, the second
release attempt (runs/release_1_0.rst).
