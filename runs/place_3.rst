SRAMs on the M4 track grid
==========================

A trial global and detailed route of the place_2 database showed that the
router could not reach most pins of four SRAMs:

.. code-block:: text

   [WARNING DRT-0418] Term u_out_bank1/u_macro/wd_in[57] has no pins on routing grid
   (139 such pins on each of u_in_bank1, u_out_bank0, u_out_bank1)
   [WARNING DRT-0419] No routing tracks pass through the center of Term u_bundle_ram/u_macro/rd_out[0]
   (521 on the bundle SRAM)

The fakeram pins sit at 0.060 + n x 0.048 um from the macro origin and the M4
tracks at 0.012 + n x 0.048 um. With the macros on the 0.27 um row grid, only
rows with k = 4 mod 8 put the pins on tracks, and the four SRAMs that missed
had y mod 0.048 of 0.024, 0.030 and 0.036 um.

The floorplan now moves each SRAM to the nearest row whose y puts its pins on
the M4 tracks (a move of at most 1.08 um), and the floorplan check accepts a
gap of up to one row halo on the north and south edges. The same run fixed a
scan chain left open when a synchroniser's two stages fell into two chain
columns (the second stage was stitched twice), and made cells that repair puts
inside the register-file fence join its group before legalisation (DPL-0036
after hold repair in a clock-tree trial).

.. image:: place_3.png
   :width: 800

.. list-table::
   :header-rows: 1

   * - Stage
     - place_2 WNS (ps)
     - place_3 WNS (ps)
   * - global placement
     - +66.3
     - -24.9
   * - repair_design
     - +31.9
     - -24.9
   * - repair_timing
     - +31.9
     - +1.3
   * - detailed placement
     - +27.3
     - +3.3

The moved macros changed the placement and lost about 24 ps at this stage,
which is still within the placement target of -44 ps. Cells rose from 52,684
to 53,067, and SLVT is 16.8%. Timing is at SS in ``func`` with ideal clocks
and placement parasitics, as in place_2. Hold is not judged at this stage.
