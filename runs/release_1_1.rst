Release 1.1 run
===============

Release 1.1 is release 1.0's flow with the clock tree's split changed
(commit ``bfa294d``, runs/route_8.rst): long tree nets are split by copying
their driver, buffers in series are added in the first round only, and a
register that the tree builder hung on an upper tree net gets a leaf buffer
of its own. The RTL, the outline, the constraints and every other stage are
those of release 1.0.

It was made in a fresh clone of the repository at ``bfa294d``, with an empty
``build/`` and the Makefile's defaults (8 threads, 14 in detailed routing),
by one ``make signoff``, then ``signoff run signoff/oilfish_sce.toml
--release`` on the same build folder.

make signoff
------------

``make signoff`` ran from 19:42 to 21:29 (6,446 s), partly beside route_8,
which previewed the same commit from the kept build folder. Its stages:
synthesis done at 19:45, placement at 20:17 (+41.2 ps, 52,959 cells, as in
every run since place_4), the tree at 20:20 (+34.7 ps at SS, +15.0 ps hold
at FF, 850 hold buffers, exactly route_8's), global route at 20:25 (+37.3 ps,
953 hold buffers, exactly route_8's), detailed route at 21:02 (34 min 58 s;
33,028, 12,316, 11,839, 1,396, 408, 221, 176, 144, 88, 36, 33, 6, 2, 2, 0
violations, 506 mm, 778,918 vias), the routed ECO at 21:06 (no pin over a
limit, no swap), the final layout and GDS at 21:10, then signoff's whole
run, the own checks and the views. The flow's own last figures were setup
+40.3 ps at SS and hold +8.4 ps at FF.

Signoff's whole run passed every check, the record of figures among them,
which compares with release 1.0's figures in runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  clocks       16 of 16 items passed, 442 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8300.8 wire_length_um=5.0599e+05 power_mw=44.429 period_ns=0.889
            setup_slack_ns=0.033554 hold_slack_ns=0.00839 ...
   SIGNOFF PASS oilfish_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-own`` failed one check, the register-file report's adjacency
(4 items), and ``make signoff`` therefore exited with ``signoff: FAIL in
signoff-own``. The clock-gate groups, which failed in release 1.0, passed:

.. code-block:: text

   PASS insertion_delay_core_clk 5822 registers, latency min 287.6 max 359.6 mean 328.5 ps, skew 72.0 ps
   PASS clock_group              ungated                                      1468 flops 0 SRAM, latency 299.9 to 330.7 ps, skew  30.8 ps
   PASS clock_group              u_compute/u_gate_mac2/u_icg                   637 flops 0 SRAM, latency 287.6 to 328.7 ps, skew  41.1 ps, mean 322.4 ps against ungated 318.9 ps
   FAIL adjacency_overlap  u_mac0: 37.4% of its box, limit 10%
   FAIL adjacency_split    u_mac0: 2 of 93 operand flops across the register file from the multiplier
   FAIL adjacency_gap      u_mac1: 25.8 um, limit 10 um
   FAIL adjacency_gap      u_mac2: 41.9 um, limit 10 um

The views comparison passed, 48 of 48 figures within 8 ps (largest 6.4 ps,
``m_axis_tvalid`` at SS).

Release run
-----------

The record of figures in runs/signoff.csv (release 1.0's) was left as it
was, since the whole run's ``record`` check had passed against it. The
release run followed on the same build folder, at the same commit:

.. code-block:: text

   $ signoff run signoff/oilfish_sce.toml --release      (21:31 to 21:42, 681 s, at commit bfa294d)
   PASS  electrical   13 of 13 items passed, 185 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS oilfish_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore signed off: the layout of commit ``bfa294d`` from a
clean checkout.

Figures
-------

Signoff's whole run of ``make signoff`` unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at SS, TT, FF
     - +38.5, +130.2, +176.3 ps
     - +33.6, +131.3, +180.5 ps (SS: ``m_axis_tready`` into
       ``m_axis_tdata[17]``)
   * - hold at SS, TT, FF
     - +21.0, +12.1, +7.6 ps
     - +33.2, +20.6, +8.4 ps (FF: ``r_store_close`` of the decode into
       ``st_wr_close`` of the store)
   * - shift setup at SS, hold at FF
     - +546.5, +7.6 ps
     - +550.9, +8.4 ps
   * - port skew of core_clk at SS, TT, FF (limit 44.45 ps)
     - 43.4, 30.4, 23.1 ps, on ``m_axis_tdata[10]``
     - 24.8, 20.5, 17.8 ps, on ``m_axis_tdata[28]``
   * - core_clk skew at SS
     - 102.7 ps
     - 72.0 ps
   * - clock-gate groups (own check, limit 60 ps)
     - ungated 74.7 ps, mac2 83.2 ps: FAIL
     - ungated 30.8 ps, mac2 41.1 ps, every group within target: PASS
   * - clock-pin slew at TT
     - 46.6 ps (limit 60)
     - 49.3 ps
   * - worst slew at SS
     - 300.7 ps (limit 320)
     - 300.1 ps
   * - IR drop on VDD, VSS
     - 1.38% (9.64 mV), 1.05% (7.32 mV)
     - 1.38% (9.64 mV), 1.04% (7.30 mV)
   * - power at TT over the fold workload
     - 44.5 mW, 24.1 mW of it in the SRAMs
     - 44.4 mW, 24.1 mW of it in the SRAMs
   * - routing, DRC, LVS
     - 0 router violations after 12 iterations, DRC and LVS pass
     - 0 router violations after 15 iterations, DRC and LVS pass
   * - cells, cell area, wire
     - 54,776, 8,309 um2, 506 mm
     - 54,709, 8,301 um2, 506 mm
   * - register file: share of the core, read slack at SS and FF
     - 18.5%, +84.8 ps, +435.6 ps
     - 18.5%, +75.5 ps, +428.4 ps (runs/regfile_release_1_1.txt)
   * - views comparison
     - 48 of 48 within 8 ps (largest 6.5 ps)
     - 48 of 48 within 8 ps (largest 6.4 ps)
   * - ``make signoff`` time
     - 6,511 s
     - 6,446 s

Hold at FF is again the thinnest margin of the release (+8.4 ps).

After the release, ``make selftest-own`` on its final database detected 14
of 16 cases (runs/own_checks.rst): the two adjacency cases have no passing
baseline on this layout. The new clone's build was
compared with route_8's kept build only by the stage figures above; the
databases themselves were not compared.

A rehearsal of ``.ci/run`` in a clean clone at commit ``2beac1d``, with an
empty HOME, passed in 1,037 s (17 min 17 s): ``make test`` and ``make
ci-flow`` through global placement and ``signoff run --early`` (SIGNOFF
PARTIAL, 5 passed, as that mode gives). The
layout picture is runs/release_1_1.png.

Its notes say what signoff left out or estimated, as for release 1.0: the
DRC deck ran on 50 of the die's 247 windows, LVS traced metal and vias to
the cells' pins with no device extraction (the kit has no LVS deck), the
SRAMs are black boxes taken as their LEF pins with typical timing views
only, so paths through them and their power are estimates, and glitch power
is left out.
