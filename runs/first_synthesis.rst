First synthesis and the lane count
==================================

The full RTL at 16 canceller lanes was synthesized at the slow corner with
the locked clock (commit 1ab2f62, the flow's synthesis script).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 53,761 (51,338 without buffers)
   * - Registers
     - 7,744
   * - Area
     - 2,156,671 um2, of which 1,347,733 um2 are the 14 macros
   * - Standard-cell area
     - 808,938 um2 (about 0.70 mm2 before scan, 0.81 mm2 with the
       synthesis buffers)

The plan of record expected about 32,000 cells and 0.55 mm2 of cells. Most
of the difference is in the lanes: each of the 24 lanes holds a 16 x 5
multiplier, a 25-bit accumulator, the dithered update with its variable
shift, subtract and clamp, and the pipeline registers of the registered read,
the broadcast and the write-back. A trial of the datapath alone with the first
post-cursor row time-shared and the update finished in one stage had already
cut 6,400 cells and 1,000 registers from a first build of 55,030.

Only 16 lanes give the 14 macros that the floorplan has slots for. Twelve
lanes (an odd lane count per pair) need a macro shared across two columns and
a redrawn outline, and would remove about a quarter of the lane logic, which
still leaves about 42,000 cells. The lane count therefore stays at 16, the
specification now plans 49,000 cells, and the outline grows to fit at 52%
utilization. Nothing was added or removed to reach a size.
