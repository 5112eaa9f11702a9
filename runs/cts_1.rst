Clock tree and global route trial
=================================

This trial ran clock tree synthesis, post-tree repair and global routing on
the place_3 database with stage scripts that are still being written. They
are not part of this commit, so the figures here are not yet reproducible
from the repository, and the record is kept for what it decided and found.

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

Global route
------------

Global routing of the same database with adjustments of 0.5 on M2, 0.35 on M3
and 0.15 above had no overflow before the tree (M2 60%, M3 54%, M4 51%), but
after the tree it went into the router's extra iterations to remove overflow
and had not finished when this record was written. The router also reported
the scan enable unbuffered:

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
