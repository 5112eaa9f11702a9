Clock tree and global route trial
=================================

This trial ran clock tree synthesis, post-tree repair and global routing on
the place_3 database. The clock-tree stage is ``flow/scripts/cts.tcl``
(``make cts``). The global-route stage was run from an earlier draft of
``flow/scripts/global_route.tcl``, and the later stages have not run.

Clock tree
----------

Four tree settings were compared on the place_2 placement, by the slow-corner
latency at the registers and the slow-corner setup and hold slack after the
tree.

.. list-table::
   :header-rows: 1

   * - Setting
     - Latency min..max (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - default clustering, level balancing
     - 282..372
     - +18.9
     - -37.0
   * - without level balancing
     - 282..372
     - +18.9
     - -37.0
   * - BUFx12 and BUFx16f, clusters of 12
     - 261..370
     - not read
     - not read
   * - sink cluster diameter 25 um (chosen)
     - 269..359
     - +13.8
     - -32.8

Hold repair of the first setting added 4,877 hold buffers, and legalisation
then failed with DPL-0036 on 54 clock and hold buffers that repair had placed
inside the register-file fence without joining its group. The flow now adds
every ungrouped cell inside the fence to it before legalising.

On place_3 with the chosen setting, the tree used 376 buffers (BUFx8, BUFx12,
BUFx16f in LVT) for 5,942 sinks:

.. code-block:: text

   before repair: slow setup WNS -15.7 ps, slow hold -44.5 ps, fast hold -33.4 ps
   after repair:  slow setup WNS -26.4 ps, slow hold -1.5 ps, fast setup +167.5 ps, fast hold -8.3 ps
                  55192 cells, SLVT 16.2%, 1111 hold buffers
                  clock-pin slew at most 122.0 ps, 121 pins over 60 ps

The repair itself reached +0.8 ps setup and +10 ps hold. The final
legalisation then moved cells by 2.1 um on average (58.9 um at most) and
lengthened the wiring by 8%, which gave the figures above, so the tree stage
should legalise once after the tree and once after repair. The run of the
committed stage reported 1,510 hold buffers with a 10 ps hold margin and the
HB delay cells allowed (4,582 without them). The worst clock-pin slew is the
root buffer's input, fed from the port over a long wire.

Global route
------------

Global routing of the same database with adjustments of 0.5 on M2, 0.35 on M3
and 0.15 above had no overflow before the tree (M2 60%, M3 54%, M4 51%), but
after the tree it went into the router's extra iterations to remove overflow
and was stopped after 35 minutes at iteration 16 of 50. Two short probe
routes repeated the same cycle, in which the router dropped the clock nets'
spacing rules inside the register-file fence, where the per-entry clock
trees sit:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_compute\/u_regfile\/g_entry\[15\].entry_clk

The next run builds the tree without spacing rules (``-apply_ndr none``) and
lowers the placement density inside the fence if the congestion stays. The
router also reported the scan enable unbuffered:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 5943 terminals.

Findings to act on
------------------

- ``scan_en`` reaches 5,943 pins with no buffer tree, because repair_design
  leaves a net under case analysis alone. It needs a buffer tree of its own
  before the clock tree, or signoff's electrical check and shift-mode timing
  will fail.
- 121 clock pins are over signoff's 60 ps clock-pin slew at the typical
  corner's limit as measured at the slow corner, so the tree needs stronger or
  more buffers near the leaves.
- Setup lost about 30 ps from placement to the tree, and hold repair cost
  1,111 buffers. Neither is closed.
