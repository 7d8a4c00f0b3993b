# Bing-Olivine

Bing-Olivine is the four-pair MIMO receive equalizer of a bonded Ethernet
line chip: PAM-16 at 4.25 MBd per pair, 50 Mb/s over 1 km. Each pair has a
T-spaced FFE, an echo and NEXT canceller driven by the four transmit streams,
and a MIMO decision-feedback equalizer, all adapting by sign-error LMS. It
is one flat block, `bing_olivine`, in IHP SG13G2 at 136 MHz, with 14 two-port
SRAMs and the datapath on the switched supply VDD_EQ.

![Routed layout of release 1.6, the nets whose wires differ from release 1.3 in black](runs/layout16.png)

**Status: release 1.6, not signed off.** The macros of rows 2 and 3
stood back to back, and the kit's SRAM draws NWell and Metal2 to the edges
that met, so releases 1.3 to 1.5 broke the kit's NWell space (NW.b) and
Metal2 space (M2.b) rules between the macros' own shapes, in all five
columns. Sign-off's DRC reads the kit's macros as black boxes and passed
them; the release run of 1.5 gave SIGNOFF PASS on a layout with these
faults. Release 1.6 adds a third round to the ECO on 1.3's final database:
it pulls each pair apart to 0.735 um, moving nine macros by 0.105 to
0.735 um so that no clock wire moves, and routes the 1,533 nets that the
moves touch with every other net held (runs/macro_gap16.rst). The release
run of 1.6 started `make signoff` in a clean clone of commit ecceadb
(runs/release16.rst): it rebuilt 1.3 and 1.1 and matched their
checksums, built 1.6 with the final database
cdffc46c7e22da8e0dc1f144f07e71c5 (the same in the working build), and
gave SIGNOFF FAIL (29 passed) on the DRC alone: sign-off's black boxes
keep the macros' NWell but not the taps that tie it to VDD_EQ, so it holds
the 0.735 um gaps to the 1.80 um of NWells of different nets (NW.b1, 660
markers, all in the gaps). That item is open with a 'tool:' reason. The
project's own check of the macros' surroundings, in the version of that
commit, failed on markers that the decks' deep mode alone reports inside
the hub's macros, and `make signoff` stopped there with exit code 2; the
check was then changed to confirm such markers flat. Every figure below
is that run's unless its row names another.

| Target | Measured, release 1.6 | Run |
|---|---|---|
| No fault of the kit's rules between the macros | the kit's main and extra decks on the macros' full layout (scripts/macro_drc.py of commit 57533f1, five runs side by side, 34 minutes): PASS, no marker within 15 um of the 14 macros; 30 M2.c1 markers inside the macros that a flat check of the same place does not find are listed; on 1.3's GDS it fails on NW.b (20 markers) and M2.b (420) alone; `make macro-drc` and `make macro-drc-fails` pass on these runs. Sign-off: NW.b1 in the five gaps, open with a 'tool:' reason (signoff/pending) | working build, the same final database; release run of 1.6 |
| Macros apart by at least the flow's gap (0.735 um) | the five pairs 0.735 um apart in the final layout (the ECO's report); the placed layout of the flow passes `make check`, which fails two macros closer than the gap (`make check-fails`) | working build |
| Port arcs against 1.3, port by port, within 0.01 ns but the patched ports | 0 figures beyond over the 12 models (`make model-arcs`) | working build, the same final database |
| Cells added, removed, moved or resized against 1.3 | 0, 0, the nine listed macros moved, 0; 1,293 nets rerouted (sign-off frozen, 6 of 6 items) | release run of 1.6 |
| GDS layers that differ from 1.3's | Metal2 to Metal5 and Via1 to Via4, and the nine macros where the listed moves put them; 1,912,357 placements of base cells equal (`make gds-layers`) | working build, the same final database |
| Setup and hold slack, every mode and corner, at least 0 / +0.09 ns | +0.331 / +0.147 ns (1.5: +0.331 / +0.148) | release run of 1.6 |
| Electrical limits, every mode and corner | 37 of 37 items | release run of 1.6 |
| Power at the workload, target at most 192.7 mW (open) | 195.77 mW (1.5: 195.79) | release run of 1.6 |
| Static IR, at most 1.6% | VDD_EQ 0.61%, VDD 0.41%, VSS 0.64% | release run of 1.6 |
| Project checks and failing cases (the list that `make signoff` runs after the sign-off: gate-level simulations, domains, clock report, port latency, reset slack, port arcs, cell table, new paths, GDS layers, views) | all passed, exit code 0 | working build at commit ecceadb, with the later changes of documents and of the macro check, the same final database |
| `make signoff` from a clean checkout | exit code 2: SIGNOFF FAIL on drc (NW.b1) and the project's macro check of commit ecceadb | release run of 1.6 |

