Release runs of 1.3
===================

Second release run
------------------

The second release run of 1.3 started ``make signoff`` in a clean clone of
commit 67bd49b with an empty build folder, on 25 December 2026, at 8
threads for the layout and eight jobs for the sign-off. It took 97
minutes, 78 of them in the sign-off, whose DRC alone took 77. It rebuilt
release 1.1 from release commit 38e9703 (``release: PASS``, final database
605a28d94d03f089fa7b14075b840e2b as doc/release.rst records) beside the
layout of 1.3, then ran the whole sign-off of 1.3 with --record, and then
the project's checks. The sign-off gave SIGNOFF PASS. ``make signoff``
ended with exit code 2, because one project check failed, the port arcs
against 1.1 (``make model-arcs``), a target of 1.3 that signoff/pending
lists. Every other project check and every failing case passed. The final
database has the checksum bafe75be940e9949bf517ed54741d24a, the same as
trial v14k of runs/clock13.rst built in the working build.

CI (``make ci`` through .ci/run) passed 17 of 17 steps in a fresh clone of
the same commit at five jobs, in 1,023 s of steps.

The layout is in runs/layout13.png, drawn from the final DEF of this run
by ``make layout-picture``.

Sign-off
~~~~~~~~

The whole run of signoff/bing_olivine.toml; its figures are in
runs/signoff.csv under bing_olivine (setup +0.905 ns and hold +0.148 ns
over every mode and corner, 195.78 mW, 1,147,096 um2 of cells, 52,128
synthesized cells). The goals held the outline, power at most 200 mW,
fewer synthesized cells than 1.1 and the cell area at most 1,160,000 um2::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    3 of 3 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 198 s
    PASS  frozen       4 of 4 items passed, 288 s
    PASS  bench        16 of 16 items passed, 348 s
    PASS  crossings    8 of 8 items passed, 367 s
    PASS  grid         9 of 9 items passed, 451 s
    PASS  rtl          7 of 7 items passed, 593 s
    PASS  routing      6 of 6 items passed, 595 s
    PASS  coverage     3 of 3 items passed, 646 s
    PASS  macros       7 of 7 items passed, 797 s
    PASS  parasitics   3 of 3 items passed, 804 s
    PASS  electrical   37 of 37 items passed, 805 s
    PASS  slack        81 of 81 items passed, 810 s
    PASS  corners      18 of 18 items passed, 810 s
    PASS  lvs          10 of 10 items passed, 865 s
    PASS  power        4 of 4 items passed, 925 s
    PASS  exceptions   3 of 3 items passed, 1238 s
    PASS  clocks       32 of 32 items passed, 1238 s
    PASS  constrained  33 of 33 items passed, 1239 s
    PASS  sdc          43 of 43 items passed, 1240 s
    PASS  gatesim      24 of 24 items passed, 1439 s
    PASS  ir           3 of 3 items passed, 1457 s
    PASS  mutants      2 of 2 items passed, 1591 s
    PASS  drc          3 of 3 items passed, 4648 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_workload_start_ns=71263 bench_workload_end_ns=2.123e+05 bench_cycles_per_symbol=32 synth_cells=52128 die_area_um2=4.8066e+06 core_area_um2=4.6855e+06 cell_area_um2=1.1471e+06 wire_length_um=4.8541e+06 power_mw=195.78 period_ns=7.352 setup_slack_ns=0.90523 hold_slack_ns=0.14822 timed_endpoints=1.1297e+05 exceptions=8 excepted_endpoints=15832 max_delays_ns=7.352 outline_ratio=4
    SIGNOFF PASS bing_olivine: 30 passed; not applicable: rebuilt, levels, faults, record

