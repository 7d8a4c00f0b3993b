# Bing-Olivine

Bing-Olivine is the four-pair MIMO receive equalizer of a bonded Ethernet
line chip: PAM-16 at 4.25 MBd per pair, 50 Mb/s over 1 km. Each pair has a
T-spaced FFE, an echo and NEXT canceller driven by the four transmit streams,
and a MIMO decision-feedback equalizer, all adapting by sign-error LMS. It
is one flat block, `bing_olivine`, in IHP SG13G2 at 136 MHz, with 14 two-port
SRAMs and the datapath on the switched supply VDD_EQ.

![Routed layout of release 1.2](runs/layout12.png)

**Status: release 1.2, power recovery, a drop-in replacement for release
1.1.** The release run of 1.2 started `make signoff` in a clean clone of
commit f01a97e with an empty build folder (runs/release12.rst). It rebuilt
release 1.1 from its release commit 38e9703 and matched the checksum that
doc/release.rst records, built 1.2 to GDS and every hand-off view, and gave
SIGNOFF PASS on the whole sign-off of 1.2, whose frozen check holds ports,
pins, pin order and outline to 1.1's final layout. The project's checks
passed but one, the comparison of the port arcs with 1.1's, which is open
(signoff/pending), so `make signoff` ended with exit code 2. Every figure below is
that run's unless its row names another. Later commits change documents and
records only. The RTL of 1.2 is frozen at commit 79cafca. Releases 1.0
(bf0a25a) and 1.1 (38e9703) are built from their release commits
(doc/release.rst).

| Target (specification) | Measured, release 1.2 | Run |
|---|---|---|
| Power at the training workload at most 200 mW | 192.7 mW (1.1: 223.5 mW); macros 105.6 mW, cells 87.1 mW (runs/power.rst) | release run of 1.2 |
| Fewer synthesized cells than 1.1's 59,656 | 52,128 cells, 9,279 registers | release run of 1.2 |
| eq_clk 136 MHz, slow corner, OCV, all four modes | slack 81 of 81 items; worst setup +0.556 ns, worst hold +0.096 ns over every mode and corner | release run of 1.2 |
| Every reset path at least 2.0 ns of setup slack in every mode | +2.625 ns in func, eqoff and bist, +3.534 ns in shift, at the slow corner (`make reset-slack`) | release run of 1.2 |
| Port-register latency within 0.05 ns of 1.1's | eq_clk 1.952 / 0.835 ns, cfg_clk 1.920 / 0.799 ns at the slow / fast corner (1.1: 1.967 / 0.837, 1.934 / 0.807) (`make port-latency`) | release run of 1.2 |
| Gated branches within 0.1 ns of their column | missed: 48 of 166 beyond at the slow corner (worst +0.77 ns), 8 at the fast corner (signoff/pending) | project clock report, release run of 1.2 |
| Port arcs of the timing models compared with 1.1's | compared; differences beyond 0.05 ns on pcs_tx_*, pwr_*, s_axi_* and scan_* (signoff/pending) | `make model-arcs`, release run of 1.2 |
| Bit-exact against the reference model, bench of 1.1 unchanged | 16 of 16 bench runs on RTL, gatesim 24 of 24 on both netlists; coverage 99.5% of lines, 98.9% of branches; mutants 29 of 30 and 18 of 20 in control logic; the two read-gate mutants fail the unit bench `make sram-gate-unit` | release run of 1.2 |
| Power-cycle and scan-shift simulation of the final netlist | PASS: 1,000 symbols bit-exact after the power cycle, no always-on register or output unknown; 18 chains shifted with the 166 gates in their clock paths (`make gates`) | release run of 1.2 |
| Clamps, domains, gates and spares in their domains | PASS (`make check-domains`) | release run of 1.2 |
| Spare cells, about 0.5% of the placed cells | 51 groups, 408 gates (0.58% of 70,613 placed cells), listed in the integration notes | release run of 1.2 |
| Static IR at most 1.6% at the workload's power | VDD_EQ 0.60%, VDD 0.45%, VSS 0.62% at 192.7 mW | release run of 1.2 |
| Ports, pins, pin order and outline of 1.1 | frozen 4 of 4 items | release run of 1.2 |
| DRC (no waiver) and LVS | DRC 3 of 3 items, 0 violations; LVS 10 of 10 items | release run of 1.2 |
| Equivalence, RTL check, crossings | equiv 6 of 6, rtl 6 of 6, crossings 8 of 8 | release run of 1.2 |
| Planned size, about 32,000 cells as placed | missed: 52,128 synthesized (ceiling 64,000), 70,613 placed (signoff/pending) | release run of 1.2 |

CI (`make ci` through .ci/run) passed 14 of 14 steps in a fresh clone of
commit f01a97e at six jobs in 10 minutes.

Release 1.1 stays as signed off on commit d813c80 (runs/release11.rst),
and the release run of 1.2 rebuilt it from its release commit.

Release 1.0 stays as signed off on commit bf0a25a: its level passed again in
the release run of 1.1 (SIGNOFF PASS, 29 passed).

## Closed and open

Closed:

