Oilfish-SCE plan
================

Oilfish-SCE is one sumcheck engine of the prover accelerator. It runs a
host-compiled program of already-decoded bundles over BabyBear arithmetic in
Montgomery form, folds bound-table tiles streamed in from the west, and streams
folded tiles and round-polynomial values out to the east. The block is hardened
flat on ASAP7 as one level, ``oilfish_sce``, at a 1.125 GHz core clock
(889 ps) at the slow corner (SS, 0.63 V, 100 C). What is seen at its ports and
registers is in the interface specification (doc/interface.rst). This document
gives the structure, the clocking, the floorplan and the budgets behind them.

Data flow
---------

.. code-block:: text

   s_axis (west)                                             m_axis (east)
       |                                                          ^
   skid buffer --> in-banks 0/1 --LOAD--> memory unit            |
       |       --> subtables, read counts --GATHER--> memory unit |
       |                                      |                   |
       |                          register file (20 x 31, 15R 9W) |
       |                           |   ^ bypass from 9 results    |
       |             mac0 mac1 mac2 (8 cycles), addsub0/1 (4)     |
       |                           |                              |
       |                         store --> out-banks 0/1 --> skid buffer
   bundle SRAM --> sequencer --> decode (one-hot selects)
   AHB-Lite (south, fab_clk) --> host crossing --> core registers

A bundle passes through F (bundle SRAM read), D (decode and stall check) and R
(register read and bypass into the unit input flops), then the unit's own
stages. The issue cycle of a bundle is its R cycle. Results are in their unit's
output register in the cycle that a dependent bundle may first read them,
reach it through the bypass, and are written into the entry at the end of that
cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Latency (issued cycles)
     - Register stages
   * - multiply-add, a * b * R^-1 + c mod p
     - mac0, mac1, mac2
     - 8
     - input flops, six inner stages, output register
   * - add or subtract mod p
     - addsub0, addsub1
     - 4
     - input flops, two inner stages, output register
   * - memory unit (LOAD, GATHER)
     - memunit
     - 5
     - request, SRAM read, capture, select, output register
   * - store
     - store
     - word written at R + 1
     - data register

The multiply-add's Montgomery reduction follows "A High-Speed ASIC
Implementation of the RSA Cryptosystem", section 3.1.2.2. Because
p = 15 * 2^27 + 1, the constant p' = -p^-1 mod 2^32 = 15 * 2^27 - 1, so the
quotient and its product with p are shifts and adds. Only the 31 x 31 product
needs a multiplier: radix-4 Booth partial products with c * 2^32 as one more
row, two carry-save trees in the first stage and their merge and the low-word
add in the second. The reduced sum is below 3p, and the last two stages each
subtract p when needed.

Stalls
------

Only two things stall the engine: a LOAD into an in-bank tile that is not yet
closed, and a STORE into an out-bank tile that has not yet drained. A stall
freezes the whole compute side for whole cycles through the clock gates that
each unit has anyway, so distances between bundles and their results never
change. The freeze register is on the ungated core clock. It is set at the end
of the cycle in which decode sees such a LOAD or STORE, and it is released by
the held operation's tile state, so it cannot hang. Compute-owned SRAMs are
clocked only on their own accesses, so their outputs hold across a freeze.

Register file and its read budget
---------------------------------

The register file has ``NUM_REGS`` entries of 31 bits (20 in this build, 20 to
32 accepted), 15 read ports and 9 write ports, with a bypass from every write
port. Decode turns every register number into registered one-hot selects one
cycle early, including the bypass hits for the writes that land in the read
cycle and the highest-port-wins write selects. The R stage is then an AND-OR
tree per bit: 20 entries and 9 bypass terms, plus 8 challenge registers on a
multiply-add's port a.

The read cannot take a second cycle, so its budget is one period:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 889
   * - setup uncertainty
     - -27
   * - 5% late derate on the path (about 0.05 x 700)
     - -35
   * - flop clock-to-output and setup at SS
     - -90
   * - left for the select fan-out and the AND-OR tree with its wires
     - 737

