Run place_5: the multiply-add units fenced beside the register file
===================================================================

Release 1.1 signed off with one item of the project's own checks open: the
register-file report's adjacency. mac0 overlapped the register file's box
by 37.4% with 2 operand flops across it, and mac1 and mac2 stood 25.8 and
41.9 um from it (runs/regfile_release_1_1.txt). Fences for the units had
made global placement diverge in three earlier tries (runs/place_4.rst, B,
D and E). This record finds why, and gives the floorplan and placer
settings that place all three units against the register file.

All trials ran global placement alone, on 4 threads, from release 1.1's
scan netlist (``2_3_scan.odb`` of commit ``bfa294d``). Unit boxes hold the
middle 90% of a unit's cell area on each axis, as in the register-file
report, and gaps are measured to the box of the register file's cells.

Where the units went, and why
-----------------------------

The units connect to the register file and to nothing else but the clock:
125 nets each (93 operand bits in, 31 result bits out). Decode has 663
nets to it, the host interface 250 (the challenge registers on port a),
the memory unit 128 and each add/subtract unit 94. With the register file
a fence across the band's full height, only its west and east sides take
neighbours, and the placer gave the east side to mac0, decode and the host
interface. mac1 and mac2 went on beyond them.

The placer's own weights do not change this. Net weights set in the
database (``dbNet setWeight``, 8 on the units' 373 nets) left the placer's
wire length at iteration 284 exactly as without them (282,214,665), so it
does not read them.

Why the fences diverged
-----------------------

The placer runs one Nesterov problem a fence and one for the rest, and the
rest sees every fence as filled. Three mechanisms showed in the trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Fences (density at the floorplan)
     - Placer settings
     - Result
   * - t2
     - register file moved 20 um east, mac2 west of it, mac0 and mac1 east, at 65%
     - as release 1.1
     - diverged at iteration 690 (GPL-0307), wire length +28% in the last 10 iterations
   * - t1
     - as t2
     - timing-driven repair virtual
     - stuck at overflow 0.21 to 0.32 in every fence, diverged at iteration 1,340
   * - t4
     - as t2, at 60%
     - virtual repair
     - after the sixth routability pass returned to its snapshot, the rest went to overflow 0.82 and 2.3 m of wire; stopped
   * - t5
     - as t4
     - virtual repair, no routability passes
     - fences at 0.14 to 0.22 by iteration 390 while the rest rose from 0.20 to 0.66, then diverged
   * - t8
     - as t4
     - virtual repair, no routability passes, density penalty at most 3% an iteration
     - converged at iteration 787, all problems under 0.10, 332 mm of wire
   * - t9
     - as t4
     - as t8 at 1%
     - converging slowly (overflow 0.11 to 0.13 at iteration 2,100); stopped

- **Repair buffers.** The placer's timing-driven repair keeps the buffers
  that it adds, and they join no fence. Those on the fenced units' nets are
  pushed out of the fences while their loads stay inside. In t2 the wire
  length rose 28% in ten iterations; with the repair virtual (t1) it did
  not.
- **Tight fences.** At 65% of their cells (67.4% in the placer's own count,
  which adds room for pins) the units' fences could not spread below an
  overflow of 0.2 (t1). At 60% they could.
- **Routability passes.** Each pass returns every problem to one snapshot,
  taken when the fences stood at different overflows. After the last
  return the rest spread apart (t4).
- **Penalty growth.** With the stock growth of the density penalty, 5% an
  iteration, the fences reached low overflow first, and the cells outside
  them were then pushed harder each iteration until they spread apart (t5).
  The placer's divergence message advises a smaller growth; at 3% (t8) all
  five problems converged together.

Two other orders were tried. Holding the units' cells fixed after a first
pass to overflow 0.35 made the placer count the rest at 96.7% (t6), and a
second pass from that seed restarted its filler cells, undid the seed and
left mac2 9.8 um from the register file (t7). The register file's fence
alone with the virtual repair converged as before (t3, iteration 750); its
legalisation failed in the trial (DPL-0017), whose script had left a second
copy of the fence's box in the region.

Unit boxes after t8's global placement:

.. code-block:: text

   u_mac2     x  22.0  36.8  50.4  y   6.2  26.3  46.6
   u_mac0     x 108.3 132.4 156.5  y   5.1  17.3  28.7
   u_mac1     x 108.3 132.6 156.9  y  32.4  44.5  55.8
   u_regfile  x  54.7  79.2 103.1  y   7.6  43.1  76.0   (box of all cells 52.3 to 105.1, 3.5 to 78.8)
   gaps: mac0 3.2 um, mac1 3.3 um, mac2 2.0 um; no overlap

Settings taken into the flow
----------------------------

- Floorplan: the register file's fence as before (53.9 x 77.0 um) but 32 um
  east of the in-banks' channel; mac2's fence west of it (32.0 x 46.2 um from
  the south edge); mac0 and mac1 stacked on its east side (54.4 x 27.0 um
  each), leaving 8 um along the out-banks. The units' fences are sized at
  60% of their cells without synthesis buffers, which placement removes
  first. The derivation is in doc/plan.rst.
- Global placement: ``-keep_resize_below_overflow 0`` (timing-driven repair
  virtual), no ``-routability_driven``, ``-max_phi_coef 1.03``.
- Found in the flow runs below: a 12 um column for stream-out,
  ``m_axis_tready`` in the middle of its pin group, and in the tree stage
  copies inside the core, parasitics estimated after each copy, and the
  clock network's nets marked as clock nets.

First flow run
--------------

The settings went into the flow at commit ``a966f39`` and the kept build
folder ran from the floorplan on 8 threads. Global placement converged at
iteration 785 and put the three units 2.6, 2.6 and 1.6 um (mac0, mac1,
mac2) from the register file's box, with no overlap.

Two faults stopped it:

- **Placement timing.** Repair left setup at -10.4 ps, and detailed
  placement at -14.9 ps, against the stage's +45 ps target (release 1.1:
  +41.2 ps). Every failing path ran from ``m_axis_tready`` (445 ps of input
  delay) to the stream-out data registers through 20 BUFx12f in series. The
  column east of the units' fences was 8 um wide, and 38 of the 128 data
  registers stood in the strip under the south out-bank (y 1 to 9 um), 90 um
  from the ``m_axis_tready`` pin (y 93.4 um); in release 1.1 they stood at y
  32 to 90 um. The column is now 12 um wide (commit ``33ffa1b``), and the
  units' east fences 50.4 x 29.2 um.
