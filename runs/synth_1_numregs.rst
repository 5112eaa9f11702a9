First synthesis and the register-file size
==========================================

The first full synthesis of the design ran through ORFS (``make synth``,
``flow/config.mk``: hierarchical, LVT and SLVT, no adder map, mapped at the
slow corner for 889 ps) at ``NUM_REGS`` = 24, from commit ``8d9f28d``.

.. code-block:: text

   60406 1.47E+04 cells
   Chip area for top module '\oilfish_sce': 14683.114800
     of which used for sequential elements: 1787.216400 (12.17%)
   21513 sce_regfile$oilfish_sce.u_compute.u_regfile
    7025 sce_mac$oilfish_sce.u_compute.u_mac0

The macros take 7,020 um2 of that area, so the standard cells are about
7,660 um2. The register file alone is 21,513 cells, against 13,000 to 14,000 in
the plan, and about 4,900 of them are buffers that synthesis adds on the
one-hot selects and the entry and bypass data, which fan out to 15 read trees.
The same register file through Yosys and ABC with a delay target of 889 ps, and
no buffering, was 13,305 cells at 24 entries, 11,349 at 20 and 16,463 at 32.

Decision: ``NUM_REGS`` = 20. It scales the register file to about 18,300
cells and the design to about 57,000 cells with buffers, or about 50,000
without them, the nearest to the planned 50,000 within 20 to 32. The fold
kernel needs 17 live entries (the schedule generator's report), so the fold
rate holds.

Not checked here: timing, which waits for placement.