- Release 1.2, power recovery: 192.7 mW at the training workload against
  223.5 mW for 1.1, from 166 clock gates in the RTL, idle stages held and
  1,900 pipeline flip-flops off the reset tree (specification, section
  Clock gates and reset groups), with the bench of 1.1 unchanged and
  bit-exact. Its layout keeps 1.1's ports, pins, pin order and outline, so
  it drops into the chip in place of 1.1 (doc/release.rst, integration
  notes, section Release 1.2).
- Designed reset trees in place of the slew-repair chains: every reset path
  has at least 2.6 ns of setup slack in every mode, where 1.1 had +0.132 ns
  in shift.
- The port-register latency of both clocks within 0.05 ns of 1.1's at both
  corners, with the free tree delayed only to 1.1's latency.
- Spare gates for metal-only changes in every band and the always-on block.
- Release 1.1, the per-pair error monitor, as a functional ECO on release
  1.0 (runs/eco1.rst, runs/release11.rst), and release 1.0 (runs/release.rst),
  both buildable from their release commits.
- The project's checks know the gates and spares: the layout check's scan
  rule, the domain check and the gate-level scan trace, each with a failing
  case; the checks against 1.1 (port latency, model arcs, reset slack,
  gated branches), each with a failing case.

Open (signoff/pending):

- Gated branches. 48 of 166 gated branches lie more than 0.1 ns from their
  column's free registers at the slow corner (worst +0.77 ns at
  u_eq/u_mon0/u_cg_square), 8 at the fast corner. Four designs of the
  gates' clock were tried (runs/clock12.rst). What limits the best one, a
  trunk of the gates' own with each early branch delayed before its gate,
  is the tree below a gate whose registers spread over 600 to 1,700 um, and
  the trunk's reach to the outer columns. Sign-off's clocks check passes.
- Port arcs. Some port groups of the 1.2 timing models differ from 1.1's by
  more than 0.05 ns on their mean, up to 0.33 ns (`make model-arcs`). The
  chip must take the 1.2 models; the port budgets of the interface hold.
- The project's model check passes on the release layout but missed its
  10 ps tolerance on s_axi_araddr[4] and [5], by up to 7.2 ps on the safe
  side, in four earlier layouts of 1.2.
- The planned size. The requirements estimate about 32,000 cells as placed.
  Release 1.2 synthesizes to 52,128 cells and places 70,613 without fill
  (1.1: 59,656 and 74,454), within the locked ceiling of 64,000 synthesized
  cells. The specification, section Size, shows where the difference lies.
- Mutant survivors. On release 1.2 the bench catches 29 of 30 mutants and
  18 of 20 in control logic. The two survivors in the new logic, the reset
  term of the macro wrappers' read-gate enable, change only power, and the
  unit bench of the wrapper fails both. A survivor of 1.0's logic
  (bus_active never reset) is cleared by the datapath reset's first edges.
- The hold repair of the ECO on the routed layout adds about 3,000 cells in
  each 1.2 layout, 1.4 mW more in repair and hold buffers than 1.1.
- The check on the sequencer's clock enable watches the clock at the macro
  models, where a macro without supply must see no edge. No port shows that
  fault.
- No full IEEE 1801 reader has read the power intent. OpenROAD refuses the
  file and the layout tool refuses set_isolation -instance
  (runs/power_intent.rst).
- In the three windows after a change of COEF_SEL, COEF_DATA is free, and
  its upper half may already follow the new selection's extension; an even
  number of MON_CTRL writes before one symbol that keeps LENGTH does not
  restart the period. The interface states both.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, testbench, coverage and
mutants, lays the design out through placement, holds the placed design to
the floorplan and scan targets, proves the placed netlist equal to the RTL,
and runs the early sign-off of the constraints on the placed layout; it
also runs the unit benches of the monitor's count and of the macro
wrapper's read gate with their failing cases, and the failing cases of the
release step. `make` builds the
layout of the mainline through placement. `make handoff` builds the routed layout
and every view that the integration notes list, checks the timing models,
the constraints and the abstract, and writes a manifest. `make release11` takes the release
commit of 1.1 out of the history into build/release11, builds releases 1.0
and 1.1 there and compares the final database's checksum with the release
note's. `make signoff` builds the mainline and release 1.1 side by side from
a clean checkout, runs the whole sign-off of the mainline with --record,
whose frozen check holds ports, pins and outline to 1.1's final layout, and
then the project's own checks, those against 1.1 included (port latency,
reset slack, model arcs). `make paths` lists the worst
paths of every mode, and `make floorplan-picture` draws runs/floorplan.png.

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout,
Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, macro model, channel model and the self-checking testbench |
| tests/ | gate-level checks (tests/gates), the unit benches of the monitor (tests/monitor) and of the macro wrapper's read gate (tests/units), and the project's own test inputs (tests/cases) |
| constraints/ | one SDC per mode: func, eqoff, bist, shift |
| flow/ | floorplan, pins, power grid, scan, clock, routing, ECO and view scripts |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own layout, domain, clock, view and power-intent checks, the release step, and CI |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| upf/ | power intent |
| doc/ | specification, interface, integration notes, design review and the release note |
| runs/ | the table of runs and a record of each run that decided something |
