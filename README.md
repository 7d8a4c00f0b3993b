# Bing-Olivine

Bing-Olivine is the four-pair MIMO receive equalizer of a bonded Ethernet
line chip: PAM-16 at 4.25 MBd per pair, 50 Mb/s over 1 km. Each pair has a
T-spaced FFE, an echo and NEXT canceller driven by the four transmit streams,
and a MIMO decision-feedback equalizer, all adapting by sign-error LMS. It
is one flat block, `bing_olivine`, in IHP SG13G2 at 136 MHz, with 14 two-port
SRAMs and the datapath on the switched supply VDD_EQ.

![Routed layout of release 1.3](runs/layout13.png)

**Status: release 1.3, clock and area recovery, a drop-in replacement for
releases 1.2 and 1.1.** The second release run of 1.3 started `make signoff`
in a clean clone of commit 67bd49b with an empty build folder
(runs/release13.rst). It rebuilt release 1.1 from its release commit 38e9703
and matched the checksum that doc/release.rst records, built 1.3 to GDS and
every hand-off view, and gave SIGNOFF PASS (30 passed) on the whole sign-off
of 1.3, whose frozen check holds ports, pins, pin order and outline to 1.1's
final layout. The project's checks passed but one, the port arcs against
1.1, a target of 1.3 that is open (signoff/pending), so `make signoff` ended
with exit code 2; the strict clock report, the cell table and every failing
case passed. Every figure below is that run's unless its row names another;
the later commits change documents and records only. The first release run
of 1.3 (commit a935b2d) is superseded: its layout left three gated branches
beyond 0.1 ns and 3,453 hold buffers, and CI of its records failed on a
failing case of the placed equivalence, mended in commit 2f98bc8
(tools/README.rst, section Equivalence). `make release12` rebuilt release
1.2 from its release commit f01a97e with the final database checksum that
doc/release.rst records (release: PASS). The RTL of 1.2, frozen at commit
79cafca, is the RTL of 1.3. Releases 1.0 (bf0a25a), 1.1 (38e9703) and 1.2
(f01a97e) are built from their release commits (doc/release.rst).