A 37-term AND-OR is two levels of AO22 and four levels of OR or NAND-NOR, about
150 ps at SS in LVT. The rest of the budget goes to wires: every entry bit
fans out to 15 trees and every result bit to 15 trees and the 20 entries. This
is why the register file is one fenced region with the multiply-adds in
fences against its west and east sides.

Fold throughput
---------------

A fold pass over 4,096 extension entries gives 2,048 outputs. Per output entry
the program needs 4 LOADs, 4 subtractions, 16 multiply-adds (two chains of two
per coefficient, with the challenge registers holding r0 to r3 and 11 r0 to
11 r3), 4 additions and 2 STOREs. The kernel of 11 bundles carries two output
entries with 32 of its 33 multiply-add slots used, so the multiply-adds set the
rate.

.. list-table:: Fold cycle budget (4,096 entries)
   :header-rows: 1

   * - Part
     - Cycles
   * - first in-tile fill (256 words at one SRAM write a cycle)
     - 256
   * - kernel, 1,024 + 3 passes of 11 bundles (four stages)
     - 11,297
   * - last results and the last STOREs
     - about 10
   * - drain of the last out tile (256 words)
     - 256
   * - total, against 13,000
     - about 11,820

The in-banks fill faster (256 cycles a tile) than the kernel consumes them
(352 cycles a tile), and the out-banks drain faster (256 cycles) than the
kernel fills them (704 cycles), so the ping-pong banks never stall the kernel
after the first tile. The margin of about 9% holds for any ``NUM_REGS`` from
20 to 32, because the fold kernel needs fewer live entries than 20.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - compute side, fold path, streams, core registers
   * - ``fab_clk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and the fab half of the crossing

The clocks are asynchronous. Every flop has a synchronous reset or none. Each
reset pin is sampled by a two-flop synchroniser in its own domain, and a third
samples ``fab_rst_n`` in the core domain for the open-packet bit, which only
both resets together clear. In ``test_mode`` the synchronisers are bypassed.

Every AHB access to a core register crosses by a four-phase request and
acknowledge with the address and data held. Request, acknowledge and the core's
ready bit cross by two-flop synchronisers; the held address, data and read data
are qualified by them and have no reset. Every crossing path is bounded by
``set_max_delay`` of one core_clk period (0.889 ns), below the 1.78 ns that the
two-flop request synchroniser gives the held data to settle.

Clock gates are ICG cells behind the ``sce_clock_gate`` wrapper, with SE on
``scan_en``. There is one for each multiply-add and add/subtract unit, the
memory unit, the store, the sequencer, decode and register-file group, and one
in front of every SRAM, enabled only in its access cycles.

The block is one flat level, so flat timing across a hierarchy does not apply:
signoff times the whole layout at once.

Clock trees
-----------

Each clock has one tree in LVT buffers (BUFx8 and BUFx12, with a BUFx16f
root), built after placement with leaf clusters of at most 25 um. Every clock
gate is a sink of its clock's tree and drives a tree of its own, so the SRAM
clock pins hang behind their wrappers' gates on the register tree and need no
macro tree. The tree's wires are estimated on M5 (19 ohm/um) rather than at
the platform's 51 ohm/um, and the trees carry no spacing rule, because the
per-entry trees inside the register-file fence made global routing drop them
anyway.

Each SRAM's clock gate stands beside the SRAM's clock pin, 3 um from the
macro's edge, and its enable takes the long wire instead of the clock. Left
to the placer, the gates sat beside their enable logic, up to 110 um from
their SRAMs, and the SRAM clocks came 60 to 80 ps after the registers'.

Signoff allows 60 ps of slew at every clock pin at the typical corner, and
the tree is built to that figure at the slow corner. Three steps follow the
tree builder.

1. A BUFx16f beside each clock port drives the wire to the root, which is up
   to 130 um long because the clock pins are on the south edge.