Static IR at the workload's power: VDD_EQ 0.61%, VDD 0.41%, VSS 0.64%
(at most 1.6%). Coverage 99.5% of lines and 98.9% of branches; mutants 29
of 30 and 18 of 20 in control logic, the survivors those of 1.2 (the reset
term of the macro wrappers' read-gate enable, which the unit bench fails,
and bus_active).

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Power-cycle, reset and scan-shift simulation of the final netlist
       (``make gates``)
     - PASS: 18 chains, 9,279 of 9,279 scan flops, 841 clock gates in their
       clock paths
   * - Domains (``make check-domains``)
     - PASS: every cell on its domain's supply, every crossing through a
       clamp, 841 clock gates and 510 spare cells in their domains
   * - Reset slack from every reset pin and synchronizer (``make reset-slack``)
     - func, eqoff and bist +2.558 ns, shift +3.111 ns (at least 2.0)
   * - Port-register latency against 1.1 (``make port-latency``)
     - PASS at both corners: eq_clk 1.956 / 0.833 ns, cfg_clk 1.932 /
       0.805 ns (1.1: 1.967 / 0.837 and 1.934 / 0.807)
   * - Gated branches against their column's free registers (strict clock
       report)
     - PASS at both corners: none of the 838 gates and clones of the
       datapath beyond 0.1 ns, worst -0.095 ns at the slow corner
       (u_eq/u_mon0/u_cg_square_4) and +0.079 ns at the fast corner
       (u_eq/u_ram_c30/u_cg_read_2); the report counts 841 gates with the
       three of the always-on block
   * - Port arcs of the timing models against 1.1, port by port
       (``make model-arcs``)
     - FAIL: 1,616 port figures beyond 0.05 ns over the 12 models, 198 in
       func at the slow corner; open in signoff/pending
   * - Cells by group against the targets of 1.3 (``make cell-table``)
     - PASS: placed cells 65,168 (at most 66,000), hold buffers 3,235 (at
       most 3,400), tie cells 822 (at most 1,000)
   * - Timing models, constraints and abstract (``make check-views``)
     - PASS
   * - Unit benches (monitor, read gate) and every failing case, those of
       the clock report, the port arcs and the cell table included
     - PASS; each failing case failed its bad input

Cells by group
~~~~~~~~~~~~~~

``make cell-table`` in the working build with CELL_TABLE_DEF naming the
final DEF of trial v14k, whose final database has this run's checksum,
beside release 1.2 as ``make release12`` rebuilt it there; release 1.1 is
the layout that ``make release11`` rebuilds. The release run's own cell
table passed on the same figures without the 1.2 column.

.. list-table:: Cells and area by group
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1 area (um2)
     - 1.2 cells
     - 1.2 area (um2)
     - 1.3 cells
     - 1.3 area (um2)
   * - Scan flops
     - 9,343
     - 594,220
     - 9,279
     - 589,892
     - 9,279
     - 590,081
   * - Logic
     - 47,191
     - 440,966
     - 40,348
     - 385,805
     - 40,293
     - 386,043
   * - Hold buffers (leaf name hold*)
     - 3,306
     - 31,917
     - 6,758
     - 74,862
     - 3,235
     - 31,799
   * - Clock tree and delay buffers
     - 1,629
     - 27,786
     - 2,203
     - 52,472
     - 1,973
     - 33,274
   * - Clock gates
     - 1
     - 31
     - 167
     - 5,151
     - 842
     - 25,971
   * - Repair and port buffers
     - 10,124
     - 82,363
     - 6,993
     - 60,195
     - 7,173
     - 56,865
   * - Tie cells
     - 2,854
     - 20,713
     - 3,300
     - 23,950
     - 822
     - 5,966
   * - Reset tree
     - 
     - 
     - 1,143
     - 12,351
     - 1,143
     - 12,351
   * - Spares
     - 
     - 
     - 408
     - 4,719
     - 408
     - 4,719
   * - Antenna diodes
     - 6
     - 33
     - 19
     - 103
     - 5
     - 27
   * - Total
     - 74,454
     - 1,198,028
     - 70,618
     - 1,209,501
     - 65,173
     - 1,147,096
   * - Placed cells without fill, taps and diodes
     - 74,448
     - 1,197,996
     - 70,599
     - 1,209,397
     - 65,168
     - 1,147,069

.. list-table:: Cells left out of the groups
   :header-rows: 1

   * - Left out
     - 1.1 cells
     - 1.2 cells
     - 1.3 cells
   * - Fill and decap
     - 174,912
     - 174,778
     - 176,283
   * - Taps
     - 0
     - 0
     - 0
   * - Macros
     - 14
     - 14
     - 14

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Figure
     - Target
     - 1.3
     - Result
   * - Placed cells without fill, taps and diodes
     - at most 66,000
     - 65,168
     - met
   * - Hold buffers
     - at most 3,400
     - 3,235
     - met
   * - Tie cells
     - at most 1,000
     - 822
     - met

