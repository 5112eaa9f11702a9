Oilfish-SCE integration notes
=============================

Oilfish-SCE is one sumcheck engine of the prover accelerator, and a tile
carries 32 of them behind the HBM-fed tile streamer. Each engine is the
hardened block ``oilfish_sce``, a flat ASAP7 layout of 187.92 x 125.28 um
with nine SRAM macros inside. It takes table tiles and lookup operands from
the streamer on its west edge, sends folded tiles and round-polynomial values
east to the reduction network across the tile, and is controlled over
AHB-Lite on its south edge. What the ports do cycle by cycle is in the
interface specification.

Every figure here comes from release 1.3, made by ``make signoff`` in a
clean checkout (runs/release_1_3.rst): its final database, its views or its
signoff run, and is marked so. Signoff passed every check of the block on
that layout, ``signoff run --release`` gave SIGNOFF PASS, and the project's
own checks and the comparison of the views with flat timing passed (see
Open items).

The three multiply-add units are fenced against the register file, mac2
west of it and mac0 and mac1 stacked on its east side. The register file's
fence stands in three strips of its full height, 56.9 um wide in all. The
west strip holds the read trees of the ports whose units stand west of it
and is 18.5 um wide, sized at 50% of its cells. The middle strip holds the
entries and the write logic (20.4 um), and the east strip the read trees of
the east ports (18.0 um). The core reset's synchroniser is placed at the
middle of the south edge. ``m_axis_tready`` stands in the middle of the
stream-out pins (y 53.39 um), where its enable reaches all 128 stream-out
data registers in half the distance.

The block is placed unrotated and unmirrored in every engine slot, because
the keep-out for the process and thermal monitor sits in the north-east
corner of every engine. The abstract therefore allows no symmetry.

Views
-----

``make views`` writes the views from the final database into
``build/oilfish_sce/views/``. None of them is committed. Each timing model
is written by ``write_timing_model`` in an OpenROAD session that has only
its own corner's Liberty loaded, because with both corners loaded the fast
model got the slow clock-to-output. Each session reads the routed database,
its extracted parasitics and the functional constraints without their
``set_driving_cell`` lines, since ``write_timing_model`` would otherwise add
the clock port's driver to every arc. Each input gets instead the transition
that its driver gives it on the routed block (16.2 ps on ``core_clk`` at SS),
read in a session of its own before the model's, so that the model's clock
trees see the edge they see in context.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``oilfish_sce.gds``
     - layout with fill and decap
     - the final stage's GDS, streamed by KLayout from the final DEF and the
       kit's cell layouts
   * - ``oilfish_sce.lef``
     - abstract
     - ``write_abstract_lef`` gives the outline and the signal pins as
       placed, then ``flow/scripts/views.tcl`` adds the supply pins and the
       obstructions (see Pins, Power grid and Keep-out)
   * - ``oilfish_sce.v``
     - netlist as routed, with every cell and the supply pins, for LVS at
       the top
     - ``write_verilog -include_pwr_gnd``
   * - ``oilfish_sce_sim.v``
     - netlist without fill, taps and decap, for simulation and gate-level
       timing
     - ``write_verilog -remove_cells``
   * - ``oilfish_sce_ss.lib``, ``oilfish_sce_ff.lib``
     - timing models at SS and FF, for max analysis
     - ``write_timing_model``, one session a corner
   * - ``oilfish_sce_ss_min.lib``, ``oilfish_sce_ff_min.lib``
     - the same models with each output's clock-to-output taken from its
       shortest path, for min analysis
     - in the same session, from the longest and shortest arrival at each
       output
   * - ``oilfish_sce_ss.spef``, ``oilfish_sce_ff.spef``
     - parasitics
     - the final stage's extraction, which both corners share, since ASAP7
       has one set of extraction rules
   * - ``oilfish_sce_func.sdc``, ``oilfish_sce_shift.sdc``
     - constraints of each mode as signoff reads them
     - ``write_sdc`` after reading the mode's constraints with the clock tree
       built, one session a mode