- **Tree stage.** The first split of a long clock net by copying its driver
  placed the copy at y = -3.0 um, outside the die, and the next parasitics
  estimate stopped (EST-0104). The net was a fab_clk tree net whose driver
  stood beside the fab_clk port on the south edge. Copies and split buffers
  are now placed inside the core.

Second flow run
---------------

Commit ``33ffa1b`` ran in a clean clone with an empty build folder (the
first attempt at release 1.2). Global placement again converged (iteration
787). Placement reached +25.0 ps at SS (target +45 ps), still on paths from
``m_axis_tready`` to the stream-out data registers. A trial with a 16 um
column, on 6 threads from the kept folder's synthesis, reached +2.3 ps, so
the column stayed at 12 um.

The registers follow their pins along the east edge, where the 128 data
pins stand in bus order from y 12.8 to 93 um, and ``m_axis_tready`` stood at
the north end (y 93.4 um), so its enable crossed the whole edge whatever the
column's width. It now stands in the middle of the stream-out group (y 53.4
um), and the rest of the group moves by one pin slot (commit ``c3215b8``).
This changes the pin table in doc/integration.rst.

The tree stage stopped again with EST-0104, with every copy inside the
core. The copies are made by database edits, which leave their nets'
parasitics invalid, and the next ``insert_buffer`` of the same round
refuses to start on that state. Release 1.1's tree made its copies after
its series buffers and never met this order. The parasitics are now
estimated again after each copy. On the first run's placement, the tree
stage then ran through (22 nets split over three rounds), and a new session
on its database read core_clk skew 49.7 ps (route_8, same check: 60.8 ps),
every clock-gate group within 41.3 ps,
setup -33.7 ps at SS before global route and hold +15.0 ps at FF. The
position that the stage prints for a copy is the one before it is moved
into the core (y = -3.0 and -2.9 um for two fab_clk copies).

Third flow run
--------------