First release run (commit a935b2d, superseded)
----------------------------------------------


The release run of 1.3 started ``make signoff`` in a clean clone of commit
a935b2d with an empty build folder, on 25 December 2026, at 8 threads for
the layout and eight jobs for the sign-off. It took 94 minutes. It rebuilt
release 1.1 from release commit 38e9703 (``release: PASS``, final database
605a28d94d03f089fa7b14075b840e2b as doc/release.rst records) beside the
layout of 1.3, then ran the whole sign-off of 1.3 with --record, and then
the project's checks. The sign-off gave SIGNOFF PASS. ``make signoff``
ended with exit code 2, because three project checks failed, each on a
target of 1.3 that signoff/pending lists: the strict clock report (three
gated branches at the slow corner), ``make model-arcs`` and ``make
cell-table`` (hold buffers). Every other project check and every failing
case passed. The layout is bit for bit the one that the flow of commit
822c2fb gave on the working machine (final database
e7d032a0fe2bca63110e8216901ca277).

In the same session ``make release12`` rebuilt release 1.2 from its release
commit f01a97e in the working build (``release: PASS, release 1.2 rebuilt
with final database e7d9715254206b8275ff756829830dbd, as the release note
records``), and CI (``make ci`` through .ci/run) passed 17 of 17 steps in a
fresh clone of commit 433eff0 at five jobs, in 896 s of steps. The later
commits change the cell table's column names with 1.2 built, the power
table's groups, documents and records.

The layout is in runs/layout13.png.

Sign-off
~~~~~~~~

The whole run of signoff/bing_olivine.toml; its figures are in
runs/signoff.csv under bing_olivine (setup +0.293 ns and hold +0.149 ns over
every mode and corner, 195.88 mW, 1,156,999 um2 of cells, 52,128
synthesized cells). The goals held the outline, power at most 200 mW,
fewer synthesized cells than 1.1 and the cell area at most 1,160,000 um2::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  placement    3 of 3 items passed, 187 s
    PASS  bench        16 of 16 items passed, 249 s
    PASS  frozen       4 of 4 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  crossings    8 of 8 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   37 of 37 items passed, 342 s
    PASS  slack        81 of 81 items passed, 353 s
    PASS  corners      18 of 18 items passed, 354 s
    PASS  grid         9 of 9 items passed, 424 s
    PASS  macros       7 of 7 items passed, 446 s
    PASS  coverage     3 of 3 items passed, 468 s
    PASS  rtl          6 of 6 items passed, 526 s
    PASS  routing      6 of 6 items passed, 548 s
    PASS  exceptions   3 of 3 items passed, 684 s
    PASS  constrained  33 of 33 items passed, 684 s
    PASS  clocks       32 of 32 items passed, 684 s
    PASS  sdc          43 of 43 items passed, 685 s
    PASS  power        4 of 4 items passed, 773 s
    PASS  lvs          10 of 10 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 1281 s
    PASS  ir           3 of 3 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 4572 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_workload_start_ns=71263 bench_workload_end_ns=2.123e+05 bench_cycles_per_symbol=32 synth_cells=52128 die_area_um2=4.8066e+06 core_area_um2=4.6855e+06 cell_area_um2=1.157e+06 wire_length_um=4.951e+06 power_mw=195.88 period_ns=7.352 setup_slack_ns=0.293 hold_slack_ns=0.14901 timed_endpoints=1.1294e+05 exceptions=8 excepted_endpoints=15822 max_delays_ns=7.352 outline_ratio=4
    SIGNOFF PASS bing_olivine: 30 passed; not applicable: rebuilt, levels, faults, record