``write_timing_model`` keeps one clock-to-output arc for each output, from
the longest path, and a second arc in the same library does not help,
because OpenSTA maps both arcs to the first one's model. With the max view
alone, the top would therefore time hold at the receivers of our outputs
with the longest delay. In release 1.3 that is 281.3 ps too late at SS for
``s_axis_tready``, whose longest and shortest clock-to-output in the SS
models are 765.3 and 484.0 ps in the comparison below. This is why each
corner has a second library for min analysis. In OpenROAD or OpenSTA the
pair is read like this:

.. code-block:: tcl

   read_liberty -corner slow -max oilfish_sce_ss.lib
   read_liberty -corner slow -min oilfish_sce_ss_min.lib
   read_liberty -corner fast -max oilfish_sce_ff.lib
   read_liberty -corner fast -min oilfish_sce_ff_min.lib

The models hold a setup and a hold arc on every input that reaches a
register, a clock-to-output arc on every output that a register drives, and
the minimum and maximum clock insertion of both clock pins. They carry no
derate and no clock uncertainty, so the top applies its own. A few ports
have no arc. ``scan_en`` and ``test_mode`` are held at 0 in the functional
mode, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not read, and
``m_axis_tdest[1]`` is constant 0. The reset inputs have only the setup arc
of their one-period bound inside the block (see Resets).

``make views`` ends with a comparison of the models with flat timing of the
routed block (``scripts/check_views.sh``). For one input and one output of
each interface, the scan ports of both clocks, and the insertion of both
clocks, it times the flat layout with its parasitics and the models in a
one-instance wrapper, each at SS and at FF, in the same context: the
clocks, port drivers and loads of the functional constraints, every port
delay 0 from its clock edge, and no derate or uncertainty. It fails where a
figure differs by more than 8 ps. That is the hold uncertainty of the
constraints, because a larger error would use up the margin that the top
keeps for the boundary. The same check holds the abstract to the keep-out
(see Keep-out). ``make selftest-own`` feeds the comparison an SS model whose
``m_axis_tvalid`` clock-to-output is scaled by 0.9, and an abstract with an
M1 obstruction in the keep-out, to see each fail. In release 1.3 the
comparison in ``make signoff`` found all 48 figures within 1.3 ps.

.. list-table:: Models against flat timing (release 1.3), largest difference
   :header-rows: 1

   * - Port or clock
     - Figures compared
     - SS (ps)
     - FF (ps)
   * - ``s_axis_tvalid``, ``m_axis_tready``, ``ahb_hsel``, ``scan_in[1]``,
       ``scan_in[0]``
     - setup and hold at the port
     - 1.3
     - 0.8
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``ahb_hreadyout``,
       ``scan_out[1]``, ``scan_out[0]``
     - longest and shortest clock-to-output
     - 1.1
     - 0.9
   * - ``core_clk``, ``fab_clk``
     - earliest and latest arrival at the registers
     - 1.1
     - 0.6

Pins
----

Stream-in pins are on the west edge on M4, between the two in-bank SRAMs.
Stream-out pins are on the east edge on M6, which passes over the out-bank
SRAMs below the keep-out. AHB-Lite, both clocks, both resets and the test
pins are on the south edge on M5. Every pin is 0.4 um deep from the die
edge. The table is generated from the final database by
``scripts/pin_table.tcl``. Order counts from 1 at the south end of the west
and east edges and at the west end of the south edge. ``m_axis_tready``
stands between bits 65 and 66 of ``m_axis_tdata``, because it enables all
128 stream-out data registers, which follow their pins along the east edge.

.. Pin table generated by scripts/pin_table.tcl; do not edit by hand.