2. A clock net with a pin over the limit is split at the widest gap between
   its loads, with the clocks propagated through the built tree. The split
   reads the nets marked as clock nets, and the stage marks the clock
   ports' nets and every clock gate's input and output net so before the
   tree is built, since placement no longer does. Where one
   of the tree's buffers drives the net, the part farther from it moves to
   a copy of that buffer on the same input net, placed halfway to the
   part's centre, so that the branch keeps its number of stages. Where a
   clock gate or a port buffer drives it, or it has a single load, each part
   gets a BUFx12 in series at its centre. The second kind serves each SRAM,
   whose clock pin is more than its ICGx2 gate can drive (162 ps of slew at
   SS), and the port wire; the first serves the tree's own long nets, such
   as the branch of mac2's gated tree that reaches from the register file's
   east edge to the die's south-east corner. A copy or a split buffer
   stands inside the core, and parasitics are estimated again after each
   copy, which the database edit leaves invalid.
3. A register that the tree builder hung on a net of the tree's upper
   levels gets a leaf buffer of its own, so that it is not a stage ahead of
   its group.

Buffers in series are added in the first round of the split only. Read back
in the tree stage's own session after a split, the slews stayed on some
nets those from before it, even with the delays invalidated and the clocks
propagated (75.0 ps on the 14 leaf buffers of mac2's split branch, where a
new session on the same layout read 49.1 ps). Up to release 1.0 the split
ran three rounds in series on such reads: five BUFx12 ahead of two SRAMs in
route_5, and three on one branch of mac2's tree and on one leaf of the
ungated registers in release 1.0, which made those 70 and 50 ps later than
the rest of their groups (runs/route_8.rst). Later rounds now only move
loads to copies of their driver, which adds no stage where a read is stale,
and global route reads the slews again in a session of its own.

The constraints are read again with the tree built, so that port delays
count from the mean clock arrival, and setup and hold are repaired at the
slow and fast corners together, in two rounds with legalisation after each.

Before repair, each scan chain is stitched again leaf by leaf. It keeps its
flops and ports, but the order follows the tree's leaf nets, so that a flop
feeds the SI of a flop on another leaf only where one leaf ends. On the tree
of run route_1 this cut the steps between leaves from 2,616 to 460, and with
them the shift paths that need hold buffers.

A chain's first and last flops are registers on port paths in both modes:
scan_in reaches the first flop's SI and the last flop's QN drives scan_out.
Signoff holds every register on a port path within 5% of the period (44.45
ps) of its clock's mean arrival. The restitch therefore runs after the long
clock nets are split, when the leaves are final, and opens each chain on the
leaf whose mean arrival is nearest the clock's mean and closes it on the
next nearest. Leaves that hold a synchroniser stage are not chosen for either
end. On route_4, whose chains kept their first flop and ended wherever the
nearest steps led, chain 7 began on mac2's ``high_sum_q[21]`` at 392 ps
against a mean of 335 ps at SS, the one port register over the limit. The
run route_5 records the ends that the new order gives.

The tree is budgeted by clock-gate group at SS. Every register behind one
gate, and the ungated registers as one more group, is a group.

.. list-table:: Clock-tree targets of core_clk at SS
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - latency from the port
     - at most 450 ps
     - the 5% early and late derates cost up to a tenth of the latency on a
       path whose clocks part at the root, 45 ps at most, or 5% of the
       period
   * - skew within a group
     - at most 60 ps
     - paths inside a unit are short, and each 10 ps of skew there costs
       hold buffers at FF
   * - mean latency of a group against the ungated group
     - within 60 ps
     - together with half the in-group skew on each side, no path between
       groups sees more than 120 ps, which the read budget of the register
       file (737 ps for the trees and wires) can carry

The own report (``check_targets``) gives these figures for every group. On
release 1.1's layout every group meets them: the ungated registers spread
over 30.8 ps and mac2's group over 41.1 ps, the widest two, and no group's
mean lies more than 40 ps from the ungated group's (runs/release_1_1.rst).
In release 1.0 those two groups spread over 74.7 and 83.2 ps.

Test
----

Scan is full. Every flop becomes an SDFH scan flop by the flow's own odb
script, and the chains are stitched by placement. There are eight chains:
chain 0 holds the fab_clk flops and chains 1 to 7 the core_clk flops, so the
two clocks never share a chain, and no chain ends on a synchroniser's first
stage. ``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift``,
where both clocks run at 100 MHz, ``test_mode`` is held at 1 and ``scan_en``
is timed as an input under its port budget. Only the SE pins of the 92
fab_clk flops are held at 1 there, because the enable is timed against
core_clk.