Static IR at the workload's power: VDD_EQ 0.61%, VDD 0.43%, VSS 0.63%
(at most 1.6%). Coverage 99.5% of lines and 98.9% of branches; mutants 29
of 30 and 18 of 20 in control logic, the survivors those of 1.2 (the reset
term of the macro wrappers' read-gate enable, which the unit bench fails,
and bus_active).

Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Power-cycle, reset and scan-shift simulation of the final netlist
       (``make gates``)
     - PASS: 18 chains, 9,279 of 9,279 scan flops, 833 clock gates in their
       clock paths
   * - Domains (``make check-domains``)
     - PASS: every cell on its domain's supply, every crossing through a
       clamp, 833 clock gates and 510 spare cells in their domains
   * - Reset slack from every reset pin and synchronizer (``make reset-slack``)
     - func, eqoff and bist +2.606 ns, shift +3.223 ns (at least 2.0)
   * - Port-register latency against 1.1 (``make port-latency``)
     - PASS at both corners: eq_clk 1.981 / 0.845 ns, cfg_clk 1.924 /
       0.800 ns (1.1: 1.967 / 0.837 and 1.934 / 0.807)
   * - Gated branches against their column's free registers (strict clock
       report)
     - FAIL at the slow corner: 3 of 830 beyond 0.1 ns,
       u_eq/u_mon3/u_cg_square_3 -0.210 ns, u_eq/u_mon2/u_cg_square_4
       +0.139 ns, u_eq/u_comb0/g_post[3].u_cg_post +0.106 ns; PASS at the
       fast corner (worst +0.066 ns); open in signoff/pending
   * - Port arcs of the timing models against 1.1, port by port
       (``make model-arcs``)
     - FAIL: 2,054 port figures beyond 0.05 ns over the 12 models, 222 in
       func at the slow corner; open in signoff/pending
   * - Cells by group against the targets of 1.3 (``make cell-table``)
     - FAIL on hold buffers, 3,453 against at most 3,400; placed cells
       65,950 (at most 66,000) and tie cells 822 (at most 1,000) met; open
       in signoff/pending
   * - Timing models, constraints and abstract (``make check-views``)
     - PASS
   * - Unit benches (monitor, read gate) and every failing case, those of
       the clock report, the port arcs and the cell table included
     - PASS; each failing case failed its bad input

The clock report after the tree, on wires estimated from placement, put
288 gated branches more than 0.1 ns from their columns (worst -0.399 ns);
the ECO balances them on the extracted layout, which the final reports
above judge.

Cells by group
~~~~~~~~~~~~~~

``make cell-table`` in the working build, whose final layout has the
release run's checksum, after ``make release12`` had rebuilt release 1.2
there; release 1.1 is the layout that ``make release11`` rebuilds.

.. list-table:: Cells and area by group
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1 area (um2)
     - 1.2 cells
     - 1.2 area (um2)
     - 1.3 cells
     - 1.3 area (um2)
   * - Scan flops
     - 9,343
     - 594,220
     - 9,279
     - 589,892
     - 9,279
     - 589,896
   * - Logic
     - 47,191
     - 440,966
     - 40,348
     - 385,805
     - 40,350
     - 385,388
   * - Hold buffers (leaf name hold*)
     - 3,306
     - 31,917
     - 6,758
     - 74,862
     - 3,453
     - 33,505
   * - Clock tree and delay buffers
     - 1,629
     - 27,786
     - 2,203
     - 52,472
     - 2,421
     - 37,803
   * - Clock gates
     - 1
     - 31
     - 167
     - 5,151
     - 834
     - 25,725
   * - Repair and port buffers
     - 10,124
     - 82,363
     - 6,993
     - 60,195
     - 7,240
     - 61,610
   * - Tie cells
     - 2,854
     - 20,713
     - 3,300
     - 23,950
     - 822
     - 5,966
   * - Reset tree
     - 
     - 
     - 1,143
     - 12,351
     - 1,143
     - 12,351
   * - Spares
     - 
     - 
     - 408
     - 4,719
     - 408
     - 4,719
   * - Antenna diodes
     - 6
     - 33
     - 19
     - 103
     - 7
     - 38
   * - Total
     - 74,454
     - 1,198,028
     - 70,618
     - 1,209,501
     - 65,957
     - 1,156,999
   * - Placed cells without fill, taps and diodes
     - 74,448
     - 1,197,996
     - 70,599
     - 1,209,397
     - 65,950
     - 1,156,961

What was not checked: the gated branches, the port arcs and the cell groups
are judged by the project's own scripts only; no chip-level timing with the
1.3 models was run.