.. list-table:: Pins (release 1.3, 381 signal pins)
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Layer
     - Order along the edge
     - Position (um)
   * - ``s_axis_tdata[127:0]``
     - input
     - west
     - M4
     - 1 to 128, bit 0 first
     - y 46.09 to 77.96
   * - ``s_axis_tdest[1:0]``
     - input
     - west
     - M4
     - 129 to 130, bit 0 first
     - y 78.20 to 78.44
   * - ``s_axis_tlast``
     - input
     - west
     - M4
     - 131
     - y 78.68
   * - ``s_axis_tready``
     - output
     - west
     - M4
     - 132
     - y 78.97
   * - ``s_axis_tvalid``
     - input
     - west
     - M4
     - 133
     - y 79.21
   * - ``scan_en``
     - input
     - south
     - M5
     - 1
     - x 25.79
   * - ``scan_in[7:0]``
     - input
     - south
     - M5
     - 2 to 9, bit 0 first
     - x 27.37 to 38.27
   * - ``test_mode``
     - input
     - south
     - M5
     - 10
     - x 39.85
   * - ``core_clk``
     - input
     - south
     - M5
     - 11
     - x 46.86
   * - ``core_rst_n``
     - input
     - south
     - M5
     - 12
     - x 49.64
   * - ``ahb_haddr[11:0]``
     - input
     - south
     - M5
     - 13 to 24, bit 0 first
     - x 56.65 to 66.06
   * - ``ahb_hburst[2:0]``
     - input
     - south
     - M5
     - 25 to 27, bit 0 first
     - x 66.92 to 68.60
   * - ``ahb_hprot[3:0]``
     - input
     - south
     - M5
     - 28 to 31, bit 0 first
     - x 69.47 to 72.06
   * - ``ahb_hrdata[31:0]``
     - output
     - south
     - M5
     - 32 to 63, bit 0 first
     - x 72.88 to 99.37
   * - ``ahb_hready``
     - input
     - south
     - M5
     - 64
     - x 100.24
   * - ``ahb_hreadyout``
     - output
     - south
     - M5
     - 65
     - x 101.10
   * - ``ahb_hresp``
     - output
     - south
     - M5
     - 66
     - x 101.92
   * - ``ahb_hsel``
     - input
     - south
     - M5
     - 67
     - x 102.78
   * - ``ahb_hsize[2:0]``
     - input
     - south
     - M5
     - 68 to 70, bit 0 first
     - x 103.64 to 105.37
   * - ``ahb_htrans[1:0]``
     - input
     - south
     - M5
     - 71 to 72, bit 0 first
     - x 106.19 to 107.05
   * - ``ahb_hwdata[31:0]``
     - input
     - south
     - M5
     - 73 to 104, bit 0 first
     - x 107.92 to 134.41
   * - ``ahb_hwrite``
     - input
     - south
     - M5
     - 105
     - x 135.23
   * - ``fab_clk``
     - input
     - south
     - M5
     - 106
     - x 142.28
   * - ``fab_rst_n``
     - input
     - south
     - M5
     - 107
     - x 145.07
   * - ``scan_out[7:0]``
     - output
     - south
     - M5
     - 108 to 115, bit 0 first
     - x 152.08 to 166.14
   * - ``m_axis_tdata[65:0]``
     - output
     - east
     - M6
     - 1 to 66, bit 0 first
     - y 12.82 to 52.82
   * - ``m_axis_tready``
     - input
     - east
     - M6
     - 67
     - y 53.39
   * - ``m_axis_tdata[127:66]``
     - output
     - east
     - M6
     - 68 to 129, bit 66 first
     - y 54.03 to 91.54
   * - ``m_axis_tdest[1:0]``
     - output
     - east
     - M6
     - 130 to 131, bit 0 first
     - y 92.18 to 92.75
   * - ``m_axis_tlast``
     - output
     - east
     - M6
     - 132
     - y 93.39
   * - ``m_axis_tvalid``
     - output
     - east
     - M6
     - 133
     - y 93.97

.. End of the generated pin table.

The supply pins ``VDD`` and ``VSS`` are the M8 and M9 straps over the whole
block (see Power grid).

Clocks
------

The two clocks are asynchronous to each other. Every crossing between them
is inside the block, through two-flop synchronisers and held registers, and
is bounded by one core_clk period, so the block adds no path between the
clocks at the top. Each clock port drives a BUFx16f beside it, which drives
the tree's root, so a clock pin presents about 2.5 fF to the top (2.55 fF
on core_clk and 2.55 fF on fab_clk in the SS models of release 1.3).