The flow leaves ``scan_en`` free, although the functional constraints hold
it at 0. Repair then buffers its 5,943 pins, which it skips for a net under
case analysis, and hold repair sees the shift paths. Global placement holds
it at 0, because the unbuffered net made the placer's timing weights diverge,
and from the tree on only its hold paths are timed, because neither mode
times its setup at the functional period.

.. list-table:: Scan chains (route_1)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - fab_clk
     - 92
   * - 1 to 3, 6
     - core_clk
     - 831 each
   * - 4
     - core_clk
     - 832
   * - 5
     - core_clk
     - 830
   * - 7
     - core_clk
     - 827

The SDFH scan flops have only an inverted output, so a chain with an odd
count inverts and one with an even count (0, 4 and 5) does not. The scan shift simulation
(``make signoff-own``) shifts a walking one and a random pattern through every
chain and checks each length and inversion.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Count
     - Content
   * - in-bank 0, 1
     - fakeram_256x64
     - 2
     - ping-pong tiles of table entries or lookup operands
   * - out-bank 0, 1
     - fakeram_256x64
     - 2
     - ping-pong folded tiles and round-polynomial values
   * - subtable 0, 1
     - fakeram_256x64
     - 2
     - tables 0 and 1, tables 2 and 3
   * - read count 0, 1
     - fakeram_256x64
     - 2
     - read counts in the same layout
   * - bundle
     - fakeram7_64x256
     - 1
     - 64 bundles

All are single-port and sit behind a wrapper with its own clock gate. The
project has its own behavioural models of both macros, because the kit's
fakeram_256x64 model ORs each write into the old word and fakeram7_64x256 ships
as an empty stub. The macros' Liberty views are typical-only, so every timing
figure on an SRAM path is an estimate and carries a 10% derate.

Floorplan
---------

.. code-block:: text

   north +--------------------------------------------------+---------+
         |      [sub0|sub1]   [cnt0|cnt1]   [bundle]        | keep-out|
         |[in0] memory unit        decode / sequencer         | 25 x 25 |
   west  |[in1] addsub0/1  register  host interface           +---------+
   s_axis|                 file     [mac1]           store  [out0]     east
         |      [mac2]              [mac0]           stream [out1]   m_axis
         |                                            out              |
   south +------------------------------------------------------------+
                  ahb_*, clocks, resets, test

The outline is a 1.5:1 rectangle, wider than tall, so data flows west to east
along the long side. The starting utilization is 48%, counted as standard-cell
area over the core area less the macros and the keep-out's part of the core.
The outline is sized with the whole keep-out reserved. Signoff's
``utilisation_pct`` counts the macros as used area, so it reads higher for the
same floorplan.

