Runs
====

RTL freeze
----------

The RTL is frozen at commit ceaa4e7. It synthesizes to 56,870 cells by the synthesis report (53,802
without buffers; 56,856 by the sign-off's count) with 8,960 registers, on a die of 4384.8 x 1096.2 um
(4.81 mm2) at 52.1% utilization at the floorplan, 52.2% placed and 53.0%
routed, macros included. Whole sign-off run 4 found nothing in it to change. A later RTL
change needs a reason from a report, a review or a failing test.

The RTL of release 1.2 is frozen at commit 79cafca, the RTL of its first
routed layouts (the layouts of the flow as it took shape, up to commit
5b0e492, all from that RTL). It synthesizes to 52,128 cells by the sign-off's
count with 9,279 registers. A later RTL change needs a reason from a
report, a review or a failing test.

The RTL of release 1.4 is frozen at commit c5a9f08: release 1.3's with
the MON_CTRL restart rule and ID 0x424F0140. Its layout is release 1.3's
final database with the metal-only ECO of runs/eco14.rst (final database
baa8d1d895015fdf10d33b18a763a088).

Release 1.5 keeps the RTL of 1.4. Its layout is 1.4's final database with
the scan_en repeaters of runs/scan_en15.rst, built by the release run of
commit 6f0c7e0 (final database 0ac20f3df82e31c983f1820a808c7fec).

Release 1.6 keeps the RTL of 1.4. Its layout is 1.5's final database with
the macros of rows 2 and 3 pulled apart to 0.735 um (runs/macro_gap16.rst),
built by the release run of commit ecceadb (final database
cdffc46c7e22da8e0dc1f144f07e71c5), which is not signed off.

The layout flow of release 1.3 is frozen at commit 7af590c, on the RTL
of 1.2. Its layout is the one that the second release run of 1.3 built
from a clean clone of commit 67bd49b (final database
bafe75be940e9949bf517ed54741d24a), the same as trial v14k of
runs/clock13.rst. The flow of the first release run, frozen at commit
822c2fb, is superseded.

Run table
---------

One row per run that reached a stage. Figures are at the slow corner unless
the column says otherwise. Each run that decided something has its own
record in this folder.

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
     - Cells
     - Area (um2)
   * - first placement (first_placement.rst)
     - 9711f3c
     - placement
     - -2.682
     - -512.1
     - not timed
     - 1
     - not routed
     - 53,761
     - 2,156,671
   * - RTL trial 13 (rtl_timing.rst)
     - ceaa4e7
     - placement
     - -0.021
     - -0.021
     - not timed
     - not routed
     - not routed
     - 56,870
     - 2,230,117
   * - flow placement (rtl_timing.rst)
     - 827f2a6
     - placement
     - -0.119
     - -0.205
     - not timed
     - 0
     - not routed
     - 56,870
     - 2,230,117
   * - routed run 15 (routed.rst)
     - 827f2a6
     - GDS
     - +0.415
     - 0
     - +0.093
     - 0
     - 0
     - 70,606 placed
     - 2,483,622
   * - whole sign-off run 4 (signoff_run4.rst)
     - 2e10add
     - SIGNOFF PASS
     - +0.552
     - 0
     - +0.056
     - 0
     - 0
     - 70,606 placed
     - 2,483,622
   * - whole sign-off run 5 (signoff_run5.rst)
     - 620bc5f
     - every check but record
     - +0.552
     - 0
     - +0.056
     - 0
     - 0
     - 70,606 placed
     - 2,483,622
   * - whole sign-off run 6 (signoff_run5.rst)
     - 63df465
     - SIGNOFF PASS
     - +0.552
     - 0
     - +0.056
     - 0
     - 0
     - 70,606 placed
     - 2,483,622
   * - routed run 16 (closure.rst)
     - before 535c8e2
     - GDS
     - +0.773
     - 0
     - +0.169
     - 0
     - 0
     - not counted
     - not counted
   * - routed run 17 (closure.rst)
     - before 535c8e2
     - GDS
     - +0.911
     - 0
     - +0.171
     - 0
     - 0
     - not counted
     - not counted
   * - routed run 18 (closure.rst)
     - before 535c8e2
     - GDS
     - +0.146
     - 0
     - +0.171
     - 0
     - 0
     - not counted
     - not counted
   * - routed run 19 (closure.rst)
     - before 535c8e2
     - GDS
     - +0.874
     - 0
     - +0.173
     - 0
     - 0
     - not counted
     - not counted
   * - routed run 20 (closure.rst)
     - 535c8e2
     - GDS
     - +0.874
     - 0
     - +0.173
     - 0
     - 0
     - 70,425 placed
     - 2,487,769
   * - release run (release.rst)
     - bf0a25a
     - SIGNOFF PASS
     - +0.135
     - 0
     - +0.171
     - 0
     - 0
     - 70,425 placed
     - 2,487,769
   * - ECO run 1 on routed run 20 (eco1.rst)
     - ae24db1
     - GDS
     - +0.413
     - 0
     - +0.173
     - 0
     - 0
     - 74,454 placed
     - 2,545,761
   * - release run of 1.1 (release11.rst)
     - d813c80
     - SIGNOFF PASS, both levels
     - +0.132
     - 0
     - +0.162
     - 0
     - 0
     - 74,454 placed
     - 2,545,761
   * - trial t1 of release 1.2, gated tree (clock12.rst)
     - 6fb25f6 with work-in-progress RTL, not committed
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 52,105
     - 2,210,180
   * - reset tree trial on routed run 20's placed database (reset12.rst)
     - cb249b7 (flow/reset_tree.tcl, called by a driver of its own)
     - placement
     - reset paths +2.40
     - not timed
     - not timed
     - not routed
     - not routed
     - 1,342 tree buffers
     - not measured
   * - release run of 1.2 (release12.rst)
     - f01a97e
     - sign-off
     - +0.556 (all modes)
     - 0
     - +0.096
     - 0
     - 0
     - 52,128 synthesized, 70,613 placed
     - 1.2095e6 (sign-off cell area)
   * - clock trials of 1.3 (clock13.rst)
     - 947e07e with changes, 91742a4 to 822c2fb
     - routed and extracted
     - flow's own
     - 0
     - flow's own
     - 0
     - not checked
     - 64,440 to 68,136 placed
     - 1.138e6 to 1.175e6 (cell area)
   * - first release run of 1.3 (release13.rst), superseded
     - a935b2d
     - sign-off
     - +0.293 (all modes)
     - 0
     - +0.149
     - 0
     - 0
     - 52,128 synthesized, 65,957 placed
     - 1.1570e6 (sign-off cell area)
   * - clock trials of the second release run of 1.3, v14a to v14k
       (clock13.rst)
     - 2f98bc8 with changes, to 7af590c
     - routed and extracted
     - +0.869 to +0.988 (all modes, where a partial sign-off run timed it)
     - 0
     - +0.148 to +0.159 (where timed)
     - 0
     - not checked
     - 64,941 to 65,313 placed
     - 1.1468e6 to 1.1513e6 (cell area)
   * - second release run of 1.3 (release13.rst)
     - 67bd49b
     - sign-off
     - +0.905 (all modes)
     - 0
     - +0.148
     - 0
     - 0
     - 52,128 synthesized, 65,173 placed
     - 1.1471e6 (sign-off cell area)
   * - trials of the metal-only ECO of 1.4 on 1.3's final database
       (eco14.rst)
     - 897626b with changes, to 7075a64
     - metal ECO, views, partial sign-off
     - -0.564 (flow, func, first trial) to +0.447 (flow, func)
     - -0.564 to 0
     - +0.148 (sign-off, partial run)
     - 0
     - 0
     - 65,168 placed, as 1.3
     - 1.1471e6 (sign-off cell area)
   * - first release run of 1.4 (release14.rst)
     - d712459
     - sign-off
     - +0.317 (all modes)
     - 0
     - +0.148
     - 0
     - 0
     - 52,131 synthesized, 65,168 placed
     - 1.1471e6 (sign-off cell area)
   * - second release run of 1.4 (release14.rst)
     - 40af9b4
     - sign-off
     - +0.317 (all modes)
     - 0
     - +0.148
     - 0
     - 0
     - 52,131 synthesized, 65,168 placed
     - 1.1471e6 (sign-off cell area)
   * - trials of the scan_en repeaters on 1.4's final database
       (scan_en15.rst)
     - df899fa with changes, to 6f0c7e0
     - metal ECO, views, sign-off timing subsets
     - +0.275 to +0.344 (sign-off, timing subsets of the trials at the
       default spacing)
     - 0
     - +0.145 to +0.146 (same runs)
     - 0
     - not run
     - 65,168 placed, as 1.3
     - 1.1471e6 (sign-off cell area)
   * - release run of 1.5 (release15.rst)
     - 6f0c7e0
     - sign-off
     - +0.331 (all modes)
     - 0
     - +0.148
     - 0
     - 0
     - 52,131 synthesized, 65,168 placed
     - 1.1471e6 (sign-off cell area)
   * - trials of the macro gap on 1.5's final database (macro_gap16.rst)
     - 2c764d4 with changes, to bbbe34e, and 1.89 um split after ecceadb
     - ECO, views, sign-off subsets
     - +0.302 (first trial, 1.89 um, sign-off slack subset); +0.331
       (0.735 um, commit bbbe34e)
     - 0
     - +0.125 (first trial); +0.147 (commit bbbe34e)
     - 0
     - not run
     - 65,168 placed, as 1.3
     - 1.1471e6 (sign-off cell area)
   * - release run of 1.6 (release16.rst)
     - ecceadb
     - sign-off (SIGNOFF FAIL on drc, NW.b1)
     - +0.331 (all modes)
     - 0
     - +0.147
     - 0
     - 660 NW.b1 markers of sign-off's DRC, all in the gaps between the
       macros
     - 52,131 synthesized, 65,168 placed
     - 1.1471e6 (sign-off cell area)


Cells are those of synthesis, or the placed cells without fill where the
column says so; area is synthesis area, or placed area without fill, macros
included (1,347,733 um2).

Routed runs 16 to 19 were full layouts on the scripts as they changed
before commit 535c8e2, and their WNS is the flow's own in func mode, which
does not time the test-mode reset tree (-0.559 ns on run 18 and -0.008 ns on
run 19 by make paths). The release run rebuilt routed run 20 bit for bit.

The whole sign-off run 3 (signoff_run3.rst) read the layout of routed run 15
after the final stage renamed the port nets (commit 827f2a6 with the renaming
of flow/final.tcl).

ECO run 1 is release 1.1: the functional ECO of the error monitor on the
database of routed run 20. Its WNS and hold are the flow's own, in func
mode; the release run's are sign-off's over all modes. ECO runs before it
were trials on the same database while the cone copy, the clock leaves and
the hold of the 1.0 cells took shape; runs/eco1.rst names the faults that
their sign-off subsets found.

runs/signoff.csv is generated: the sign-off command writes it when a run is
given --record, and later runs compare their main figures with it.
