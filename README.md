# Bing-Olivine

Bing-Olivine is the four-pair MIMO receive equalizer of a bonded Ethernet
line chip: PAM-16 at 4.25 MBd per pair, 50 Mb/s over 1 km. Each pair has a
T-spaced FFE, an echo and NEXT canceller driven by the four transmit streams,
and a MIMO decision-feedback equalizer, all adapting by sign-error LMS. It
is one flat block, `bing_olivine`, in IHP SG13G2 at 136 MHz, with 14 two-port
SRAMs and the datapath on the switched supply VDD_EQ.

![Routed layout of release 1.3](runs/layout13.png)

**Status: release 1.3, clock and area recovery, a drop-in replacement for
releases 1.2 and 1.1.** The release run of 1.3 started `make signoff` in a
clean clone of commit a935b2d with an empty build folder
(runs/release13.rst). It rebuilt release 1.1 from its release commit 38e9703
and matched the checksum that doc/release.rst records, built 1.3 to GDS and
every hand-off view, and gave SIGNOFF PASS (30 passed) on the whole sign-off
of 1.3, whose frozen check holds ports, pins, pin order and outline to 1.1's
final layout. The project's checks passed but three, each on a target of 1.3
that is open (signoff/pending): the strict clock report (three gated
branches at the slow corner), the port arcs against 1.1 and the hold-buffer
count, so `make signoff` ended with exit code 2. Every figure below is that
run's unless its row names another; the later commits change documents,
records and the scripts that write the cell and power tables only.
`make release12` rebuilt release 1.2 from its release commit f01a97e with the
final database checksum that doc/release.rst records (release: PASS). The
RTL of 1.2, frozen at commit 79cafca, is the RTL of 1.3. Releases 1.0
(bf0a25a), 1.1 (38e9703) and 1.2 (f01a97e) are built from their release
commits (doc/release.rst).

| Target | Measured, release 1.3 | Run |
|---|---|---|
| Power at the training workload at most 200 mW (specification); 1.3's target at most 192.7 mW | 195.9 mW, missed against 192.7 (1.2: 192.7 mW, 1.1: 223.5 mW); clock 22.2 mW (runs/power.rst) | release run of 1.3 |
| Cell area at most 1,160,000 um2 (sign-off goal) | 1,156,999 um2 (1.2: 1,209,501) | release run of 1.3 |
| Placed cells without fill, taps and diodes at most 66,000 | 65,950 (1.2: 70,599) (`make cell-table`) | release run of 1.3 |
| Hold buffers, by leaf name, at most 3,400 | missed: 3,453 (1.2: 6,758, 1.1: 3,306) (`make cell-table`) | release run of 1.3 |
| Tie cells at most 1,000 | 822 (1.2: 3,300), at most 8 pins each | release run of 1.3 |
| Hold slack at sign-off at least +0.09 ns | +0.149 ns; worst setup +0.293 ns over every mode and corner | release run of 1.3 |
| Gated branches and clones within 0.1 ns of their column's free registers | missed at the slow corner: 3 of 830 beyond (-0.210 to +0.139 ns); none at the fast corner (worst +0.066 ns) (project clock report) | release run of 1.3 |
| Port-register latency within 0.05 ns of 1.1's | eq_clk 1.981 / 0.845 ns, cfg_clk 1.924 / 0.800 ns at the slow / fast corner (1.1: 1.967 / 0.837, 1.934 / 0.807) (`make port-latency`) | release run of 1.3 |
| Port arcs against 1.1, port by port | missed: 2,054 port figures beyond 0.05 ns over the 12 models, 222 in func at the slow corner (`make model-arcs`); pcs_tx_* setup within +0.032 ns | release run of 1.3 |
| Every reset path at least 2.0 ns of setup slack in every mode | +2.606 ns in func, eqoff and bist, +3.223 ns in shift, at the slow corner (`make reset-slack`) | release run of 1.3 |
| Bit-exact against the reference model, bench of 1.1 unchanged | 16 of 16 bench runs on RTL, gatesim 24 of 24 on both netlists; coverage 99.5% of lines, 98.9% of branches; mutants 29 of 30 and 18 of 20 in control logic | release run of 1.3 |
| Power-cycle, scan-shift and reset simulation of the final netlist | PASS: 18 chains shifted with the 833 gates in their clock paths, bit-exact after the power cycle (`make gates`) | release run of 1.3 |
| Clamps, domains, gates, clones and spares in their domains | PASS (`make check-domains`) | release run of 1.3 |
| Static IR at most 1.6% at the workload's power | VDD_EQ 0.61%, VDD 0.43%, VSS 0.63% at 195.9 mW | release run of 1.3 |
| Ports, pins, pin order and outline of 1.1 | frozen 4 of 4 items | release run of 1.3 |
| DRC (no waiver) and LVS | DRC 3 of 3 items, 0 violations; LVS 10 of 10 items | release run of 1.3 |
| Equivalence, RTL check, crossings | equiv 6 of 6, rtl 6 of 6, crossings 8 of 8 | release run of 1.3 |
| Planned size, about 32,000 cells as placed | missed: 52,128 synthesized (ceiling 64,000), 65,950 placed (signoff/pending) | release run of 1.3 |