The in-banks stand on the west edge and the out-banks on the east edge under
the keep-out, with their pins (on the macro's left edge, M4) facing the core.
The subtable and read-count SRAMs stand in mirrored pairs along the north edge
with their pins facing a shared channel, and the bundle SRAM beside them, close
to decode. The keep-out of 25 x 25 um in the die's north-east corner, for
the process and thermal monitor, has no rows and is a routing blockage on
every layer. It covers the core's corner and the 1.08 um margin beside it,
and the abstract leaves it out of the block's outline and obstructions, so
that the top can place and connect the monitor there.

Register-file region and densities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below the north SRAMs the logic has a band 79 um tall that runs from the
in-banks to the out-banks. The rows of the whole core hold 13,373 um2, and
the cells with their scan twins take 7,660 um2 of it, so the core as a whole
stands at 57%. The register file should sit at about that density too. A
fence much emptier than the rest pushes the other units into what is left
and leaves them too dense to route, which is what happened in the first
full pass (fence at about 38%, the rest at 75 to 93%).

The fence is therefore sized from the register file's own cells. Its
18,587 cells from synthesis take 2,488 um2 with their scan twins, and at 60%
they would need 4,146 um2, 53.9 um wide over the band's full height of
77.0 um; with its west strip at 50% (below) it is 56.9 um wide, 4,381 um2.
Once placement has removed the synthesis buffers, its 14,624 cells take
2,176 um2, or 50% of the fence. Its bounding box is 19.2% of the core at the
floorplan, against the requirement's ceiling of 30%.

The register file is adjacent to the three multiply-add units, whose only
data are its read and write ports. Each unit has a fence of its own, sized
from its cells without synthesis buffers (6,061 cells, 881 um2 with scan) at
the same 60%, so 1,468 um2:

- mac2 stands west of the register file, in a column 32 um wide that starts
  at the in-banks' channel. Its fence is 46.2 um tall from the south edge.
  Above it, the column and the pocket between the in-banks hold the
  stream-in, memory-unit, add/subtract and tile logic. 32 um is the width at
  which that room (about 1,400 um2 of rows for about 840 um2 of cells) stays
  near 60%.
- mac0 and mac1 stand stacked on the register file's east side from the
  south edge, each 47.4 x 31.1 um. A 12 um column along the out-banks is
  left for stream-out and the store unit, and the room above the two
  fences takes decode, the sequencer and the host interface. With an 8 um
  column the stream-out data registers went under the south out-bank, 90
  um from ``m_axis_tready``, whose enable then reached them through 20
  buffers in series and missed the placement's setup target by 60 ps.

Inside its fence the register file stands in three strips of the fence's
full height: the read trees of the ports whose units stand west of it (mac2
and the add/subtract units, 18.5 um at 50% of its cells), the entries with
their write logic (20.4 um at 60%), and the read trees of the ports whose
units stand east of it (mac0, mac1 and the store unit, 18.0 um at 60%). A
tree is the logic in the fan-in of its port's read data up to the flops,
with its own select and bypass flops. In one fence the placer put the roots
of all 15 trees in its middle, so every read net left from there, and
detailed routing did not converge in that middle (runs/place_6.rst). Global
placement makes the three strips one group again.

The trees are laid out by bit, so the net of each registered read or bypass
select runs its strip's whole height, and the select flops stand at the
strip's middle with the buffers that repair puts on their nets. With the
west strip at 60%, its middle held 130 of those buffers and 81% of cell
area in a 10 x 15 um box at global route, and the router's last
violations all stood there (runs/place_7.rst). The west strip is also
crossed by the write data of mac2, the add/subtract units and the memory
unit, so it gets the most room. The fence is 56.9 um wide in all, its
bounding box 20.4% of the core at global route.

The register file's fence therefore starts 32 um east of the in-banks'
channel. What is left outside the four fences is 3,536 um2 of rows for
2,308 um2 of cells, or 65%, as counted at the floorplan with the synthesis
buffers.

The global placer packs a fence's cells up to its target density and leaves
the rest of the fence empty: at 0.65 it filled the west strip's west side
to 65% and left its east side nearly empty, where its cells needed 57% of
the room, and repair then filled that side to 94 to 96% (runs/place_7.rst).
So the target is 0.58, below every fence's own minimum feasible density
(57% for the west and middle strips, 62 to 68% for the rest). Where a fence
is denser than the target, the placer raises the target to that fence's own
and spreads it evenly, so each fence is spread over its room. It places each fence as a problem of its own beside the rest, and
three of its settings follow from that (runs/place_5.rst): its timing-driven
repair stays virtual, since buffers that it keeps join no fence; it makes no
routability-driven passes, whose returns to an earlier snapshot left the
cells outside the fences spread apart; and the density penalty grows by at
most 3% an iteration instead of 5%, as the placer's divergence message
advises. Two more details keep its own accounting right. The channels in
front of SRAM pins are kept free as fixed cells on their rows during global
placement instead of as placement blockages, because the placer counts
every blockage against each fence's room as well (GPL-0301) and would raise
its target density to match. And once the first legalisation has put each
unit's cells inside its fence, the fences become groups without a region,
so that later repair and tree buffers are legalised where they are needed
rather than pushed out of the fences.

The core reset's synchroniser feeds, through the reset's buffer tree, the
gates of ``s_axis_tready`` at the west edge and ``m_axis_tvalid`` at the
east edge. The placer leaves it beside ``core_rst_n`` at the south edge's
west end, 170 um from the gate of ``m_axis_tvalid``, whose path then missed
setup by 19 to 43 ps once the register file had more room (runs/place_7.rst).
Global placement therefore moves it to the middle of the south edge before
legalisation, between the two gates.

Placement is judged on wire estimates 1.2 times the platform's resistance
and capacitance per um. At that scale the median slack of the 400 worst
endpoints matched the global route's on the same paths of run route_1,
where the platform's figures were 19 ps optimistic. Repair keeps 45 ps of
setup margin at placement (about 5% of the period), 30 ps after the tree and
15 ps at global routing.

Stream-in pins are on the west edge, AHB-Lite, clocks, resets and test pins on
the south edge. The keep-out and the two out-banks cover most of the east edge
on M4, so stream-out pins go on M6, which passes over the macros.

Power grid and IR budget
------------------------

The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros
(whose supply pins are on M4), M7 straps, and an M8 and M9 mesh fed from bumps
over the block. Signals route on M1 to M7.

VDD and VSS bumps are each on a 50 um pitch, with the VSS grid half a pitch
off the VDD grid in both directions, and a pad is 16 um wide. The engine pitch
is not a multiple of the bump pitch, so engines see different alignments.
The drop is judged at the worst one: ``scripts/bump_sources.tcl`` sweeps the
grid's offset over one pitch in 0.5 um steps, counts the pads that lie wholly
over the die and not over the keep-out, and takes the offset that leaves the
fewest on the poorer rail. On the 187.92 x 125.28 um die that is 5 VDD and 6
VSS bumps (offset 5.0, 0.0 um), against 12 at the best alignment. Each bump is
given to signoff as three points on each M9 strap of its net under its pad
(``signoff/power_sources.toml``, generated).
The limit is 3% per rail, about 21 mV at the typical corner's 0.7 V. With the
nine SRAMs at 2.0 mW each and the logic at about 20 mW, the block draws about
38 mW, or about 55 mA per rail, on about 0.024 mm2. With five bumps on VDD each
carries about 11 mA, which is why M8 and M9 are a full mesh of 1.6 um straps on
a 5.4 um pitch.

Size
----

The requirements plan about 50,000 cells and accept 20 to 32 register-file
entries, set after the first synthesis to come nearest that size. The first
full synthesis (ORFS, hierarchical, LVT and SLVT, ``NUM_REGS`` = 24) gave
60,406 cells and 7,660 um2 of standard cells. The register file alone was
21,513 cells, of which about 4,900 are buffers that synthesis adds for the
select and data fan-outs. At 20 entries the register file scales to about
18,300 cells and the design to about 57,000 with buffers, or about 50,000
without them, which is the nearest to the planned size within the accepted
range. The fold kernel needs 17 live entries, so 20 keeps its rate.
``NUM_REGS`` is therefore 20.

.. list-table:: First synthesis by module, ``NUM_REGS`` = 24
   :header-rows: 1

   * - Module
     - Cells
   * - register file
     - 21,513
   * - mac0, mac1, mac2 (each)
     - 7,025
   * - decode
     - 4,139
   * - core registers and bundle staging (host, core side)
     - 3,561
   * - memory unit
     - 1,784
   * - stream out
     - 1,666
   * - stream in
     - 1,509
   * - sequencer
     - 1,419
   * - addsub0, addsub1 (each)
     - 1,293
   * - tiles
     - 498
   * - AHB slave (host, fab side)
     - 404
   * - store
     - 154
   * - whole design
     - 60,406

Freeze
------

The RTL is frozen at commit ``65e5ef2``, the last commit that changed a file
under ``rtl/``. The runs through global routing (runs/route_1.rst) gave no
reason for an RTL change, so the frozen RTL is the one that passed the
testbench, coverage and mutants.
A later RTL change needs a reason from a report, a review or a failing test,
and is made as an ECO on the frozen design.

The outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 187.92 x 125.28 um (23,543 um2)
   * - Core
     - 185.76 x 123.12 um (22,871 um2), inset 1.08 um on every side
   * - Keep-out
     - 25 x 25 um in the north-east corner of the core
