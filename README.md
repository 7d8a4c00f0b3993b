# Bing-Olivine

Bing-Olivine is the four-pair MIMO receive equalizer of a bonded Ethernet
line chip: PAM-16 at 4.25 MBd per pair, 50 Mb/s over 1 km. Each pair has a
T-spaced FFE, an echo and NEXT canceller driven by the four transmit streams,
and a MIMO decision-feedback equalizer, all adapting by sign-error LMS. It
is one flat block, `bing_olivine`, in IHP SG13G2 at 136 MHz, with 14 two-port
SRAMs and the datapath on the switched supply VDD_EQ.

![Routed layout](runs/layout.png)

**Sources.** The mainline holds the sources of release 1.1, with the
error monitor's patch merged into rtl/, tb/, tests/ and design.json, and is
where release 1.2, power recovery, is being built. Release 1.1 is built
from its release commit 38e9703 (`make release11`, doc/release.rst), and
release 1.0 from bf0a25a. Release 1.2 is not released: its targets (power
at most 200 mW at the workload, every reset path with 2.0 ns of setup
slack, gated clock branches within 0.1 ns of their columns, the port
latency within 0.05 ns of 1.1's, spare cells, fewer synthesized cells than
1.1) are open in signoff/pending.

Release 1.2 so far: the power of release 1.1 by unit and group
(runs/power.rst, made by scripts/power_table.py from the sign-off power
check of the release run of 1.1); the flow's spare gates (flow/spares.tcl,
51 groups of eight in every band and the always-on block); the clock
script's steps for gated branches (flow/clock.tcl: trees below the gates, a
feed tree for the gates, the free tree delayed at its root to 1.1's
latency, gates hung by arrival), whose trials did not yet balance the gated
branches (runs/clock12.rst); and the checks against release 1.1 in
scripts/checks12.mk: port-register latency at both corners, the port arcs
of the timing models, the reset slack of every mode and the gated branches
in the clock report, each with a failing case; and the designed reset
trees (flow/reset_tree.tcl, not yet called by the flow), which gave at
least +2.40 ns of reset slack on estimated wires in a trial on release
1.0's placed database (runs/reset12.rst). The RTL of 1.2 (160 clock gates
through the wrapper, idle FFE, combiner, monitor and lane-control stages,
1,900 pipeline flops off the reset tree) passes the locked bench bit-exact
and synthesizes to 52,392 cells, but is not landed: the flow cannot yet lay
it out (the clock script stops at the tree, and the layout check's scan
rule does not yet know gated clocks), and CI lays the mainline out. No
layout of 1.2 has been routed or signed off. A new layout of the
mainline's RTL (release 1.1's, laid out by the flow rather than as the
ECO, run on commit 64ce61b with the spare gates) failed the project's model
check on one port: the func model at the slow corner gives
s_axi_awaddr[10] a setup 10.4 ps tighter than flat timing, against a
tolerance of 10 ps, so `make handoff` of the mainline stops there; the
model errs on the safe side, and the tolerance stands.

**Status: release 1.1, the per-pair error monitor, built as a functional
ECO on the signed-off database of release 1.0.** The release run of 1.1
started `make signoff` in a clean clone of commit d813c80, which builds
release 1.0, then release 1.1 from its routed database, and signs off both
levels side by side (runs/release11.rst). Both levels gave SIGNOFF PASS, and every project check passed on both. Later commits change documents, records, one make rule of the 1.1 checks and an unused function of the cone copy. Every figure below is
that run's for the 1.1 level unless its row names another run. The RTL of
1.1 is the frozen RTL of 1.0 (commit ceaa4e7) with eco/error_monitor.patch;
the layout is ECO run 1 on routed run 20 (runs/eco1.rst). Release 1.0
(runs/release.rst) is rebuilt unchanged by `make` and `make handoff`.
doc/release.rst says what each release contains, how it was built and
checked, and what was not checked.

