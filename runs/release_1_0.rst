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

Attempt 2, commit ``364e5d2``
-----------------------------

``make signoff`` ran from 16:07 to 17:55 (6,511 s) in a fresh clone, partly
beside route_7 (runs/route_7.rst), which previewed the same commit from
route_6's tree. Its stages: synthesis done at 16:09, placement at 16:40
(+41.2 ps, 52,959 cells, as in every run since place_4), the tree at 16:43
(+31.9 ps at SS, +15.0 ps hold at FF, 933 hold buffers), global route at
16:49 (+16.4 ps, 1,021 hold buffers, exactly route_7's), detailed route at
17:27 (34 min 22 s; 33,359, 12,361, 11,748, 1,401, 364, 152, 73, 59, 19,
18, 18, 0 violations, 506 mm, 780,527 vias), the routed ECO at 17:30 (no
pin over a limit, no swap), the final layout and GDS at 17:34, then the
views, signoff's whole run, the own checks and the views comparison. The
flow's own last figures were setup +16.9 ps at SS and hold +8.6 ps at FF.

Signoff's whole run (``make signoff``'s, about 10 min) passed every check but
the record of figures:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 446 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.038478, recorded as 0.020515 (within 0.0178)
   SIGNOFF FAIL oilfish_sce (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

runs/signoff.csv still held route_4's figures, which route_5 to route_7
had not renewed, and setup had improved by 18.0 ps against a tolerance of
2% of the period (17.8 ps). The figures were then recorded from the same
layout, in the same clone (``signoff run signoff/oilfish_sce.toml --out
build/signoff/record --record``, 11 min 4 s):

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oilfish_sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and committed as ``1512e9d``, which changes only runs/signoff.csv, a file
that no stage of the flow reads. The clone was brought to that commit and
the release run followed on the same build folder:

.. code-block:: text

   $ signoff run signoff/oilfish_sce.toml --release      (18:05 to 18:16, at commit 1512e9d)
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  routing      6 of 6 items passed, 627 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS oilfish_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore signed off: the layout of commit ``364e5d2`` from
a clean checkout, with the record of ``1512e9d``. Its notes say what signoff
left out or estimated: the DRC deck ran on 50 of the die's 247 windows, LVS
traced metal and vias to the cells' pins with no device extraction (the kit
has no LVS deck), the SRAMs are black boxes taken as their LEF pins with
typical timing views only, so paths through them and their power are
estimates, and glitch power is left out.

Figures of the release (signoff's whole run unless marked):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup at SS, TT, FF
     - +38.5, +130.2, +176.3 ps (SS: ``m_axis_tready`` into ``m_axis_tdata[15]``)
   * - hold at SS, TT, FF
     - +21.0, +12.1, +7.6 ps
   * - shift setup at SS, hold at FF
     - +546.5, +7.6 ps
   * - port skew of core_clk at SS, TT, FF
     - 43.4, 30.4, 23.1 ps (limit 44.45), on ``u_stream_out/m_axis_tdata[10]``
   * - clock-pin slew at TT
     - 46.6 ps (limit 60)
   * - worst slew, capacitance at SS
     - 300.7 ps (limit 320), 13.8 fF (limit 23.0)
   * - IR drop on VDD, VSS
     - 1.38% (9.64 mV), 1.05% (7.32 mV)
   * - power at TT over the fold workload
     - 44.5 mW, 24.1 mW of it in the SRAMs
   * - routing, DRC, LVS
     - 0 router violations, 0 opens and shorts, DRC and LVS pass
   * - cells, cell area, wire
     - 54,776 placed, 8,309 um2, 506 mm
   * - views comparison
     - 48 of 48 figures within 8 ps (largest 6.5 ps, ``m_axis_tvalid`` at SS)

``make signoff-own`` failed two items, both in signoff/pending: register-file
adjacency (mac1 25.8 um and mac2 41.9 um away, mac0's box overlapping by
37.4% with 2 operand flops across) and two clock groups (ungated registers
74.7 ps and mac2 83.2 ps of skew, against 60 ps). Everything else passed:
floorplan and scan, SLVT share 16.5%, insertion delay, every SRAM group,
the register file's region (18.5% of the core) and read slack (+84.8 ps at
SS, +435.6 ps at FF; runs/regfile_release_1_0.txt), scan shift on all eight
chains, and the four-state check. ``make signoff`` therefore exits with
``signoff: FAIL in signoff run,signoff-own``, the first for the record and
the second for these items.

After the release, ``make selftest-own`` on its final database detected 14
of 16 cases (runs/own_checks.rst): the two adjacency cases have no passing
baseline on this layout. Not run for this release: a third clean-checkout
``make signoff`` with the renewed record in place from the start.

A rehearsal of ``.ci/run`` in a clean clone at commit ``6d06787``, with an
empty HOME, passed in 1,245 s (20 min 45 s) beside the selftest: ``make
test`` and ``make ci-flow`` through global placement and ``signoff run
--early`` (SIGNOFF PARTIAL, 5 passed, as that mode gives).
