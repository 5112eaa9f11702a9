Run route_8: clock nets split without stages in series
=====================================================

Release 1.0 left two clock-gate groups of core_clk over the plan's 60 ps of
skew at SS: the ungated registers (74.7 ps) and mac2's gated group
(83.2 ps) (runs/release_1_0.rst). This record traces both to the tree
stage's clock-net split, gives the change (commit ``bfa294d``), and the
figures of the flow from the tree on with it.

Where the late registers were
-----------------------------

On release 1.0's routed database with its extracted parasitics, each
group's latest registers sat behind three BUFx12 of the split in series,
that no other branch of the group had (``clock_split``, slow corner,
latency from the port in ps at each buffer's output):

.. code-block:: text

   393.9 u_compute/u_mac2/digits_high_sum[35]$_DFF_P_/CLK
        clkbuf_1_0__f_u_compute/mac2_clk  BUFx16f (153.6, 31.3)   258.3
        clock_split13172                  BUFx12  (160.7, 16.7)   285.4
        clock_split13176                  BUFx12  (161.0, 14.9)   311.9
        clock_split13182                  BUFx12  (157.0, 21.3)   344.5
        clkbuf_leaf_19_u_compute/mac2_clk BUFx8   (146.3, 30.8)   389.7
   373.8 u_stream_out/m_axis_tdata[11]$_DFFE_PP_/CLK
        clkbuf_3_5_0_core_clk_regs        BUFx12  (119.9, 20.3)   260.5
        clock_split13175                  BUFx12  (141.9, 28.4)   289.9
        clock_split13178                  BUFx12  (152.8, 32.1)   314.3
        clock_split13183                  BUFx12  (158.3, 34.0)   337.2
        clkbuf_leaf_44_core_clk_regs      BUFx8   (163.0, 35.6)   372.3

mac2's 14 leaf buffers behind the three BUFx12 came at 383 to 394 ps; its
other 13 leaves at 313 to 321 ps. The ungated leaf behind its three came at
373 ps, the other ungated leaves at 320 to 350 ps.

Why the split stacked buffers
-----------------------------

The tree stage split a net again in each of three rounds while it still
read over 60 ps. A copy of the stage (``cts.tcl`` up to the split) on
release 1.0's placed database printed each split net's worst pin slew as it
was split:

.. code-block:: text

   split clknet_1_0__leaf_u_compute\/mac2_clk worst 75.030861
   split clknet_3_5_0_core_clk_regs worst 67.862000
   --- round 2
   split clock_split_net13164 worst 75.030861
   split clock_split_net13167 worst 67.862000

The nets of round 2 are the new nets of round 1, and they read, to the sixth decimal, the slews of the nets they came
from. A new session on a
database written after one split read 49.1 ps at worst on mac2's 14 leaf
buffers and 16.7 ps at the ungated leaf. In the tree stage's own session the
same split, with the clocks propagated and then ``sta::delays_invalid``,
still read 75.0 ps on mac2's net (the ungated net read 16.7 ps there).
Propagating the clocks before the split alone changed nothing: the
stage then gave the same tree and 933 hold buffers as release 1.0.

The parasitics are not what is stale. After the same split, ``report_net``
gave the same figures in the tree stage's session and in a new one (mac2's
split net: 21.49 fF of wire, 8.65 to 11.53 fF of pins), and setting the
clock wire's RC again and estimating once more left the 75.0 ps read as it
was. The stale figure therefore lies in the slews that the session's timing
graph keeps for those pins after the tree builder has run. Why it keeps
them was not found.

The change
----------

Commit ``bfa294d`` (doc/plan.rst, Clock trees):

- Buffers in series are added in the first round of the split only. Later
  rounds only move loads to a copy of their driver.