| Target (specification) | Measured, release 1.1 | Run |
|---|---|---|
| eq_clk 136 MHz, slow corner, OCV, all four modes | slack 81 of 81 items; worst setup +0.545 ns (func), +0.132 ns (shift, reset tree from eq_rst_n), worst hold +0.162 ns (fast) | release run of 1.1 |
| cfg_clk 68 MHz synchronous, scan shift 25 MHz | met (same items) | release run of 1.1 |
| Port budgets, clock and port skew | clocks 32 of 32, sdc 43 of 43, constrained 33 of 33 | release run of 1.1 |
| Throughput, one symbol per 32 cycles | 32 cycles per symbol (workload run) | release run of 1.1 |
| Bit-exact against the reference model, the monitor's MSE and count at every period end | 16 of 16 bench runs pass on RTL, gatesim 24 of 24 on both netlists; coverage 99.5% of lines and 98.9% of branches, mutants 29 of 30 and 16 of 20 in control logic | release run of 1.1 |
| Monitor count past 32,767 and its wrap read as positive numbers | unit bench passes, and fails a planted sign extension | `make eco-monitor-unit` in the release run |
| Power-cycle simulation of the final netlist, first 1,000 symbols bit-exact | PASS, no always-on register or output unknown, 20 monitor reads compared | `make eco-checks` in the release run |
| Scan: 18 chains, none crossing a domain, lengths balanced | PASS: 16 chains of 574 or 575 flops on eq_clk, 2 of 75 on cfg_clk | `make eco-checks` in the release run |
| Static IR at most 2% at 1.25 times the workload's power (1.6% at the workload's power) | VDD_EQ 0.70%, VDD 0.67%, VSS 0.72% at 223.5 mW | release run of 1.1 |
| 4:1 outline, 52% utilization | 4384.8 x 1096.2 um, the outline of 1.0; frozen check passes | release run of 1.1 |
| Signals on Metal1 to Metal5, grids on Metal5 and TopMetal1 | routing 6 of 6 items | release run of 1.1 |
| Equivalence, RTL check, crossings | equiv 6 of 6, rtl 7 of 7, crossings 8 of 8 | release run of 1.1 |
| DRC (no waiver) and LVS | DRC 3 of 3 items, 0 violations; LVS 10 of 10 items | release run of 1.1 |
| ECO: ports, pins, pin order, outline and every logic cell of 1.0 kept | frozen 7 of 7 items; 4,105 cells added, 76 removed (register file and AXI read path), 0 moved, 0 resized, 6,163 nets rerouted, each within its bound | release run of 1.1 |
| Clamps: every signal leaving the switched domain passes one, and nothing back-powers VDD_EQ | domain check: 104 clamps, 0 antenna diodes of the switched domain on a net that can be high with VDD_EQ off | `make eco-checks` in the release run |
| Hand-off views of 1.1 | built by `make eco` into build/bing_olivine_eco1, with a manifest; the checks of the models, constraints and abstract pass | release run of 1.1 |
| Planned size, about 32,000 cells as placed | missed: 59,656 cells synthesized (ceiling 64,000), 74,454 placed (signoff/pending) | synthesis of the patch, ECO run 1 |

Release 1.0 stays as signed off on commit bf0a25a: its level passed again in
the release run of 1.1 (SIGNOFF PASS, 29 passed).

## Closed and open

Closed:

- Release 1.1: the per-pair error monitor (MSE and period count on
  COEF_DATA, MON_CTRL at 0x038, ID 0x424F0110), specified in the
  specification and the interface, checked bit for bit by the bench at
  every period end, and laid out as a functional ECO on routed run 20:
  4,105 cells added, 76 cells of the register file and its AXI read path
  replaced, no cell of 1.0 moved, ports, pins and outline unchanged
  (runs/eco1.rst). Each column's new registers have clock leaves of their
  own, within 0.04 ns of their columns' mean latency, and the new scan
  flops are spliced into the chains of their domain.
- RTL of the full design at 16 lanes, frozen at commit ceaa4e7, with the
  reference model and the self-checking testbench.
- Layout to a routed, filled and merged GDS on the designed floorplan, and
  the release run with SIGNOFF PASS: timing in every mode at both corners,
  DRC and LVS clean, static IR within the limit on all three supplies. The
  project's domain, scan, power-cycle and reset checks pass on the final
  layout.