| Target | Measured, release 1.3 | Run |
|---|---|---|
| Power at the training workload at most 200 mW (specification); 1.3's target at most 192.7 mW | 195.8 mW, missed against 192.7 (1.2: 192.7 mW, 1.1: 223.5 mW); clock 22.3 mW (runs/power.rst) | second release run of 1.3 |
| Cell area at most 1,160,000 um2 (sign-off goal) | 1,147,096 um2 (1.2: 1,209,501) | second release run of 1.3 |
| Placed cells without fill, taps and diodes at most 66,000 | 65,168 (1.2: 70,599) (`make cell-table`) | second release run of 1.3 |
| Hold buffers, by leaf name, at most 3,400 | 3,235 (1.2: 6,758, 1.1: 3,306) (`make cell-table`) | second release run of 1.3 |
| Tie cells at most 1,000 | 822 (1.2: 3,300), at most 8 pins each | second release run of 1.3 |
| Hold slack at sign-off at least +0.09 ns | +0.148 ns; worst setup +0.905 ns over every mode and corner | second release run of 1.3 |
| Gated branches and clones within 0.1 ns of their column's free registers | none of 838 beyond at either corner: worst -0.095 ns at the slow corner, +0.079 ns at the fast corner (project clock report) | second release run of 1.3 |
| Port-register latency within 0.05 ns of 1.1's | eq_clk 1.956 / 0.833 ns, cfg_clk 1.932 / 0.805 ns at the slow / fast corner (1.1: 1.967 / 0.837, 1.934 / 0.807) (`make port-latency`) | second release run of 1.3 |
| Port arcs against 1.1, port by port | missed: 1,616 port figures beyond 0.05 ns over the 12 models, 198 in func at the slow corner (`make model-arcs`; first release run of 1.3: 2,054 and 222) | second release run of 1.3 |
| Every reset path at least 2.0 ns of setup slack in every mode | +2.558 ns in func, eqoff and bist, +3.111 ns in shift, at the slow corner (`make reset-slack`) | second release run of 1.3 |
| Bit-exact against the reference model, bench of 1.1 unchanged | 16 of 16 bench runs on RTL, gatesim 24 of 24 on both netlists; coverage 99.5% of lines, 98.9% of branches; mutants 29 of 30 and 18 of 20 in control logic | second release run of 1.3 |
| Power-cycle, scan-shift and reset simulation of the final netlist | PASS: 18 chains shifted with the 841 gates in their clock paths, bit-exact after the power cycle (`make gates`) | second release run of 1.3 |
| Clamps, domains, gates, clones and spares in their domains | PASS (`make check-domains`) | second release run of 1.3 |
| Static IR at most 1.6% at the workload's power | VDD_EQ 0.61%, VDD 0.41%, VSS 0.64% at 195.8 mW | second release run of 1.3 |
| Ports, pins, pin order and outline of 1.1 | frozen 4 of 4 items | second release run of 1.3 |
| DRC (no waiver) and LVS | DRC 3 of 3 items passed (862 rules of the kit's deck); LVS 10 of 10 items | second release run of 1.3 |
| Equivalence, RTL check, crossings | equiv 6 of 6, rtl 7 of 7, crossings 8 of 8 | second release run of 1.3 |
| Planned size, about 32,000 cells as placed | missed: 52,128 synthesized (ceiling 64,000), 65,168 placed (signoff/pending) | second release run of 1.3 |

CI (`make ci` through .ci/run) passed 17 of 17 steps in a fresh clone of
commit 3719126 at five jobs, in 847 s of steps, and in one of commit
67bd49b, in 1,023 s. The later commits change this README only.

Release 1.2 stays as signed off on commit f01a97e (runs/release12.rst),
release 1.1 on commit d813c80 (runs/release11.rst) and release 1.0 on
commit bf0a25a (runs/release.rst).

## Closed and open

Closed:

- Release 1.3, clock and area recovery. The same RTL as 1.2 laid out anew
  with a clock designed for its gates: each spread gate cloned beside
  compact clusters of its registers within one clock column (163 gates, 838
  instances), a buffer behind the gates whose registers load them with
  more than 30 fF, the gates and the free registers of each column on one
  trunk from the root gate, and the columns and gates balanced again on the
  extracted layout (runs/clock13.rst). The gated branches came from 48 of
  166 beyond 0.1 ns of their columns (89 against free registers) to none of
  838, the hold buffers from 6,758 to 3,235 and the cell area from
  1,209,501 to 1,147,096 um2. Its ports, pins, pin order and outline are 1.1's,
  so it drops into the chip in place of 1.2 and 1.1 (doc/release.rst,
  integration notes, section Release 1.3).
- Tie cells shared, at most eight pins of one polarity each (822 against
  3,300). Scan chains of the switched domain start and end beside their
  pins.
- The clock report measures each gated branch against its column's free
  registers and runs strict in `make signoff`; the timing models are
  compared with 1.1's port by port; the cell table counts every group by
  leaf name and cell against the targets; each with a failing case.
- The model check reads an input's setup under the models' own condition,
  the other inputs at their slew limits (specification, section Timing
  views), and passes on every layout rebuilt, with its tolerance of 10 ps.
- Release 1.2 (power recovery), 1.1 (the per-pair error monitor) and 1.0,
  each buildable from its release commit and checked against the checksum
  that the release note records.

Open (signoff/pending):

- Power: 195.8 mW against the target of 192.7 mW, within the limit of
  200 mW. Three attempts missed it (runs/clock13.rst). The clock of the
  cloned gates costs 5.0 mW over 1.2: 838 gate instances, each clocked at
  every edge, the buffers that feed them from the column arms, the buffers
  behind the heavier gates and the delay cells that balance them.
- Port arcs. Compared port by port, the 1.3 timing models differ from 1.1's by more than 0.05 ns on 1,616 port figures over the 12 models (1.2: 1,998). Each port's arc follows the place of its register
  and the path to its pin, which no new layout repeats, and the scan chains
  that now end beside their pins lower scan_out's clock to output by up to
  1.4 ns. The chip must take the 1.3 models; the port budgets of the
  interface hold.
- `make signoff` ends with exit code 2 while the port arcs stay open.
- The two always-on scan chains start and end about 2 mm from their pins,
  because every always-on flop lies in the register block at the west end.
- The planned size. The requirements estimate about 32,000 cells as placed.
  Release 1.3 synthesizes to 52,128 cells and places 65,168 without fill,
  taps and diodes, within the locked ceiling of 64,000 synthesized cells.
  The specification, section Size, shows where the difference lies.
- The equivalence tool finds no relation between the RTL and a placed
  netlist with cloned gates, so CI proves the synthesized netlist equal to
  the RTL and the placed netlist equal to the synthesized one (`make equiv`,
  `make equiv-placed`); sign-off's equiv and rtl checks prove the final
  netlist. On the failing case of a clone moved to another gate's enable,
  the equivalence tool finds the difference in some runs and ends without
  an answer in others, so that case counts either as a rejection
  (tools/README.rst, section Equivalence).
- Mutant survivors. The bench catches 29 of 30 mutants and 18 of 20 in
  control logic. The two survivors in the gate logic of 1.2, the reset
  term of the macro wrappers' read-gate enable, change only power, and the
  unit bench of the wrapper fails both.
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
the floorplan and scan targets, proves the synthesized netlist equal to the
RTL and the placed netlist equal to the synthesized one, and runs the early
sign-off of the constraints on the placed layout; it also runs the unit
benches of the monitor's count and of the macro wrapper's read gate with
their failing cases, and the failing cases of the release steps. `make`
builds the layout of the mainline through placement. `make handoff` builds
the routed layout and every view that the integration notes list, checks
the timing models, the constraints and the abstract, and writes a manifest
that names the layout. `make release11` and `make release12` take the
release commits of 1.1 and 1.2 out of the history into build/release11 and
build/release12, build them there and compare each final database's
checksum with the release note's. `make signoff` builds the mainline and
release 1.1 side by side from a clean checkout, runs the whole sign-off of
the mainline with --record, whose frozen check holds ports, pins and outline
to 1.1's final layout, and then the project's own checks: the strict clock
report, the checks against 1.1 (port latency, reset slack, port arcs) and
the cell table against the targets of 1.3, each with its failing case.
`make paths` lists the worst paths of every mode, which
scripts/paths_table.py turns into runs/paths.rst; scripts/clone_table.py
lists the gates and their clones from a final DEF; `make floorplan-picture`
and `make layout-picture` draw the pictures in runs/.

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
| scripts/ | the project's own layout, domain, clock, view, cell and power-intent checks, the release steps, the generators of tables in runs/ and doc/, and CI |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| upf/ | power intent |
| doc/ | specification, interface, integration notes, design review and the release note |
| runs/ | the table of runs and a record of each run that decided something |