- Where one of the tree's buffers drives a long net, the part of its loads
  farther from it moves to a copy of that buffer on the same input net,
  halfway to the part's centre, so that no stage is added. Nets that a
  clock gate or a port buffer drives, and single loads, still get a BUFx12
  in series (each SRAM's clock, and the wire from each clock port).
- A register that the tree builder hung on a net of the tree's upper
  levels gets a leaf buffer of its own. With the split no longer in front
  of them, mac2's ``digits_low_sum[14]`` and the ungated
  ``hb_wdata[218]`` came 50 to 60 ps before their groups.

Each step was judged at the tree stage in ``build/``, from route_7's
placement (the same placed database as release 1.0's), with
``scripts/check_targets.tcl`` on ``4_1_cts.odb`` in a new session
(parasitics estimated from placement, M5 for the clock):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - ungated skew
     - mac2 skew
     - core_clk skew
     - hold buffers
     - setup / hold at SS, hold at FF
   * - release 1.0's flow
     - 73.5 ps
     - 83.6 ps
     - 107.3 ps
     - 933
     - +31.9 / +23.9 / +15.0 ps
   * - one round of split
     - 51.6 ps
     - 65.3 ps
     - 67.0 ps
     - 870
     - +32.0 / +31.5 / +15.0 ps
   * - and copies of tree buffers
     - 57.3 ps
     - 61.1 ps
     - 82.7 ps
     - 855
     - +34.8 / +20.4 / +15.0 ps
   * - and leaf buffers for lone registers (``bfa294d``)
     - 30.3 ps
     - 39.1 ps
     - 60.8 ps
     - 850
     - +34.7 / +15.5 / +15.0 ps

Every clock-gate group was within its targets at the last step, and no
clock pin read over 60 ps at SS in the new session (58.5 ps at worst, on
register-file select flops). The stage's log:

.. code-block:: text

   clock net clknet_1_0__leaf_u_compute\/mac2_clk: 2 of 16 loads moved to a copy of its driver at 156.05 51.873
   clock net clknet_3_5_0_core_clk_regs: 1 of 7 loads moved to a copy of its driver at 141.832 28.419
   clock nets split in round 1: 12
   clock nets split in round 2: 0
   register u_compute/u_mac2/digits_low_sum\[14\]$_DFF_P_ on a tree net: a leaf buffer of its own at 162.0 79.92
   register u_host_core/hb_wdata\[218\]$_DFFE_PP_ on a tree net: a leaf buffer of its own at 117.72 1.35

Global route
------------

``make`` of the global-route stage on that tree (8 threads, 7 min):

.. list-table::
   :header-rows: 1

   * - Global route after repair
     - release 1.0
     - route_8
   * - setup at SS
     - +16.4 ps
     - +37.3 ps
   * - hold at SS, at FF
     - +33.1, +13.8 ps
     - +18.1, +14.1 ps
   * - hold buffers
     - 1,021
     - 953
   * - cells
     - 54,776
     - 54,709
   * - clock-pin slew at SS
     - 60.7 ps, 6 pins over 60 ps
     - 60.6 ps, 10 pins over 60 ps

Signoff's limit on clock-pin slew is 60 ps at TT; release 1.0 read 46.6 ps
there with the same pins at 60.7 ps at SS.

Detailed route, ECO and signoff
-------------------------------

``make signoff`` in ``build/`` then ran the rest of the flow on that global
route (8 threads, 14 in detailed routing, side by side with release 1.1's
clean run), the whole signoff run and the own checks.

- Detailed routing: 33,113 violations in the first iteration, 0 after 22
  (12 in release 1.0).
- Routed ECO on its own extraction: setup +39.2 ps at SS, hold +7.8 ps at
  FF, no cell swapped.
- Signoff's whole run: SIGNOFF PASS, 29 checks passed, 5 not applicable
  (frozen, antenna, rebuilt, levels, faults); ``record`` passed against
  release 1.0's figures.

.. code-block:: text

   clocks port_skew/func/SS/core_clk pass 0.026304 ns (at most 0.04445), u_stream_out/m_axis_tdata[28]$_DFFE_PP_/CLK at 0.3034, mean 0.3297; 0 of 414 port registers over
   clocks slew/func/TT pass 46.788 ps (at most 60), u_compute/u_regfile/write_select[50]$_DFF_P_/CLK; 0 of 5905 pins over
   electrical slew/func/SS pass 0 pins over; worst u_compute/u_regfile/_25679_/A2 0.3045 ns (at most 0.32)
   figures: ... cell_area_um2=8300.8 wire_length_um=5.0597e+05 power_mw=44.428 period_ns=0.889 setup_slack_ns=0.031961 hold_slack_ns=0.007775 ...
   SIGNOFF PASS oilfish_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own clock targets (``check_targets``) on the routed layout with its
extracted parasitics:

.. code-block:: text

   PASS insertion_delay_core_clk 5822 registers, latency min 288.0 max 361.9 mean 329.7 ps, skew 73.9 ps
   PASS clock_group              ungated                                      1468 flops 0 SRAM, latency 299.1 to 330.9 ps, skew  31.8 ps
   PASS clock_group              u_compute/u_gate_mac2/u_icg                   637 flops 0 SRAM, latency 288.0 to 328.5 ps, skew  40.5 ps, mean 323.0 ps against ungated 319.4 ps

.. list-table:: Release 1.0 against route_8, signoff and own checks on the routed layout
   :header-rows: 1

   * - Figure
     - release 1.0
     - route_8
   * - setup at SS, TT, FF
     - +38.5, +130.2, +176.3 ps
     - +32.0, +129.3, +178.6 ps
   * - hold at SS, TT, FF
     - +21.0, +12.1, +7.6 ps
     - +33.7, +21.0, +7.8 ps
   * - port skew of core_clk at SS (limit 44.45 ps)
     - 43.4 ps
     - 26.3 ps
   * - core_clk skew at SS
     - 102.7 ps
     - 73.9 ps
   * - ungated group skew, mac2 group skew (limit 60 ps)
     - 74.7, 83.2 ps
     - 31.8, 40.5 ps
   * - clock-pin slew at TT
     - 46.6 ps
     - 46.8 ps
   * - worst slew at SS (limit 320 ps)
     - 300.7 ps
     - 304.5 ps
   * - cells, cell area, wire
     - 54,776, 8,309 um2, 506 mm
     - 54,709, 8,301 um2, 506 mm
   * - power, IR drop
     - 44.5 mW, 1.38%
     - 44.4 mW, 1.38%

Hold at SS and TT gained about 10 ps, and hold at FF stays the thinnest
margin. The register-file report's adjacency items fail as in release 1.0
(mac0 overlaps it by 37.4% with 2 operand flops across, mac1 and mac2 are
25.8 and 41.9 um away); its read slack is +78.0 ps at SS and +430.0 ps at FF.