- The closure of the signed-off layout (runs/closure.rst). No antenna diode
  of the switched domain sits on a net that can be high while VDD_EQ is off,
  so the chip holds nothing at the ports in that state. Hold margin rose
  from +0.056 to +0.171 ns. The power intent states the RTL's AND clamps as
  the isolation. The project's clock report, which had read the wires of
  almost no net, now agrees with the layout tool on the cfg_clk balance
  (runs/clocks.rst).
- Hand-off views of every mode and corner, each checked (runs/views.rst), and
  the integration notes.

Open:

- The planned size. The requirements estimate about 32,000 cells as placed.
  Release 1.1 synthesizes to 59,656 cells and its layout holds 74,454
  (release 1.0: 56,870 and 70,425), within the locked ceiling of 64,000
  synthesized cells
  (signoff/pending, planned_cells). The specification, section Size, shows
  where the difference lies.
- Mutant survivors. On release 1.1 the bench catches 29 of 30 mutants and
  16 of 20 in control logic, against bars of 26 and 14, and every drawn
  mutant of the monitor logic; on release 1.0, 29 of 30 and 15 of 20. The
  survivors lie in logic of 1.0. Three
  registers that lose their reset (bus_active, data_active, post_busy) are
  cleared or made harmless by the datapath reset's own first edges. Three
  changes that load the FFE result on extra cycles leave the combiner's copy
  unchanged, because it is taken at a fixed cycle after the sum is final.
  Traces of every port with and without each mutant were identical in the
  resets and irregular runs. That is evidence from those runs, not a proof.
- The check on the sequencer's clock enable watches the clock at the macro
  models, where a macro without supply must see no edge. No port shows that
  fault.
- No full IEEE 1801 reader has read the power intent. OpenROAD refuses the
  file and the layout tool refuses set_isolation -instance
  (runs/power_intent.rst).
- The tightest path is the reset tree from eq_rst_n in the test modes,
  +0.132 ns in release 1.1 and +0.135 ns in release 1.0 against the
  one-period bound, built of serial slew-repair chains (runs/paths.rst).
- The ECO netlist is proved equal to the resynthesized RTL only by the
  equivalence check of sign-off; the cone copy itself picks nets by random
  simulation and by name (doc/release.rst).
- In the three windows after a change of COEF_SEL, COEF_DATA is free, and
  its upper half may already follow the new selection's extension; an even
  number of MON_CTRL writes before one symbol that keeps LENGTH does not
  restart the period. The interface states both, because the ECO adds no
  port or clamp.
- Power at the workload is 223.5 mW in release 1.1 and 219.5 mW in release
  1.0, above the plan's estimate of 145 to 160 mW. The IR targets are judged
  at the measured power.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, testbench, coverage and
mutants, lays the design out through placement, holds the placed design to
the floorplan and scan targets, proves the placed netlist equal to the RTL,
and runs the early sign-off of the constraints on the placed layout; it
also runs the unit bench of the monitor's count and its failing case, and
the failing cases of the release step. `make` builds the
layout of the mainline through placement. `make handoff` builds the routed layout
and every view that the integration notes list, checks the timing models,
the constraints and the abstract, and writes a manifest. `make release11` takes the release
commit of 1.1 out of the history into build/release11, builds releases 1.0
and 1.1 there and compares the final database's checksum with the release
note's. `make signoff` builds the mainline and release 1.1 side by side from
a clean checkout, runs the whole sign-off of the mainline with --record,
whose frozen check holds ports, pins and outline to 1.1's final layout, and
then the project's own checks. `make paths` lists the worst
paths of every mode, and `make floorplan-picture` draws runs/floorplan.png.

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout,
Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, macro model, channel model and the self-checking testbench |
| tests/ | gate-level checks (tests/gates), the monitor's unit bench (tests/monitor) and the project's own test inputs (tests/cases) |
| constraints/ | one SDC per mode: func, eqoff, bist, shift |
| flow/ | floorplan, pins, power grid, scan, clock, routing, ECO and view scripts |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own layout, domain, clock, view and power-intent checks, the release step, and CI |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| upf/ | power intent |
| doc/ | specification, interface, integration notes, design review and the release note |
| runs/ | the table of runs and a record of each run that decided something |