.. list-table:: Clocks (release 1.3)
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Insertion at SS (ps)
     - Insertion at TT (ps)
     - Insertion at FF (ps)
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - 280 to 387, mean 330
     - mean 251
     - 174 to 241, mean 206
   * - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - 82 to 91, mean 86
     - mean 65
     - 50 to 57, mean 53

The ranges are the earliest and latest arrival at the registers' clock pins
from the views, with the port driver of the constraints and no derate. The
means are signoff's, from its timing of release 1.3 in the functional mode.
The earliest core_clk arrival at SS is at the clock pin of the in-bank 0
SRAM (``u_in_bank0``). There is no TT view, so at TT only signoff's mean is
given.

The port budgets below count from the mean arrival at the block's
registers. The top's tree must therefore reach our clock port one mean
insertion ahead of the registers that talk to us, about 330 ps at SS for
core_clk.

Port budgets
------------

Each budget is the part of the clock period that the constraints give to
the logic outside the block, counted from the mean clock arrival at our
registers. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both
clocks, with 5% early and late derates. Every input is driven by a BUFx4
(LVT) in the constraints, and every output drives 4 fF, except the
stream-out outputs, which drive 10 fF for the wire across the tile.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside share, max (ps)
     - Outside share, min (ps)
   * - Stream in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tdest`` in, ``s_axis_tready`` out
     - core_clk
     - 355
     - 0
   * - Stream out
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tdest`` out, ``m_axis_tready`` in
     - core_clk
     - 445
     - 0
   * - AHB-Lite
     - ``ahb_*``
     - fab_clk
     - 1,100
     - 0
   * - Scan, core chains
     - ``scan_in[7:1]``, ``scan_out[7:1]``, ``scan_en``, ``test_mode``
     - core_clk
     - 267 (0.3 of the period)
     - 0
   * - Scan, fab chain
     - ``scan_in[0]``, ``scan_out[0]``
     - fab_clk
     - 750 (0.3 of the period)
     - 0

For the streamer this means that its clock edge, at the registers that
drive ``s_axis_*`` and capture ``s_axis_tready``, is taken to be our mean
core_clk arrival. Its clock-to-output and the short wire across the abutment
must fit in 355 ps at SS, and the wire from our ``s_axis_tready`` pin and its
own setup must also fit in 355 ps. For example, a streamer flop with 60 ps
of clock-to-output at SS leaves 295 ps for its output wire. The reduction
network gets 445 ps in each direction, for the wire across the tile and its
own registers. Since the minimum shares are 0, neither neighbour may be
clocked earlier than our mean arrival by more than its own shortest
clock-to-output and wire, or hold breaks at the boundary. AHB-Lite has
1.1 ns of the 2.5 ns fab_clk period in and out.

In shift mode every port budget is 0.3 of the 10 ns period, 3 ns.
There ``scan_en`` is timed against core_clk to every core_clk flop and
clock gate. The SE pins of the 92 fab_clk scan flops are held at 1 in the
shift constraints, because every path between the clocks is bounded by one
core_clk period, which the enable's 3 ns input delay alone exceeds. The
enable's paths to those flops are therefore not timed.

Resets
------

Both reset pins are active low and asynchronous. Each is sampled by a
two-flop synchroniser in its own domain, so a domain enters and leaves reset
on the second rising edge of its clock after the pin changes. Inside the
block each reset path is bounded by one core_clk period and has no hold
check, so the top needs no timing on the reset nets beyond their minimum
length. Both clocks must run while either reset is asserted.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - At the functional clocks
   * - ``core_rst_n``
     - core_clk
     - 32 core_clk cycles and 16 fab_clk cycles, whichever is longer
     - 40 ns
   * - ``fab_rst_n``
     - fab_clk, and with ``core_rst_n`` asserted at the same time the
       open-packet bit
     - 16 fab_clk cycles and 32 core_clk cycles, whichever is longer
     - 40 ns

The two resets may be asserted and released in any order, and each may be
applied alone. The slave ignores transfers during its reset and the two
synchroniser cycles after it. The AHB master must start no transfer whose
address phase is sampled before the third rising edge of fab_clk after
``fab_rst_n`` rises. Releasing its reset two fab_clk cycles after
``fab_rst_n`` is enough. After a core reset, software must see
FAB_STATUS.CORE_READY at 1 before it accesses a core register, since such
accesses get an ERROR response until then. What each reset clears is in
the interface specification (Resets). In test mode the synchronisers are
bypassed and a domain is in reset exactly while its pin is low.

