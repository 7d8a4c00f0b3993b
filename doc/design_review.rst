Design review
=============

The plan was reviewed against the requirements by reading, in three parts:
ordinary operation, limits and mode changes, and the budgets. A second
reading later worked further cases through the plan. Each finding below is a
case that failed on the plan as it then stood. The specification carries
every fix. The last five rows are faults found later on the signed-off
layout of routed run 15 and during its closure, fixed in the layout of
routed run 20.

The coverage column gives the state on commit 63df465 and the layout of
routed run 15 unless a row names a later run. "Whole sign-off run 6" means
its bench on the RTL and its gate-level runs on the synthesized and final
netlists, which all passed. The release run (commit bf0a25a, routed run 20)
passed the same sign-off, and ``make gates``, ``make check-domains`` and
their failing cases, on its final netlist and layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After power-up the macros hold unknown words. Window 0 reads them,
       so y, the decisions and the errors go unknown and every coefficient
       follows. Never-written history words do the same.
     - serious
     - After every datapath reset, window 0 replaces each coefficient read by
       zero through a multiplexer and writes zero back; updates are off in
       windows 0 and 1; symbols before the first after the reset count as
       level 0. BIST ends with a datapath reset.
     - bench runs resets (macros filled with random data) and bist (retrain
       after BIST) in whole sign-off run 6; the power-cycle simulation of the
       final netlist (``make gates-power``): 1,000 symbols after the power
       cycle match the model, with no output or always-on register unknown
   * - The lane pipeline runs past the window edge, so a sum handed over at
       cycle 31 misses the last products and their updates use the wrong
       error.
     - serious
     - The lane depth is named; sums are handed over when the last product
       is in, and the error for the updates travels with the lane pipeline.
       The output latency is fixed at 40 cycles.
     - bit-exact comparison with the model in all 12 bench runs, irregular
       gaps included, in whole sign-off run 6
   * - With pcs_tx_valid in the cycle of adc_valid, the newest
       transmit-history word is read before it can be written.
     - serious
     - pcs_tx_valid comes 0 to 31 cycles ahead of adc_valid; the newest word
       is served from the flip-flops that build it; every other word read was
       written at least four windows earlier.
     - bench run txsweep (offsets 0 to 31) in whole sign-off run 6
   * - A BIST start during training changes BIST_EN under live traffic, and
       a start during power-up is lost or runs later.
     - serious
     - A start is accepted only in the On state; the engine holds the
       datapath in reset, keeps the enables low around each BIST_EN change,
       holds pcs_rx_valid low and ends with a datapath reset.
     - bench run bist (start during training and during power-up, injected
       fault) in whole sign-off run 6
   * - Shifting chains 16 and 17 toggles the datapath reset, the supply
       switch and the synchronized resets.
     - serious
     - test_mode holds pwr_switch_en high, opens the clamps and the root
       clock gate, and drives every internal reset from its pin; the shift
       constraints hold test_mode by case analysis.
     - scan shift simulation of the final netlist (``make gates-scan``): all
       18 chains, those through the wake sequencer and the reset
       synchronizers included, shift intact with test_mode high, so no
       internal reset fires; shift timing in whole sign-off run 6. The
       simulation does not watch pwr_switch_en, so that part is not covered.
   * - pwr_good falls in the On state while the clamps stay open, so unknown
       values reach the PCS and the register file.
     - moderate
     - A low pwr_good in On closes the clamps at the next cfg_clk edge, sets
       PWR_ERROR and runs the power-down.
     - bench run power in whole sign-off run 6
   * - LANES of 12 or 20 does not fit the five-column floorplan.
     - moderate
     - Only 16 lanes are built and other values are refused at elaboration;
       an odd lane count needs a macro shared across two columns and a
       redrawn outline.
     - not covered: no test or run elaborates LANES other than 16. The
       16-lane build is the one synthesized and laid out (the specification,
       section Size).
   * - Hold into the macros (1.04 ns on B_DIN at the slow corner) is not
       budgeted, so about 750 inputs miss hold.
     - moderate
     - The macros are clocked about 0.5 ns ahead of their lanes, the rest is
       fixed with delay cells, counted in the cell budget.
     - hold met in every mode at all three corners in whole sign-off run 6
       (worst +0.056 ns, fast corner, inside an FFE); the clock report of
       routed run 15 puts the macros 0.476 ns ahead of their lanes on average
       (0.305 to 0.700 ns) at the slow corner, and the layout holds 685 delay
       cells
   * - The power estimate of 130 mW is low; a grid sized for it would read
       about 1.9% drop.
     - moderate
     - The grid is sized for 160 mW with margin.
     - power and IR checks of whole sign-off runs 4 and 6: 216.4 mW at the
       workload, above the 160 mW the grid was sized for, and a static drop of
       0.68% on VDD_EQ, 0.61% on VDD and 0.70% on VSS against the limit of
       1.6% at the workload's power
   * - A register write in mid-window applies the old step to part of the
       window and the new one to the rest.
     - moderate
     - CTRL, STEP and COEF_SEL are shadowed and sampled at the adc_valid
       edge, so a write takes effect from the next whole window.
     - bench run shadow (every register written in every cycle of a window)
       in whole sign-off run 6
   * - From its reset state the equalizer cannot train: with no FFE gain
       every decision is one level, and the slicer error over an untrained
       1 km channel carries little information.
     - serious
     - The FFE main tap resets to a gain of one; CTRL.TARGET selects a
       training target (silent, two-level, PAM-16) for the error and the
       feedback.
     - bench run converge (three training phases over the 1 km channel) in
       whole sign-off run 6
   * - Repair buffers on a long net into a clamp would sit on VDD, with an
       unpowered input during standby, drawing current.
     - moderate
     - Every buffer in front of a clamp stays on VDD_EQ; only a clamp's data
       input may connect to a switched net.
     - domain check of the final layout (``make check-domains``): 104 clamps,
       none with an always-on buffer in front, every crossing through a clamp;
       CI runs the same check on the placed layout
   * - Truncating right-shifted LMS updates biases every tap by half an LSB
       per symbol.
     - moderate
     - Dithered rounding with a specified LFSR makes the mean update exact;
       coefficients saturate.
     - bench runs workload and saturate, bit-exact against the model, in
       whole sign-off run 6
   * - A BIST run cut short by a power-down reads as a pass, and eq_rst_n
       during a run has no defined effect.
     - moderate
     - BUSY, COMPLETE and ABORTED and the fail flags are kept in always-on
       registers; a power-down during a run sets ABORTED; the engine is reset
       only by the wake sequencer, so eq_rst_n does not stop a run.
     - bench run bist in whole sign-off run 6
   * - With VDD_EQ off, a high level on adc_sample[38] or scan_in[13] to [15]
       forward-biases an antenna diode that the router placed in the
       switched domain on that port's net, so current flows from the driver
       into the unpowered VDD_EQ rail. The domain check does not look at
       diodes.
     - moderate
     - Every switched port buffer goes back to its pin after global
       placement and joins the band that holds the spot, and the datapath
       reset synchronizers go beside the eq_rst_n pin, so no port net is
       long enough to need a diode. The domain check fails on a diode in the
       switched domain on a net driven from a port or from a cell on VDD.
     - project domain check on routed run 20 and the release run (0 such
       diodes); check-domains-fails; it failed on routed run 15 with the
       four diodes
   * - The power intent's isolation strategy for the outputs of PD_EQ gives a
       clamp value, an enable and a location but names no cell or instance,
       so a tool that implements or checks the power intent is asked to add
       isolation cells, which the library does not have, and does not take
       the RTL's AND clamps as the isolation.
     - moderate
     - The strategy names the 104 clamp instances with -instance, each with
       the output that it isolates, and use_interface_cell names
       sg13g2_and2_1, with enable u_aon/clamp_open, low to isolate, clamp
       value 0.
     - partly: make upf-readback reads the file back. OpenROAD refuses the
       file at upf_version and the layout tool refuses set_isolation
       -instance; no full IEEE 1801 reader has read it
   * - The cfg_clk tree is to be balanced to the mean latency of the eq_clk
       registers. On routed run 15 the layout tool's own measure puts
       cfg_clk 0.006 ns off eq_clk, while the project's clock report on
       extracted wires at the slow corner puts the cfg_clk registers 0.142 ns
       late (1.989 against 1.847 ns). At most one of them measures the
       balance that the constraints assume.
     - minor
     - The project's report was wrong. OpenROAD's SPEF reader took the flat
       layout's names as hierarchy and annotated almost no net. The report
       now escapes the names and stops unless every driver with loads has
       wires.
     - clock-report-fails; the report and the layout tool agree on routed
       run 20 (cfg_clk 0.032 and 0.044 ns ahead of eq_clk)
   * - The worst hold path of the signed-off layout, u_eq/u_ffe1/sum_low[4]
       to sum_high[4] at the fast corner, has +0.056 ns in the sign-off's
       timing, and four more paths in u_ffe0 and u_canc01 lie under
       +0.07 ns, against the 0.1 ns margin that the flow's hold repair aims
       at. The flow's own timing of the same layout read +0.093 ns.
     - minor
     - The flow's driving cells of the slow library had hidden 35 ps of
       hold at the inputs. The ECO times the inputs from an ideal edge, as
       sign-off does, and repairs hold to 0.16 ns.
     - make paths and the sign-off subset of routed run 20 (+0.171 ns), and
       the release run
   * - With test_mode set, the eq_rst_n pin drives the whole datapath reset
       tree within one period, but the flow's constraints hold test_mode
       low, so no repair times that path. Once the port buffers stayed at
       their pins, the synchronizers went 400 um south and the tree took
       7.685 ns (routed run 18, -0.559 ns).
     - moderate
     - The synchronizers are placed beside the eq_rst_n pin after global
       placement, and the ECO times the tree with the test controls set and
       repairs it to the setup margin of 0.15 ns.
     - make paths and the sign-off subset of routed run 20 (+0.135 ns in
       shift), and the release run

