Runs
====

One row per run of the flow that decided something. Timing is at the slow
corner in ``func``. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - synth_1
     - 8d9f28d
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 7,660
     - synth_1_numregs.rst
