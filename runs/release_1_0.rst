Release 1.0 runs
================

Release 1.0 is made from a clean checkout by one ``make signoff``, then
``signoff run signoff/oilfish_sce.toml --release``. Each attempt below ran
in a fresh clone of the repository at the commit named, with an empty
``build/`` and the Makefile's defaults (8 threads, 14 in detailed routing).

Attempt 1, commit ``015be9c``
-----------------------------

``make signoff`` ran from 14:19 to 16:16 (7,007 s) and exited with an
error. Its flow reproduced route_5's stages through global routing exactly
(placement WNS +41.2 ps and 52,959 cells, tree +32.2 / +23.9 / +15.0 ps,
global route +16.4 ps and 1,301 hold buffers). The synthesised netlist
held the same lines as route_4's in another order, and detailed routing
took a different course from there (33,930 violations in the first
iteration against 33,902, zero after 17 iterations against 14).

Signoff's whole run gave 28 passed checks and one failure:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 291 s
           fail slew/func/SS: 8 pins over; worst u_compute/u_memunit/_2324_/A2 0.3215 ns (at most 0.32),
                u_compute/u_memunit/_2323_/B 0.3215 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; (the same pins)
   figures: ... cell_area_um2=8328.2 wire_length_um=5.0684e+05 power_mw=44.554 period_ns=0.889
            setup_slack_ns=0.008636 hold_slack_ns=0.007139 ...
   SIGNOFF FAIL oilfish_sce (not signed off): 28 passed; failed: electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

The routed ECO had seen the same net, one memory-unit driver with 26 loads,
at 339.1 ps with its own extraction, swapped the driver to its SLVT twin,
and was left at 321.5 ps with no further swap to make:

.. code-block:: text

   u_compute/u_memunit/_2324_/A2         320.0  339.1  -19.1 (VIOLATED)
   ECO round 0: 1 cells to SLVT
   u_compute/u_memunit/_2324_/A2         320.0  321.5   -1.5 (VIOLATED)
   ECO round 1: 0 cells to SLVT

Other figures of the attempt: port skew of core_clk 42.8 ps at SS (limit
44.45, ``u_stream_out/m_axis_tdata[10]``), setup +8.6 ps at SS and +123.5 ps
at TT, hold +27.8 ps at SS, +14.1 ps at TT and +7.1 ps at FF, shift setup
+544.3 ps, IR drop 1.38%, power 44.6 mW, routing, DRC and LVS clean, views
comparison 48 of 48 within 8 ps. The own checks failed as on route_5
(adjacency; clock groups: ungated 75.4 ps, mac2 82.4 ps, in-bank 1 and
out-bank 1 SRAMs 76.0 and 72.1 ps after the ungated mean). ``signoff run
--release`` was not run, since the whole run had failed.

route_6, the flow with the tree's split rule (runs/route_5.rst) on route_5's
placement, failed the same check on another net (12 pins over, 327.0 ps on
a host-core net) and passed every other one. Slew at global route is
therefore repaired to 75% of the limit in place of 90% (commit ``364e5d2``),
together with the split rule.