Release 1.1
-----------

The plan of the error monitor, made as an ECO on the signed-off layout of
release 1.0, got the same review. The first six rows are its findings, and
the next three are faults that the ECO's own runs found. "ECO run 1" is the
layout that ``make eco`` builds from routed run 20. The next four rows are
the findings on the plan of release 1.2, the five after them those on the
plan of release 1.3, and the last three those on the plan of release 1.4,
a metal-only change of release 1.3. The rows of release 1.4 give the fix in
the plan and the cases and runs that cover it, without results.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At the start of phase 1 the error stays at the clamp and MSE reads
       65,025 (0xFE01). Sign-extended on COEF_DATA it reads -511, and
       firmware steps TARGET too early; the period count turns negative
       from 32,768.
     - serious
     - A monitor value is unsigned and zero-extended on COEF_DATA.
     - bench run saturate (all four pairs read 0x0000FE01); the unit bench
       of the count and readback (``make eco-monitor-unit``: counts from
       32,765 and 65,533 across the wrap) and its failing case with a
       planted sign extension
   * - The new registers cannot join the clock leaves of release 1.0: the
       library's fanout limit of 8 leaves about one sink place per clock
       cell, and more load on the slicer's leaves would delay the pcs_rx
       registers.
     - serious
     - Each column's new registers get leaf buffers of their own, of the
       size of the leaves nearby, at most 8 registers within a box of
       40 um, driven from a tree net one level above the leaves nearby that
       has room for a load.
     - sign-off clocks and electrical of ECO run 1; ``make VARIANT=eco1
       leaf-latency`` (new registers within -0.020 to +0.037 ns of their
       columns' registers); the project's clock report on ECO run 1
   * - The frozen table as first written fails: every new register adds
       a sink to the tree, and the new cells displace fillers.
     - moderate
     - The new leaves and registers, and the cells of the register file
       and the AXI read path that the ECO replaces, stand under except by
       pattern with the reason. The placement item does not count fillers.
     - frozen check of ECO run 1: every logic cell of 1.0 in place
   * - The cell and flop counts were half the need.
     - moderate
     - Trial synthesis of the patch: 2,786 cells and 383 registers more;
       the goals of the 1.1 configuration bound the ECO's figures.
     - size check and the goals cells_added, cells_removed, cells_moved,
       cells_resized and nets_rerouted of ECO run 1
   * - The new ID, MON_CTRL and COEF_SEL[11] change cells of the register
       file; placed in the datapath they would read unknown in standby.
     - moderate
     - The register file's changed cones are copied whole into the
       always-on block as members of its region.
     - domain check of ECO run 1; the power-cycle simulation of its final
       netlist (no always-on register or output unknown, the monitor's
       reads compared)
   * - A list of registers made from the 1.0 RTL misses the three combiner
       valid registers that the 1.0 layout removed as unread, which the
       monitors read.
     - moderate
     - scripts/eco_cones.py compares the resynthesized netlist with the
       registers of the 1.0 database, and finds 386 new registers, those
       three among them.
     - equivalence of the ECO netlist with the resynthesized netlist
   * - The first ECO netlist differed from the resynthesized one in 27
       registers: random rounds had taken a register's data input for its
       output, and one address decode for another, where they differ at a
       single address.
     - serious
     - Outputs of registers, macros, clamps and ports are found by name;
       other nets are reused only where they took each value often and
       read no leaf that the new net does not; the register file's cones are
       copied whole.
     - equivalence of ECO run 1 (6 of 6 items)
   * - In the three windows after a change of COEF_SEL between a
       coefficient and a monitor value, the upper half of COEF_DATA follows
       COEF_SEL[11] at once and the lower half the datapath's copy, so a read
       combines the new extension with the old value.
     - minor
     - No clamp or port may be added, so the interface states it: as for a
       coefficient, COEF_DATA is free in those windows.
     - bench runs saturate and shadow, which change COEF_SEL between
       coefficients and monitor values during reads
   * - Two writes of MON_CTRL before one symbol flip the write parity bit
       back, so they do not restart the period.
     - minor
     - The specification states the parity rule; a change of LENGTH
       restarts the period in any case. Release 1.4 drops the rule, and
       every write restarts the period.
     - bench run shadow (two, three and two changing writes before one
       symbol)
   * - Release 1.2: the frozen check needs the final layout of release 1.1,
       which the 1.2 checkout does not hold, because its mainline carries
       the 1.1 sources and not the 1.0 RTL or the ECO rules.
     - serious
     - ``make signoff`` extracts release commit 38e9703 into build/release11,
       builds 1.0 and its ECO there, and compares the final database's
       checksum with the one that the release notes record; a missing commit
       or another checksum fails the step, and the frozen check then has no
       start.
     - ``make release11`` (release: PASS) and ``make release11-fails`` (CI);
       the frozen check of the 1.2 release run against that layout
   * - Release 1.2: a cfg_rst_n tree along the centreline would stand on
       VDD_EQ, so in standby the register file and the wake sequencer would
       see an unknown reset.
     - serious
     - flow/reset_tree.tcl builds the cfg_rst_n tree inside the always-on
       block, its buffers members of that region, and stops the flow if a
       datapath reset buffer lies in the always-on domain.
     - the domain check and the power-cycle simulation of the 1.2 final
       netlist (``make check-domains``, ``make gates``)
   * - Release 1.2: clock gates that synthesis inserts from an enable have no
       test input, so in shift the flops behind them miss edges and the
       chains break.
     - serious
     - Every gate is instantiated in the RTL through the wrapper, one per
       enable group and column, as sg13g2_slgcp_1 with scan_en on SCE, and
       synthesis inserts none.
     - the scan shift simulation through every chain of the 1.2 final
       netlist, the layout check's scan rule with gated clocks, and the
       gate-level trace of every gate's SCE to scan_en (``make gates``,
       ``make check``), each with a failing case
   * - Release 1.2: padding the free branches to the gated ones would raise
       the mean latency by about 0.27 ns and move the chip's port timing,
       while every check of the block still passes.
     - moderate
     - The gates get a clock trunk of their own from the root gate, the free
       tree is delayed only to the latency of release 1.1, and each early
       gated branch is delayed before its gate.
     - ``make port-latency`` (both clocks within 0.05 ns of 1.1 at both
       corners) and ``make model-arcs`` (misses listed in signoff/pending)
       on the 1.2 final layout
   * - Release 1.3: a one-sided comparison of the timing models cannot see
       an output that gets earlier, although each model carries one
       clock-to-output figure that the chip uses for setup and hold alike.
     - serious
     - ``make model-arcs`` compares port by port: an input's setup, hold,
       recovery and removal may not rise by more than 0.05 ns against 1.1,
       and every clock-to-output figure must stay within 0.05 ns of 1.1's
       either way.
     - ``make model-arcs-fails`` (a 1.1 model with pcs_rx clock-to-output
       lowered by 0.1 ns fails); ``make model-arcs`` on the release run of
       1.3 (misses listed in signoff/pending)
   * - Release 1.3: a hold-buffer count of top-level names alone misses the
       buffers inside the hierarchy, so a target set on it can only be met
       by thinning the ECO's hold margin.
     - serious
     - The cell table counts every group by leaf name and cell; the ECO's
       hold margin stays 0.16 ns and sign-off's hold slack at least
       +0.09 ns.
     - ``make cell-table`` and ``make cell-table-fails``; the hold slack of
       the release run's sign-off
   * - Release 1.3: the gated-branch report compares a branch with a mean
       that holds its own gated registers, so a whole column's late arm
       reads as a pass.
     - serious
     - The clock report compares each gate and clone with the mean of its
       column's free registers, at both corners, and ``make signoff`` runs
       it strict.
     - ``make clock-late-column-fails`` (every gate of one column 0.2 ns
       late fails; the old reference read +0.09 ns); the clock reports of
       the release run of 1.3
   * - Release 1.3: the scan port arcs cannot hold 0.05 ns while the chains
       are cut by x and start and end up to 2.1 mm from their pins.
     - serious
     - Each chain starts on the flop nearest its scan_in pin and ends on the
       flop nearest its scan_out pin (flow/scan.tcl).
     - the layout check's scan rule and the gate-level scan shift
       simulation of the final netlist (``make check``, ``make gates``);
       the scan_* arcs against 1.1 are in signoff/pending, because 1.1's
       own scan paths are long
   * - Release 1.3: four tie cells a macro would each drive about 50 pins,
       far over the library's fanout limit of 8.
     - moderate
     - A tie drives at most 8 pins of one polarity, in their domain, within
       150 um (flow/ties.tcl): 28 ties a macro.
     - sign-off's electrical check and the release run's cell table
   * - Release 1.4: with the shadow's own output crossing to the register
       file, a MON_CTRL write at the edge that samples adc_valid of symbol
       m, while an earlier write waits, reads the shadow from before the
       edge and leaves the toggle as the earlier write set it. The shadow
       restarts the period at m, but not at m + 1, where the later write
       asks for it.
     - serious
     - The window sequencer forms the shadow's value after the edge with one
       spare multiplexer, mon_toggle where the shadow gate opens and
       toggle_shadow elsewhere, and that value crosses through the clamp.
       The paths from adc_valid and toggle_shadow to mon_toggle and the
       round trip of mon_toggle are timed as synchronous paths.
     - bench cases of a write at the sampling edge while an earlier write
       waits, at a sampling edge that is a cfg_clk edge and at one that is
       not, on the RTL and both netlists; sign-off's slack and crossings
       checks
   * - Release 1.4: with the toggle's clamp on the output clamps' enable, a
       write while off sets the toggle to 1. At power-up symbol 0 can be
       sampled between the release of the datapath reset and the opening of
       the clamps, and the shadow takes 1. A write before the clamps open
       reads 0 through the closed clamp and leaves the toggle at 1, so
       symbol 1 does not restart.
     - moderate
     - The toggle's clamp opens with the wake sequencer's release of the
       datapath reset, not with the output clamps, so it is closed only
       while the shadow is held at 0 or the domain is off. The power
       intent, the domain check and the eqoff case analysis give it its own
       enable.
     - bench case with a write in every cfg_clk cycle from the release of
       the datapath reset to pwr_on_ack; the power-cycle simulation of the
       final netlist (``make gates``)
   * - Release 1.4: release 1.3 missed its power target of 192.7 mW at
       195.8 mW, and a metal-only change moves no cell, so a bound of
       0.5 mW against 1.3 would report 1.4 signed off 3.1 mW over its
       target. Exit code 0 was promised without saying what ended the
       sign-off of 1.3 with exit code 2.
     - moderate
     - At most 192.7 mW stays the target, open in signoff/pending with the
       cause found for 1.3, and the 0.5 mW bound is the patch's own check.
       The exit code 2 of 1.3 came from the comparison of the timing models
       with 1.1, which ``make signoff`` of 1.4 replaces by the comparison
       with 1.3. The comparison with 1.1 stays a make target, and its
       result stays in signoff/pending.
     - sign-off's power goal and the pending list of the 1.4 release run
   * - Release 1.5: every mode held scan_en by case analysis, so its
       budget of 10 ns timed no path to an SE or SCE pin, and the tree was
       never held to its capacitance limits. The port figures left constant
       ports out, so no view showed it.
     - serious
     - Shift holds test_mode alone and times scan_en on both clocks; the
       mission modes hold it at 0 without a budget. Five long nets of the
       tree are repeated by spare gates in a second round of the metal-only
       ECO, whose first round gives the final database of 1.4 again.
     - the constraint check of every mode, which fails a budget without a
       timed path (``make check-sdc``, and its case with scan_en held);
       sign-off's slack and electrical checks in shift; the port-arc
       comparison with 1.3 (``make model-arcs``)
   * - Release 1.6: the plan put the macros of rows 2 and 3 back to back,
       and the kit's SRAM draws NWell and Metal2 to the edge that met, so
       releases 1.3 to 1.5 broke the kit's NW.b and M2.b rules between
       the macros in all five columns. Sign-off's DRC reads the kit's
       macros as black boxes and passed them.
     - serious
     - A third round of the ECO pulls each pair apart to 0.735 um, above
       the 0.62 um that the kit asks between NWells of one net, split
       between the two macros so that no clock wire moves. The floorplan
       script keeps the gap for a new layout. The project runs the kit's
       main and extra rule decks on the surroundings of every macro, as a
       check that stands in for sign-off there (signoff/pending).
       Sign-off's DRC, whose black boxes keep the macros' NWell without
       their taps, holds the gaps to the 1.80 um of NWells of different
       nets; that item is open with a 'tool:' reason.
     - ``make macro-drc`` and its failing case on 1.3's GDS; the
       floorplan check and its case of two macros edge to edge
       (``make check-fails``); the port-arc comparison with 1.3
       (``make model-arcs``)
