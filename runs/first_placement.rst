First placement on the designed floorplan
=========================================

The first synthesis (commit 9711f3c) was placed on the designed floorplan:
4294.08 x 1073.52 um (4:1), 52.28% utilization, five columns of 854.8 um,
macro rows at y = 143.6, 499.0 and 635.9 um, the always-on strip and register
block as exclusive regions, and every unit fenced into its band. Timing was
read at the slow corner before any setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS
     - -2.682 ns
   * - TNS
     - -512 ns
   * - Failing endpoints
     - 587 (canceller lanes 262, FFE 154, DFE lanes 126, combiner 39, BIST
       flags 6)
   * - Overflow at a trial global route
     - 1 (Metal4)

The worst path of each cause:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - u_bist/expect_final to u_ram_c31/bist_fail
     - -2.68
     - one register fans out to all 14 comparators across 2.2 mm
   * - u_ctla0/data_parity to u_canc00/wr_data
     - -2.30
     - 35 gates of dithered update, subtract and clamp in one cycle, and
       2.3 ns of wire across the band
   * - u_ffe1/select_dither to u_ffe1/tap
     - -1.32
     - 35 gates of FFE tap update
   * - u_comb3/band_a_copy to u_comb3/y
     - -0.92
     - 46 gates in the second combine cycle

Two faults of the flow were found and fixed on the way. Joining the Metal1
rails to Metal5 straps laid over them stacked vias along the whole core
width and left 72,000 vertical overflows, so the Metal5 straps now sit
between the rails. Placement pulled each pair's logic towards the centre
until every unit was fenced into its column and band.

The causes are logic depth and one die-wide fan-out, so they were fixed in
the RTL (see rtl_timing.rst).
