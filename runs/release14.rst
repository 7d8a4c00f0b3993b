Release runs of 1.4
===================

Second release run
------------------

The second release run of 1.4 started ``make signoff`` in a clean clone
of commit 40af9b4 with an empty build folder, on 25 December 2026, at 8
threads for the layout and eight jobs for the sign-off. It took 102
minutes, 77 of them in the sign-off. It rebuilt release 1.3 from release
commit 67bd49b (``release: PASS``, bafe75be940e9949bf517ed54741d24a) and
release 1.1 from release commit 38e9703 (``release: PASS``,
605a28d94d03f089fa7b14075b840e2b), applied the metal-only ECO, built every
view of 1.4 and its manifest, ran the whole sign-off of 1.4 with --record,
and then the project's checks. The final database has the checksum
baa8d1d895015fdf10d33b18a763a088, the same as the first run's, and the
sign-off gave SIGNOFF PASS (30 passed) with the figures of the first run
below. Every project check and every failing case passed, and ``make signoff``
ended with exit code 0: the port arcs against 1.3 passed on the 12 models,
with no figure beyond 0.01 ns and the 33 patched ports listed.

First release run
-----------------

The first release run of 1.4 started ``make signoff`` in a clean clone of
commit d712459 with an empty build folder, on 25 December 2026, at 8
threads for the layout and eight jobs for the sign-off. It took 112
minutes, 81 of them in the sign-off. It rebuilt release 1.3 from release
commit 67bd49b in 7 minutes (``release: PASS``, final database
bafe75be940e9949bf517ed54741d24a as doc/release.rst records), and release
1.1 from release commit 38e9703 beside it (``release: PASS``,
605a28d94d03f089fa7b14075b840e2b). It then applied the metal-only ECO to
the final database of 1.3 (runs/eco14.rst), built every view of 1.4 and
its manifest, ran the whole sign-off of 1.4 with --record, and then the
project's checks. The final database of 1.4 has the checksum
baa8d1d895015fdf10d33b18a763a088, the same as the last ECO trial in the
working build.

The sign-off gave SIGNOFF PASS. ``make signoff`` ended with exit code 2,
from one project check that could not run: ``make model-arcs`` compared the
models before ``make eco-paths`` had written the list of patched ports,
because the list was not its prerequisite, and failed on the missing file
(``MISS: cannot read patched ports``). Commit 40af9b4 makes the list a
prerequisite. In the same build, at that commit, the whole list of project
checks then ran again: every check and every failing case passed, ``make`` ended with exit code 0,
and ``make model-arcs`` passed on the 12 models with no figure beyond
0.01 ns and the 33 patched ports listed, 19 of them changed.

The layout is in runs/layout14.png, drawn from the final DEF of this run
by ``make layout-picture``, with the nets of the ECO in black.

Sign-off
~~~~~~~~

The whole run of signoff/bing_olivine.toml. The frozen check compared the
final DEF with the final DEF of 1.3 that ``make release13`` rebuilt,
keeping the base layers, ports, pins, pin order and outline, with no
exception::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 120 s
    PASS  grid         9 of 9 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  crossings    8 of 8 items passed, 201 s
    PASS  frozen       5 of 5 items passed, 325 s
    PASS  placement    3 of 3 items passed, 428 s
    PASS  macros       7 of 7 items passed, 462 s
    PASS  rtl          6 of 6 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  electrical   37 of 37 items passed, 508 s
    PASS  corners      18 of 18 items passed, 512 s
    PASS  slack        81 of 81 items passed, 512 s
    PASS  routing      6 of 6 items passed, 576 s
    PASS  bench        16 of 16 items passed, 744 s
    PASS  exceptions   3 of 3 items passed, 859 s
    PASS  constrained  33 of 33 items passed, 860 s
    PASS  clocks       32 of 32 items passed, 860 s
    PASS  sdc          43 of 43 items passed, 860 s
    PASS  coverage     3 of 3 items passed, 900 s
    PASS  lvs          10 of 10 items passed, 906 s
    PASS  power        4 of 4 items passed, 1372 s
    PASS  gatesim      24 of 24 items passed, 1473 s
    PASS  ir           3 of 3 items passed, 1609 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  drc          3 of 3 items passed, 4867 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_workload_start_ns=71263 bench_workload_end_ns=2.123e+05
      bench_cycles_per_symbol=32 synth_cells=52131 die_area_um2=4.8066e+06
      core_area_um2=4.6855e+06 cell_area_um2=1.1471e+06
      wire_length_um=4.8577e+06 power_mw=195.8 period_ns=7.352
      setup_slack_ns=0.317 hold_slack_ns=0.14822 timed_endpoints=1.1297e+05
      exceptions=9 excepted_endpoints=15830 max_delays_ns=7.352
      outline_ratio=4
    SIGNOFF PASS bing_olivine: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized and moved, and 32
nets rerouted: the 33 nets whose connections the ECO changed, less the
cut-off XOR's output, which has no wire. The worst setup, +0.317 ns in func
and bist at the slow corner, is the new path from adc_valid to the toggle;
1.3's +0.905 ns path is unchanged (eqoff, +0.905 ns). Hold is +0.148 ns, as
1.3. Power 195.80 mW against 1.3's 195.78 mW, 0.02 mW more. Static IR at
the workload's power: VDD_EQ 0.61%, VDD 0.41%, VSS 0.64% (at most 1.6%;
1.3: 0.61%, 0.41%, 0.64%). Coverage 99.5% of lines and 98.9% of branches.
Mutants 29 of 30 and 18 of 20 in control logic, the survivors those of
1.3: bus_active, which is never reset, and the reset term of the macro
wrappers' read-gate enable, which the unit bench fails.

``make release12`` ran once in the working checkout at commit d712459,
with its release folder removed first. It rebuilt release 1.2 from release
commit f01a97e in 7 minutes and matched the release note (``release:
PASS``, e7d9715254206b8275ff756829830dbd).

CI (``make ci`` through .ci/run) passed 18 of 18 steps in fresh clones of
commits 4351f0b (801 s of steps at five jobs), 2b295dd (851 s) and 567672b
(846 s).