CI (`make ci` through .ci/run) passed 17 of 17 steps in a fresh clone of commit 433eff0 at five jobs, in 896 s of steps. The later commits change the cell table's column names, the power table's groups, documents and records.

Release 1.2 stays as signed off on commit f01a97e (runs/release12.rst),
release 1.1 on commit d813c80 (runs/release11.rst) and release 1.0 on
commit bf0a25a (runs/release.rst).

## Closed and open

Closed:

- Release 1.3, clock and area recovery. The same RTL as 1.2 laid out anew
  with a clock designed for its gates: each spread gate cloned beside
  compact clusters of its registers (163 gates, 830 instances), the gates
  and the free registers of each column on one trunk from the root gate,
  and the columns and gates balanced again on the extracted layout
  (runs/clock13.rst). The gated branches came from 48 of 166 beyond 0.1 ns
  of their columns (89 against free registers) to 3 of 830, and the cell
  area from 1,209,501 to 1,156,999 um2. Its ports, pins, pin order and
  outline are 1.1's, so it drops into the chip in place of 1.2 and 1.1
  (doc/release.rst, integration notes, section Release 1.3).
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

- Gated branches. At the slow corner 3 of 830 gated branches lie more than
  0.1 ns from their column's free registers: u_eq/u_mon3/u_cg_square_3 (one
  register) at -0.210 ns, u_eq/u_mon2/u_cg_square_4 at +0.139 ns and
  u_eq/u_comb0/g_post[3].u_cg_post at +0.106 ns. None at the fast corner.
  The flow places a branch in its gate's column where the report takes the
  mean place of its registers, and a branch that is late after extraction
  cannot be mended by delay. Sign-off's clocks check passes.
- Hold buffers: 3,453 against the target of 3,400. The buffer behind each
  gate, which sign-off's clock slew limit needs, and the delay cells that
  the ECO puts ahead of single gates spread the skew between neighbouring
  registers; the layout without those buffers held 2,586 but failed the
  clock slew check (runs/clock13.rst).
- Power: 195.9 mW against the target of 192.7 mW, within the limit of
  200 mW. The 830 gate instances, each clocked at every edge, and the
  buffers that feed them cost about 4 mW of clock over 1.2.
- Port arcs. Compared port by port, the 1.3 timing models differ from
  1.1's by more than 0.05 ns on 2,054 port figures over the 12 models (1.2:
  1,998). Each port's arc follows the place of its register and the path
  to its pin, which no new layout repeats, and the scan chains that now end
  beside their pins lower scan_out's clock to output by up to 1.3 ns. The
  chip must take the 1.3 models; the port budgets of the interface hold.
- The two always-on scan chains start and end about 2 mm from their pins,
  because every always-on flop lies in the register block at the west end.
- The planned size. The requirements estimate about 32,000 cells as placed.
  Release 1.3 synthesizes to 52,128 cells and places 65,950 without fill,
  taps and diodes, within the locked ceiling of 64,000 synthesized cells.
  The specification, section Size, shows where the difference lies.
- The equivalence tool finds no relation between the RTL and a placed
  netlist with cloned gates, so CI proves the synthesized netlist equal to
  the RTL and the placed netlist equal to the synthesized one (`make equiv`,
  `make equiv-placed`); sign-off's equiv and rtl checks prove the final
  netlist.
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