The last release signed off is 1.5, on commit 6f0c7e0 (runs/release15.rst):
SIGNOFF PASS (30 passed), but its layout has the faults above. CI (`make
ci` through .ci/run) passed 18 of 18 steps in fresh clones of commit
434860c (1,029 s of steps) and commit 744ed54 (914 s) at five jobs; the
later commits change documents only.

Release 1.5 was signed off on commit 6f0c7e0 (runs/release15.rst),
release 1.4 on commit 40af9b4 (runs/release14.rst),
release 1.3 on commit 67bd49b (runs/release13.rst), release 1.2 on commit
f01a97e (runs/release12.rst), release 1.1 on commit d813c80
(runs/release11.rst) and release 1.0 on commit bf0a25a (runs/release.rst).

## Closed and open

Closed:

- The fault between the macros of rows 2 and 3 in the layout, by the
  kit's decks on the macros' full layout (sign-off's own DRC item stays
  open, below): release 1.6 pulls each pair apart to 0.735 um, above the
  0.62 um that the kit asks between NWells of one net, by a third round of
  the ECO on 1.5's final database. For each pair it takes the split of the gap between the two
  macros whose moves meet the fewest wires and no clock wire, and routes
  the 1,533 nets that the moves touch with every other net held, so that
  the timing models stay within 0.01 ns of 1.3's. The floorplan script
  keeps the gap for a new layout, and the floorplan check fails two
  macros closer than the gap (runs/macro_gap16.rst).
- Release 1.5, a metal-only change of release 1.4. Shift holds test_mode
  alone and times scan_en on both clocks against its budget of 10 ns; the
  mission modes hold it at 0 without a budget. The constraint check of
  every mode fails a port budget without a timed setup or hold path, and
  fails the constraints as they stood (runs/scan_en15.rst). The port
  figures and timing models list scan_en. A second round of the metal-only
  ECO, on 1.4's final database, puts ten spare gates into the five nets of
  the scan_en tree that came near their capacitance limit, and the router
  routes them at three times the layers' spacing to keep them off the
  clock nets.
- Release 1.4, a metal-only change of release 1.3. The RTL sets the toggle
  on a MON_CTRL write to the inverse of the shadow's value after the same
  edge, which the hub builds with one mux and sends through a clamp of its
  own that the release of the datapath reset opens, and ID reads
  0x424F0140. `make release13` rebuilds 1.3 from its release commit and
  checks its checksum. The ECO takes the ID bits that change from the
  synthesized netlist of the new RTL, connects 12 spare gates and one tie
  cell of 1.3 into the patch, found by query as the nearest free spare of
  each type in its domain, routes the 33 changed nets with every other net
  held, and copies their wires into 1.3's database (runs/eco14.rst).
  Sign-off's frozen check holds the base layers, ports, pins, pin order and
  outline to 1.3's final layout, and the project compares the GDS layer by
  layer and the timing models port by port with 1.3's.
- The bench of 1.4 (runs/bench14.rst) checks the restart rule with two and
  four writes before one symbol, a write at the sampling edge while one
  waits, at an aligned and an unaligned sampling edge, a write at each
  cfg_clk edge from the release of the datapath reset to pwr_on_ack, and
  writes while off and in reset. On the RTL of 1.3 it fails the ID and the
  cases of two and four writes.
- `make paths` against sign-off: the flow's extraction, with vias at a
  tenth of the technology LEF's resistance and 2.5% more capacitance, reads
  the worst func setup of 1.3 as +0.803 ns where sign-off reads +0.905 ns;
  runs/paths.rst gives the experiments and states the difference.
- Release 1.3 (clock and area recovery), 1.2 (power recovery), 1.1 (the
  per-pair error monitor) and 1.0, each buildable from its release commit
  and checked against the checksum that the release note records.

Open (signoff/pending):

- Release 1.6 is not signed off: sign-off's DRC fails NW.b1 in the five
  gaps between the macros (below), and `make signoff` of commit ecceadb
  stopped on the project's macro check.
- Sign-off's DRC holds the 0.735 um gaps to NW.b1, the 1.80 um between
  NWells of different nets, because its black boxes keep the macros' NWell
  but not the taps that tie both to VDD_EQ; the kit asks 0.62 um between
  NWells of one net (NW.b). The row begins with 'tool:'. Gaps of 1.89 um
  moved the port arcs against 1.3 beyond 0.01 ns in three attempts (470
  figures at best), so 1.6 keeps 0.735 um (runs/macro_gap16.rst).
- Sign-off's DRC reads the kit's macros as black boxes, so it cannot judge
  the macros' own shapes against each other or against the block's
  shapes near them; it passed the faults of 1.3 to 1.5. The row begins
  with 'tool:'. The project's check stands in: `make macro-drc` runs the
  kit's run_drc.py, main rules and extra rules without density, on windows
  around every macro with the macros' own layout, and fails on a marker
  within 15 um of a macro; `make macro-drc-fails` runs it on 1.3's GDS.