Test mode and scan chains
-------------------------

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.
Scan is full. Every flop is an SDFH scan flop. The eight chains are stitched
by placement after global placement, and after the clock tree the flops of
each chain are put in the order of their clock-tree leaves. Chain 0 holds
the fab_clk flops and chains 1 to 7 the core_clk flops, so no chain mixes
the clocks. The chains shift at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1 and both resets held high.

.. list-table:: Scan chains (release 1.3)
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - Output inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - fab_clk
     - 92
     - no
   * - 1 to 6
     - ``scan_in[6:1]``
     - ``scan_out[6:1]``
     - core_clk
     - 831 each
     - yes
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - core_clk
     - 828
     - no

The SDFH flop has only an inverted output, so a chain with an odd number of
flops inverts its data. The longest chain takes 831 shift cycles, 8.31 us at
100 MHz. In release 1.3 the worst shift setup slack is +590.5 ps at SS, on
the one-period bound of the host crossing (``u_host_core/cross_rdata[21]``
to ``u_host_fab/ahb_hrdata[21]``). The margins of the scan enable and of the
chains themselves were not read out separately for this release. Shift hold
is the functional hold (+3.3 ps at FF). These figures are from signoff's
timing of release 1.3's final database and parasitics with the shift
constraints. The chain lengths were traced on the same database from each
``scan_in`` pin to its ``scan_out`` pin. The scan shift simulation in
``make signoff-own`` shifts a walking one and a random pattern through
every chain of the final netlist.

Power grid
----------

The block's grid has M1 and M2 rails, M5 and M6 straps over the cells and
SRAMs, M7 straps, and a mesh of M8 and M9 that the bumps over the block
feed. The M8 and M9 straps are the supply pins of the abstract, and the top
connects to them only there. Signals inside the block stay on M1 to M7.