Commit ``c3215b8`` ran in a clean clone with an empty build folder (the
second attempt at release 1.2). Placement reached +11.7 ps at SS, where the
worst paths were now the flow's free scan enable, which sign-off holds at 0
in the functional mode; the ``m_axis_tready`` paths had left the list. The
tree stage ran through: +31.6 ps setup at SS, +15.0 ps hold at FF, and a
new session on its database read core_clk skew 55.2 ps and every clock-gate
group within 26.7 ps. The register-file report on that database passed
every item: gaps 0.5, 0.4 and 0.0 um, overlap 0.0, 0.0 and 9.1% (mac2's box
against the register file's, whose repair buffers reach 4 um west of its
fence), no operand flop across, and read slack +182.5 ps at SS.

Global route then read the nine SRAM clocks at 158 to 164 ps of slew at the
clock gates' outputs and 118 to 122 ps at the SRAMs' clock pins (SS), where
release 1.1 read at most 60.6 ps. The tree stage had not put a buffer in
front of any SRAM. Its split reads only nets marked as clock nets, and the
SRAM clock nets were signal nets: up to release 1.1 the placer's kept repair
had marked the clock network, and with the repair virtual nothing did. The
run was stopped in detailed routing. The tree stage now marks the clock
ports' nets and every clock gate's input and output net as clock nets
before it builds the tree (commit ``22ee4e9``).

Run route_9: from the tree stage at 22ee4e9
-------------------------------------------

In the same clone, after a pull to ``22ee4e9``, ``make signoff`` redid the
stages whose inputs had changed, from the tree stage on; synthesis and
placement were those of the clean run of ``c3215b8``, whose inputs they
share. This is not a release: the build was not one ``make signoff`` from a
clean checkout.

- Tree stage: each of the nine SRAM clocks got its BUFx12 in the first round
  of the split (14 nets split, none in the second round). Setup +30.0 ps at
  SS, hold +15.0 ps at FF, 734 hold buffers, clock-pin slew at most 56.6 ps
  in the stage's own reading.
- Global route: no overflow, 664 mm of wire (release 1.1: 617 mm), more of
  it on M5 to M7 (usage 26.6, 24.0 and 8.8% against 19.4, 17.1 and 1.8%).
  Setup +18.2 ps at SS and hold +10.9 ps at FF after repair, 995 hold
  buffers. The stage read clock-pin slew at most 83.2 ps at SS (9 pins over
  60 ps); a new session that routed the same database again read at most
  72.2 ps, at the inputs of three leaf buffers of the register file's
  gated tree (``clknet_2_1_0_u_compute/group_clk``), and every register's
  clock pin under 60 ps.
- Detailed routing converged far more slowly than release 1.1's:

  .. code-block:: text

     iteration     0       1       2       3       4       5
     route_9   47,592  31,720  34,515  18,142  13,272  11,096
     1.1       33,028  12,316  11,839   1,396     408     221

  Iteration 4 took 11 minutes on 14 threads and left 555 mm of wire
  (release 1.1 at the end: 506 mm), with the violations spread over M2 to
  M5 (shorts 1,226, 987 and 703 on M2, M3 and M4; end-of-line keep-out
  1,512, 1,469, 2,056 and 658 on M2 to M5).

The run was stopped after iteration 5, at 11,096 violations, since at
about 11 minutes an iteration it could not reach sign-off in this session.

The router's report of iteration 5 puts every one of the 11,096 violations
inside the register file's fence (x 51.8 to 105.7 um), and most of them in
its middle, counted here in 10 um bins:

.. code-block:: text

   y \ x    60    70    80    90   100
     70     0    31   491    28     0
     60    26   349   618   188     0
     50   195   848 3507   487    46
     40     8   603 1482   299     0
     30    50   113 1001   365    12
     20     0   113   217    13     0

With units on both sides, the register file's read ports now leave it west
(mac2) as well as east (mac0 and mac1), and the nets of the first shorts
also include ``bram_rdata``, the bundle SRAM's read data on its way to
decode, crossing the fence. Routing demand in the fence's middle is the
cause to work on next; its density, what crosses it, and the placer's
dropped routability passes are the candidates. Release 1.1 stays the
release.

CI rehearsal
------------

``.ci/run`` on a fresh clone at ``81c844c`` (the flow of ``22ee4e9``) with an
empty HOME passed in 35 min 12 s (release 1.1's rehearsal: 17 min 17 s).
Global placement, with its two virtual timing-driven repairs, took most of
the difference. Its result equalled the clean run's (same unit boxes and
the same -3,246.9 ps before repair), the floorplan and scan check passed,
and ``signoff run --early`` gave 5 passed.