- Power: 195.8 mW against the target of 192.7 mW, within the limit of
  200 mW. Three attempts on 1.3 missed it (runs/clock13.rst): the clock of
  the cloned gates costs 5.0 mW over 1.2. A metal-only change moves no
  cell, so 1.4 and 1.5 keep 1.3's figure, and 1.6 moves only macros.
- Port arcs of 1.3 against 1.1's. Compared port by port, the 1.3 timing
  models differ from 1.1's by more than 0.05 ns on 1,616 port figures
  (`make model-arcs-11`). 1.4 to 1.6 are compared with 1.3's models
  instead.
- The two always-on scan chains start and end about 2 mm from their pins,
  because every always-on flop lies in the register block at the west end.
- The planned size. The requirements estimate about 32,000 cells as placed;
  1.3 to 1.6 place 65,168 without fill, taps and diodes.

Known weaknesses, listed so that they are not lost:

- The gap of 0.735 um holds because both macros' NWells are one net,
  VDD_EQ, joined through the grid. Were they of different nets, the kit
  would ask 1.80 um (NW.b1). Two lone macros 0.735 um apart, with no grid,
  are such a case, and the project's check of a layout cut without the
  straps over both macros would find it.
- The project's check of the macros' surroundings judges 15 um around each
  macro only; beyond that, the block's own shapes rest on sign-off's DRC.
  It takes about 40 minutes on five runs side by side, most of it in the
  kit's extra rules, and it counts a marker inside a macro only where a
  flat check of a cut around it finds the same rule.
- The ECO tries the splits of each pair's gap in steps of 0.105 um, and
  judges what a move meets by the macro's LEF obstructions and pins, not by
  its GDS.

- The reset slack of func and bist fell from +2.558 ns in 1.3 to
  +2.146 ns in 1.5 and that of shift from +3.111 to +2.416 ns, above the
  bound of 2.0 ns, because the rebuilt shadow enable carries the hub's
  reset to the toggle.
- The scan_en tree was built by repair against the mission constraints:
  a chain of up to 27 buffers that reaches its deepest pin 11.1 ns after
  the pin at the slow corner. Shift at 25 MHz leaves it 17.957 ns of setup
  slack, but a faster shift or capture clock would not. The repeaters were
  chosen with 1.3's parasitics and judged after routing.
- The ECO's patch is written for the difference of this RTL: it finds the
  ID bits that change, and every net, pin and spare, by query, but the
  logic of the restart is its own, checked by sign-off's equivalence of the
  final netlist with the synthesized one and with the RTL.
- The flow's extraction takes Via1 to Via4 at 2 ohms a cut, a tenth of the
  technology LEF's value, so the hand-off SPEF and the flow's own hold
  figures are optimistic by up to 53 ps against sign-off's extraction
  (runs/paths.rst). 1.5 keeps it so that its models compare with 1.3's.
- The equivalence tool finds no relation between the RTL and a placed
  netlist with cloned gates, so CI proves the synthesized netlist equal to
  the RTL and the placed netlist equal to the synthesized one; on the
  failing case of a clone moved to another gate's enable it finds the
  difference in some runs and no answer in others (tools/README.rst,
  section Equivalence).
- No full IEEE 1801 reader has read the power intent. OpenROAD refuses the
  file and the layout tool refuses set_isolation -instance
  (runs/power_intent.rst), also for the toggle's clamp.
- In the three windows after a change of COEF_SEL, COEF_DATA is free, and
  its upper half may already follow the new selection's extension. The
  interface states it.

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
builds a fresh layout of the mainline RTL through placement, as CI does.
`make release11`, `make release12` and `make release13` take the release
commits of 1.1, 1.2 and 1.3 out of the history into build/release11,
build/release12 and build/release13, build them there and compare each
final database's checksum with the release note's. `make handoff` builds
release 1.6: it rebuilds 1.3, applies the three rounds of the ECO to 1.3's
final database (scripts/metal_eco.mk), the restart of 1.4, the scan_en
repeaters of 1.5 and the gap between the macros of 1.6, builds every view
that the integration notes list, checks the timing models, the
constraints of every mode and the abstract, and writes a manifest that
names the layout. `make signoff` builds release 1.1 beside 1.3 and 1.6
from a clean checkout, runs the whole sign-off of 1.6 with --record, whose
frozen check holds 1.6 to 1.3's final layout but for the nine listed
macros, beside it the kit's decks around the macros (`make macro-drc`) and
their failing case, and then the project's own checks: the gate-level
simulations, the domain check, the strict clock report, the port latency
and reset slack, the port arcs against 1.3 (`make model-arcs`), the new
paths (`make eco-paths`), the GDS layers against 1.3 (`make gds-layers`)
and the cell table, each with its failing case. `make model-arcs-11` compares the models with 1.1's.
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