.. list-table:: Supply straps (``flow/scripts/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Straps
   * - M7
     - vertical
     - 0.544
     - 0.256
     - 10.8
     - VDD and VSS
   * - M8
     - horizontal
     - 1.6
     - 0.8
     - 5.4
     - 23 VDD and 23 VSS, VSS centred at y = 2.08 + 5.4 k um and VDD
       2.4 um above
   * - M9
     - vertical
     - 1.6
     - 0.8
     - 5.4
     - 34 VDD and 35 VSS, VSS centred at x = 2.08 + 5.4 k um and VDD
       2.4 um east

The straps that would cross the keep-out stop short of it. The IR figure
assumes VDD and VSS bumps each on a 50 um pitch, the VSS grid half a pitch
off the VDD grid in both directions, and 16 um pads. The engine pitch is
not a multiple of the bump pitch, so engines see different alignments, and
``scripts/bump_sources.tcl`` judges the worst one. It sweeps the grid's
offset over one pitch in 0.5 um steps and takes the offset that leaves the
fewest pads wholly over the die and clear of the keep-out on the poorer
rail. On this die that is an offset of (5.0, 0.0) um, with 5 VDD and 6 VSS
pads, and each pad feeds the M9 straps of its net under it at three points
6 um apart (``signoff/power_sources.toml``, generated by that script).

The limit is 3% static drop per rail. The drop is measured from the pads
down, so the package and bump drop of the top adds to it, and the 3% is
shared between the levels. In release 1.3 signoff's IR check found 1.41%
(9.90 mV) on VDD, worst at the in-bank 1 SRAM (``u_in_bank1``), and 1.25%
(8.75 mV) on VSS, worst at a core_clk leaf buffer near the east edge
(``clkbuf_leaf_19_core_clk_regs``). Its power check gives 44.0 mW at TT in
the functional mode, 24.1 mW of it in the SRAMs, from the activity of the fold
workload on the final netlist. That simulation has no cell delays, so
glitch power is left out. Both figures are estimates (see SRAM models).

Keep-out
--------

The monitor's corner is the 25 x 25 um square in the north-east corner of
the die, x 162.92 to 187.92 um and y 100.28 to 125.28 um in the block's
coordinates. It covers the core's corner and the 1.08 um margin beside it.
The block has no cells there and no wires on any layer, since its floorplan
puts a routing obstruction on M1 to M9 and Pad over it. In release 1.3 the
floorplan check of ``make signoff-own`` found it free of cells, wires, vias
and pins, with that obstruction on every routing layer. The bump alignment
above counts no pad over it.

The abstract leaves the square free, so that the top can place and connect
the monitor there. Its obstructions on M1 to M7 and their cuts cover the die
less the square, as two rectangles south and west of it, and the layers
above carry only the supply straps. Its OVERLAP shapes give the same outline,
because a LEF macro's SIZE is a rectangle. The kit's technology LEF has its
OVERLAP layer commented out, so OpenROAD reading the abstract with it warns
(ODB-0176), drops those shapes and takes the outline as the full rectangle.
The views check of ``make views`` holds the abstract to the square: no pin or
obstruction shape inside it, and OVERLAP shapes that cover exactly the
outline less the square (``scripts/check_abstract.tcl``).

SRAM models
-----------

.. list-table:: SRAMs
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x64``
     - 8
     - in-banks, out-banks, subtables, read counts
   * - ``fakeram7_64x256``
     - 1
     - bundles

The macros are the kit's abstract SRAMs. Their Liberty views are typical
only and serve both corners, so the constraints give their arcs a 10% derate
instead of 5%, and every figure that rests on them is an estimate. These are
the timing of every path through an SRAM, the earliest core_clk arrival at
SS (at an SRAM clock pin), and the SRAM power and the IR drop, which rest on
the SRAMs' typical power tables and on the 2.0 mW a macro at full rate that
the limits assume. The macros have no layout, so the GDS holds them as empty
cells and the top must merge the real SRAM layouts before its own DRC and
LVS. Simulation uses the project's behavioural models in
``rtl/macro_models/``, because the kit's model of fakeram_256x64 ORs each
write into the old word and fakeram7_64x256 ships as an empty stub.

Open items
----------

Signoff's whole run on release 1.3's layout passed every check of the
block, ``record`` among them once runs/signoff.csv had been renewed, and
``signoff run --release`` then gave SIGNOFF PASS (runs/release_1_3.rst).
Signoff has no open item of the block.

The project's own checks (``make signoff-own``) ran on the same database
and passed every item. Among them are the floorplan check, the scan shift
simulation of all eight chains, the four-state check, the SLVT share
(15.9%) and the insertion delay of both clocks. Every clock-gate group of
core_clk passed, with the ungated registers within 41.3 ps and every gated
group within 31.7 ps, against 60 ps. The register file's region covers
20.5% of the core, its worst read slack is 174.9 ps at SS and 472.1 ps at
FF, and its adjacency to the multiply-add units passes (mac0 and mac1
0.0 um and mac2 1.3 um from it, against 10 um, and no unit's box
overlapping it by more than 2.1%, against 10%). The comparison of the
models with flat timing passed (see Views), so ``make signoff`` passed as a
whole.

Port skew of core_clk passed with 16.4 ps to spare (28.0 ps against
44.45 ps at SS, on the stream-in register ``u_stream_in/head_data[126]``).
The thinnest margins are hold at FF (+3.3 ps, from the host core's
``hb_wdata[221]`` into the bundle SRAM, whose timing view is typical only)
and setup at SS (+18.7 ps, from ``m_axis_tready`` to a stream-out data
register).

Beyond sign-off, these points are open for integration:

- The timing models cover the functional mode only. Shift-mode timing at the
  top needs the netlist with the shift constraints and the parasitics.
- The abstract carries no antenna information, so nets that cross the
  block's edge are not checked for antennas by a top router that reads it.
- The comparison of models and flat timing covers the ports and clocks in
  its table, not every port, and there is no TT model.
- The hand-off constraints name internal clock pins as the reference of
  their port delays. They serve timing of the block's netlist, and at the
  top the budgets above apply to the models.
- Capture mode of scan has no constraints of its own.
