Designed reset trees: first trial for release 1.2
=================================================

flow/reset_tree.tcl builds the datapath reset as a trunk along the
centreline with a clustered branch per column and band (at most eight
loads a buffer, every buffer on VDD_EQ and outside the always-on regions),
and the cfg_rst_n tree inside the always-on block, its buffers members of
that region's group. It is not yet called by the flow.

Trial: a copy of the globally placed database of release 1.0 (8,264
datapath reset pins), the trees built, then the flow's repair_design,
detailed placement and a legal placement check; timing at the slow corner
on estimated wires with ideal clocks, each mode in a session of its own.
Nothing was routed or extracted, and sign-off did not run.

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst delay (ns)
     - Slack (ns)
     - Buffer levels
     - Buffers (buf_16 / buf_4 / buf_2)
   * - Datapath, 8,264 pins
     - 3.685 from the pin (shift), 3.500 from the synchronizer (func)
     - +3.376 / +3.341
     - 7
     - 1,222 (5 / 178 / 1,039)
   * - BIST, 544 pins
     - 3.038 / 3.031
     - +3.982 / +3.770
     - 6
     - 98 (5 / 19 / 74)
   * - cfg_rst_n, 143 pins
     - 1.175 / 1.316
     - +5.907 / +12.898
     - 3
     - 22 (0 / 4 / 18)

The path into the datapath synchronizer from the wake sequencer's register
has +2.403 ns in func, eqoff and bist, the least margin. The repair warns
that coupling could disturb 24 long reset nets (the trunk and the tops of
the branches); that is open until a routed layout has been extracted.
