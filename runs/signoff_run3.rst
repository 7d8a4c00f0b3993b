Whole sign-off run 3
====================

The first whole run of the sign-off command (commit 827f2a6 with the port-net
renaming of the final stage) read the routed layout of run 15. Two earlier
starts were stopped after a few minutes: the netlist that the command writes
from the DEF named a port buffer and its net alike, and left the net in front
of each output buffer under the port's own name, so rtl, structure, equiv,
crossings and parasitics could not read it. The final stage now names every
port's net after its port and renames the net that kept that name.

Lines of the report, as printed:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    FAIL  structure    4 of 6 items passed, 74 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 19 more
    PASS  placement    3 of 3 items passed, 88 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  grid         9 of 9 items passed, 152 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  crossings    8 of 8 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  macros       7 of 7 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 357 s
    PASS  electrical   37 of 37 items passed, 360 s
    PASS  slack        81 of 81 items passed, 392 s
    PASS  corners      18 of 18 items passed, 396 s
    PASS  exceptions   3 of 3 items passed, 609 s
    PASS  clocks       32 of 32 items passed, 613 s
    PASS  constrained  33 of 33 items passed, 616 s
    PASS  sdc          43 of 43 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 648 s
    PASS  rtl          7 of 7 items passed, 727 s
    PASS  power        4 of 4 items passed, 729 s
    PASS  routing      6 of 6 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  ir           3 of 3 items passed, 944 s
    PASS  lvs          10 of 10 items passed, 1215 s

structure failed on four constant outputs (s_axi_bresp, s_axi_rresp, always
OKAY) and 24 unread inputs (the two low address bits, WSTRB and write data
above bit 15), which the interface leaves unused. They are now listed with
that reason, and `--only structure` then passed 7 of 7 items.

DRC runs the kit's main and extra rules on the 4.8 mm2 die and had not
finished when the first version of this record was written. The run went on
and ended as follows:

::

    PASS  drc          3 of 3 items passed, 6112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bing_olivine: run once with --record, and commit it
    SIGNOFF FAIL bing_olivine (not signed off): 28 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, faults

The record check failed only because no run had yet recorded its figures.

Power at the workload was 216 mW, above the plan's 145 to 160 mW, and the
static drop at that power was 0.68% on VDD_EQ, 0.61% on VDD and 0.70% on VSS
against the limit of 1.6%.
