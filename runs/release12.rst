Release run of 1.2
==================

The release run of 1.2 started ``make signoff`` in a clean clone of commit
f01a97e with an empty build folder, on 24 December 2026, at 8 threads for
the layout and eight jobs for the sign-off. It took 93 minutes. It rebuilt
release 1.1 from release commit 38e9703 (``release: PASS``, final database
605a28d94d03f089fa7b14075b840e2b as doc/release.rst records) beside the
layout of 1.2, then ran the whole sign-off of 1.2 with --record, and then
the project's checks. The sign-off gave SIGNOFF PASS. ``make signoff``
ended with exit code 2, because one project check, ``make model-arcs``,
failed, as signoff/pending lists; every other project check passed. The
layout is bit for bit the one that the flow of commit 5b0e492 gave on the
working machine (same final database checksum). CI in a fresh clone of
f01a97e passed 14 of 14 steps in 623 s at six jobs.

The layout is in runs/layout12.png.

Sign-off
--------

The whole run of signoff/bing_olivine.toml; its figures are in
runs/signoff.csv under bing_olivine (setup +0.556 ns and hold +0.096 ns over
every mode and corner, 192.66 mW, 52,128 synthesized cells)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  placement    3 of 3 items passed, 149 s
    PASS  crossings    8 of 8 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  frozen       4 of 4 items passed, 272 s
    PASS  grid         9 of 9 items passed, 297 s
    PASS  bench        16 of 16 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 394 s
    PASS  electrical   37 of 37 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  corners      18 of 18 items passed, 422 s
    PASS  slack        81 of 81 items passed, 424 s
    PASS  macros       7 of 7 items passed, 568 s
    PASS  rtl          6 of 6 items passed, 588 s
    PASS  exceptions   3 of 3 items passed, 810 s
    PASS  constrained  33 of 33 items passed, 811 s
    PASS  clocks       32 of 32 items passed, 811 s
    PASS  sdc          43 of 43 items passed, 813 s
    PASS  lvs          10 of 10 items passed, 822 s
    PASS  routing      6 of 6 items passed, 861 s
    PASS  power        4 of 4 items passed, 1101 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  ir           3 of 3 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 4599 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bing_olivine: 30 passed; not applicable: rebuilt, levels, faults, record

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Power-cycle simulation of the final netlist (``make gates``)
     - PASS: 1,000 symbols bit-exact after the power cycle, 348 before, 20
       monitor reads compared, no output or always-on register unknown
   * - Scan shift through every chain (``make gates``)
     - PASS: 18 chains, 9,279 of 9,279 scan flops, 166 clock gates in their
       clock paths, 1,174 shifts
   * - Reset simulation (``make gates``)
     - PASS
   * - Domains (``make check-domains``)
     - PASS: every cell on its domain's supply, every crossing through a
       clamp, gates and spares in their domains, no switched diode on an
       always-high net
   * - Reset slack from every reset pin and synchronizer (``make reset-slack``)
     - func, eqoff and bist +2.625 ns, shift +3.534 ns (at least 2.0)
   * - Port-register latency against 1.1 (``make port-latency``)
     - PASS at both corners: eq_clk 1.952 / 0.835 ns, cfg_clk 1.920 /
       0.799 ns (1.1: 1.967 / 0.837 and 1.934 / 0.807)
   * - Gated branches (clock report)
     - 48 of 166 beyond 0.1 ns of their column at the slow corner (worst
       +0.772 ns, u_eq/u_mon0/u_cg_square), 8 at the fast corner (worst
       +0.350 ns); open in signoff/pending
   * - Port arcs of the timing models against 1.1 (``make model-arcs``)
     - FAIL: misses on pcs_tx_*, pwr_*, s_axi_* and scan_* in the models of
       every mode; open in signoff/pending
   * - Timing models, constraints and abstract (``make check-views``)
     - PASS: largest model difference 7.4 ps against 10 ps; every written SDC
       gives the mode's slack; abstract 0 misses
   * - Unit benches (monitor, read gate) and every failing case
     - PASS; each failing case failed its bad input

What was not checked: the gated branches and the port arcs are compared by
the project's own scripts only; no chip-level timing with the 1.2 models
was run.
