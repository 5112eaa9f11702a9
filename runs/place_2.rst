Placement at 889 ps
===================

The flow's own stages (``make place``) placed the design from the synthesis of
commit ``65e5ef2`` RTL (``NUM_REGS`` = 20) on the designed floorplan: SRAMs
along the north, west and east edges, the keep-out in the north-east corner,
and the register file fenced in the middle. Timing is at the slow corner in
``func`` with scan flops, clock gates, 5% derates, 10% on the SRAMs and 27 ps
of setup uncertainty, with ideal clocks and placement parasitics.

What went wrong first
---------------------

The first placement (place_1) ran timing-driven and routability-driven global
placement on the synthesised netlist with its synthesis buffers. It took
12 to 18 minutes, diverged late and reverted, and the legaliser then failed
inside the register-file fence::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [INFO GPL-0106] Timing-driven: worst slack -1.1e-09
   [ERROR DPL-0017] cannot place instance u_compute/u_regfile/_22580_.

The synthesis buffers on the one-hot selects and the entry data were about a
third of the register file's cells, and the repair buffers that the placer
added for them were counted into the fence, which overfilled it. A plain
global placement of the same netlist ran in 35 s and, after repair_design and
repair_timing, reached WNS -2.3 ps, so the placer's timing mode was not what
the design needed.

The fix was to remove the synthesis buffers before global placement, leave
routability mode out (congestion is judged at global route), and fence the
register file again after each repair step. Timing-driven placement then
started from a clean netlist.

Result
------

.. code-block:: text

   3_1_global_place: WNS 66.3 ps, TNS 0.0 ps, 52312 cells, SLVT 17.0%
   3_2_repair_design: WNS 31.9 ps, TNS 0.0 ps, 52684 cells, SLVT 16.9%
   3_3_repair_timing: WNS 31.9 ps, TNS 0.0 ps, 52684 cells, SLVT 16.9%
   3_4_place: WNS 27.3 ps, TNS 0.0 ps, 52684 cells, SLVT 16.9%

.. code-block:: text

   Endpoint                               Delay   Delay   Slack
   m_axis_tvalid (output)                417.00  389.67   27.33 (MET)
   u_host_core/challenges[176]$_SDFFE_PP0P_/D     837.98  742.04   95.94 (MET)
   u_host_core/challenges[83]$_SDFFE_PP0P_/D      837.97  741.68   96.29 (MET)
   u_host_core/out_dest$_SDFFE_PP0P_/D            838.07  741.41   96.66 (MET)

The worst path is the core reset gating ``m_axis_tvalid`` against the
445 ps output budget, and the next ones are the core reset's fan-out to the
host registers. The register-file read (R stage) is not among the worst
hundred paths at this stage.

.. list-table:: Floorplan and scan check (scripts/check_floorplan.tcl)
   :header-rows: 1

   * - Item
     - Result
   * - outline
     - die 187.920 x 125.280 um (1.500:1), core 185.760 x 123.120 um
   * - utilization
     - 48.0% at the floorplan, 48.8% placed (plan's basis)
   * - keep-out
     - no instance, wire, via or pin inside, blocked on M1 to M9
   * - pins
     - 383 ports on their sides and layers
   * - SRAMs
     - 9 flush, on the grid, pins facing the logic
   * - register file
     - 17,072 cells, bounding box 27.0% of the core
   * - scan
     - 8 chains, 5,905 flops
   * - routing layers
     - signals on M2 to M7

``signoff run --early`` on the placed database passed lock, placement (taps),
sdc, constrained and exceptions, and ``signoff run --only crossings,structure``
on the placed database (``-D stage=3_4_place``) passed both.

Not run at this stage: clock tree, hold, routing, parasitics from extraction,
IR drop, DRC and LVS.
