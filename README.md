# Bing-Olivine

Bing-Olivine is the four-pair MIMO receive equalizer of a bonded Ethernet
line chip: PAM-16 at 4.25 MBd per pair, 50 Mb/s over 1 km. Each pair has a
T-spaced FFE, an echo and NEXT canceller driven by the four transmit streams,
and a MIMO decision-feedback equalizer, all adapting by sign-error LMS. It
is one flat block, `bing_olivine`, in IHP SG13G2 at 136 MHz, with 14 two-port
SRAMs and the datapath on the switched supply VDD_EQ.

![Routed layout](runs/layout.png)

**Status: not signed off.** The figures below come from commit 827f2a6 (RTL frozen at ceaa4e7)
and the runs named in each row. The design is laid out to GDS. The
whole sign-off run on that layout (run 3 in runs/runs.rst) passed every check
that finished, except structure, which failed on AXI ports that the interface
leaves unused and passed once they were listed with their reasons; its DRC
had not finished when these figures were written, so the design is not
signed off.

| Target (specification) | Measured | Run |
|---|---|---|
| eq_clk 136 MHz, slow corner, OCV, all four modes | setup and hold met in every mode and corner: slack 81 of 81 items; worst setup +0.576 ns, worst hold +0.036 ns (fast) | whole sign-off run 3; figures from the sign-off subset of routed run 15 |
| cfg_clk 68 MHz synchronous, scan shift 25 MHz | met (same items); shift-mode reset recovery +0.552 ns | routed run 15 |
| Port budgets, clock and port skew | clocks 32 of 32, sdc 43 of 43, constrained 33 of 33 | whole sign-off run 3 |
| Throughput, one symbol per 32 cycles | 32 cycles per symbol (workload run) | whole sign-off run 3 |
| Bit-exact against the reference model | 12 of 12 bench runs pass; coverage and mutants pass | whole sign-off run 3 |
| Power-cycle simulation of the final netlist, first 1,000 symbols bit-exact | PASS, no always-on register or output unknown | make gates on the final netlist |
| Scan: 18 chains, none crossing a domain | PASS: 16 chains on eq_clk, 2 on cfg_clk, every flop on a chain | make gates on the final netlist |
| Static IR at most 1.6% at the workload's power | VDD_EQ 0.68%, VDD 0.61%, VSS 0.70% at 216 mW | whole sign-off run 3 |
| 4:1 outline, 52% utilization | 4384.8 x 1096.2 um; 52.2% at floorplan, 53.0% routed | routed run 15 |
| Signals on Metal1 to Metal5, grids on Metal5 and TopMetal1 | routing 6 of 6 items, 0 router violations | whole sign-off run 3 |
| Equivalence, RTL check, crossings, gate simulation | equiv 6 of 6, rtl 7 of 7, crossings 8 of 8, gatesim 24 of 24 | whole sign-off run 3 |
| LVS | 10 of 10 items | whole sign-off run 3 |
| DRC | not finished: the deck was still running when this commit landed | whole sign-off run 3 |
| Planned size, 32,000 cells | 56,870 cells synthesized; 49,000 now planned (runs/first_synthesis.rst) | first synthesis |

## Closed and open

Closed:

- RTL of the full design at 16 lanes, frozen at commit ceaa4e7, with the
  reference model and the self-checking testbench; coverage and mutants pass.
- Layout to a routed, filled and merged GDS on the designed floorplan, with
  timing met in every mode at both corners, clock trees per domain, static
  IR within the limit on all three supplies, LVS clean, and the project's own
  domain, scan, power-cycle and reset checks passing on the final layout.

Open:

- DRC of the whole run has not finished, and no whole run has yet given
  SIGNOFF PASS.
- The planned size: the locked limits give `cells = 64000`, the plan of
  record about 32,000, and the design has 56,870 cells, so the specification
  now plans 49,000 (signoff/pending, planned_cells).
- Mutant survivors that no test reaches yet: the clamp enable stuck open
  (the RTL bench cannot see a clamp while the datapath is in reset), the
  clock enable of the wake sequencer in the Down state, and four registers
  that reset alone never changes (bus_active, data_active, post_busy,
  select_last). They need better tests.
- Only the FFE coefficients are driven into saturation by the bench; the
  canceller, first post-cursor and tail limits are not reached.
- Four antenna diodes sit in the switched domain on nets driven from ports,
  which the domain check does not look at.
- The hand-off views (LEF, Liberty per corner, SPEF) are not yet written by
  `make handoff`, which builds the GDS, DEF, netlist and SDC.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, testbench, coverage and
mutants, lays the design out through placement, holds the placed design to
the floorplan and scan targets, proves the placed netlist equal to the RTL,
and runs the early sign-off of the constraints on the placed layout. `make`
builds the layout through placement, `make handoff` builds the routed layout
and its GDS, DEF, netlist and SDC (the LEF, Liberty and SPEF views are still
open), and
`make signoff` rebuilds everything from a clean checkout and runs the whole
sign-off and the project's own gate-level checks.

The project needs these installed tools: the `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and OpenROAD-flow-scripts, KLayout, Verilator, and
the IHP SG13G2 kit in `$PDK_ROOT`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, macro model, channel model and the self-checking testbench |
| tests/ | gate-level checks (tests/gates) and the project's own test inputs (tests/cases) |
| constraints/ | one SDC per mode: func, eqoff, bist, shift |
| flow/ | floorplan, pins, power grid, scan, clock, routing and ECO scripts |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own layout, domain and clock checks, and CI |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| upf/ | power intent |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
