First routed layouts
====================

The flow was taken from placement to a routed, filled and merged GDS on the
RTL as it changed, and then on the frozen RTL (commit ceaa4e7). Each row is a
run that decided something; figures are the flow's own timing, setup at the
slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reached
     - Setup / TNS / hold (ns)
     - Overflow
     - Router violations
     - Outcome
   * - 1
     - first full flow
     - GDS
     - +0.338 / 0 / +0.001
     - 741 over the reserve
     - 0
     - the macros' BIST clock pins stayed on the tree; they are now taken off
       it by their clock flag
   * - 2
     - that fix
     - GDS
     - +0.550 / 0 / +0.087
     - 3 to 4 over the reserve
     - 0
     - sign-off subset: 19 ports reach logic without a buffer
   * - 4
     - new RTL
     - global route
     - +0.624 / 0 / +0.100
     - 44
     - not routed
     - incremental rerouting crowded the die margin; a full reroute follows
       repair since
   * - 6
     - full reroute, port buffers kept through repair
     - GDS
     - +0.246 / 0 / +0.083
     - 0
     - 0
     - sign-off subset: scan_in[1] unbuffered; reset recovery in shift
       -2.066 ns over 2,706 endpoints
   * - 7
     - flow constraints with test_mode and scan_en free
     - global route
     - -2.538 / -1,254.8 / +0.077
     - 3
     - not routed
     - taken back
   * - 11
     - scan ports buffered after stitching
     - GDS
     - +0.470 / 0 / +0.091
     - 0
     - 0
     - sign-off subset: reset recovery in shift -1.247 ns
   * - 12
     - a 1.5 ns bound from the reset pin to the synchronizers
     - global route
     - -1.100 / -2.43 / +0.034
     - 0
     - not routed
     - the synchronizers lay too far from the pin; taken back
   * - 15
     - synchronizers beside the eq_rst_n pin, macro taps limited to a
       fanout of 8
     - GDS
     - +0.415 / 0 / +0.093
     - 0
     - 0
     - sign-off subset passes

The reset recovery in shift mode was the one cause that the flow alone could
not see: with test_mode set, the eq_rst_n pin drives every switched register
past the synchronizers, so the whole reset tree is timed from the pin. Moving
the two synchronizers into the hub's band B beside the pin cured it (+0.552
ns in the sign-off subset of run 15).

Sign-off subset of run 15 (placement, grid, antenna, macros, electrical,
slack, routing, clocks), all passed::

    PASS  placement    3 of 3 items passed
    PASS  grid         9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       32 of 32 items passed

Clock trees of the final layout at the slow corner, from the project's clock
report on extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean latency (ns)
     - Skew (ns)
   * - eq_clk
     - 8,812
     - 1.847
     - 0.337
   * - cfg_clk
     - 145
     - 1.989
     - 0.008

The macros are clocked 0.476 ns ahead of their lanes on average (0.305 to
0.700 ns) at the slow corner and about 0.2 ns at the fast one. The two
measures of the cfg_clk balance disagree: the layout tool puts cfg_clk 0.006
ns off eq_clk, the project's report 0.142 ns late, and the sign-off's own
port skew is 0.142 ns, within its limit.

Left open from these runs: four of the 17 antenna diodes sit in the switched
domain on nets driven from ports (adc_sample[38], scan_in[13] to [15]), so
they would conduct from a high port with VDD_EQ off; the domain check does
not look at diodes.
