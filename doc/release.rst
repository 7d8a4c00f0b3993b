Releases
========

Release 1.6 is the current release. It is release 1.5 with the macros of
rows 2 and 3 pulled apart: they stood edge to edge, where the kit's SRAM
draws NWell and Metal2 to its edge, and broke the kit's NWell and Metal2
space rules between the macros in releases 1.3 to 1.5. Nine macros move,
by 0.105 to 0.735 um; every other cell stays in its place, and the wires
of 1.5 are kept but for the nets that the moves touch. Release 1.5 added
spare gates to the scan enable tree, whose nets came near their
capacitance limit once scan_en was timed in shift; like release 1.4, it
was a metal-only change of release 1.3 in the chip's database. Release 1.4
made every MON_CTRL write restart the error monitor's period, with ID
0x424F0140, which 1.5 and 1.6 keep. Release 1.3, clock and area recovery,
replaced releases 1.2 and 1.1 in the chip without change to the chip: the
same RTL as 1.2, laid out anew with a clock designed for its gates.
Release 1.2 recovered power from 1.1 with clock gates in the RTL. Release
1.1 added the per-pair error monitor of the specification, section Error
monitor, to release 1.0 as a functional ECO on the routed database of
release 1.0.

Release 1.6
-----------

The RTL of release 1.6 is that of release 1.4. The layout is the final
database of release 1.5, rebuilt by the first two rounds of the ECO from
release 1.3, with a third round (runs/macro_gap16.rst): each pair of
macros in rows 2 and 3 is pulled apart to 0.735 um, split between the two
macros so that the moves meet no clock wire, and the router routes the
1,533 nets that the moves touch while every other net keeps its wires.
The chip takes new masks for every layer, since the macros carry their
base layers; outside them only metal and vias change (the integration
notes, section Release 1.6).

Release 1.6 is built by ``make handoff``, which writes every view into
build/bing_olivine/ with its manifest, and signed off by ``make signoff``.
The release run of 1.6 (runs/release16.rst) started ``make signoff`` in a
clean clone of commit ecceadb. It rebuilt releases 1.3 and 1.1 and checked
their checksums, built 1.6, and gave SIGNOFF FAIL (29 passed) on the DRC
alone: NW.b1 in the five gaps between the macros, which sign-off's black
boxes cannot join into one net. The project's check of the macros'
surroundings in that commit failed on markers that the decks' deep mode
alone reports, and ``make signoff`` ended with exit code 2. Release 1.6 is
not signed off. The final database of release 1.6 has the checksum cdffc46c7e22da8e0dc1f144f07e71c5.

Release 1.6 leaves open what 1.5 left open (signoff/pending), and adds two
open items of the sign-off tool: its DRC reads the kit's macros as black
boxes, so it judges no fault among their own shapes, for which the
project's check of the macros' surroundings stands in, and it holds the
gaps between the macros to the space of NWells of different nets.

Release 1.5
-----------

Release 1.5 was the current release until release 1.6. Its macros of rows
2 and 3 stand edge to edge and break the kit's NWell and Metal2 space
rules between them, which its sign-off did not show. The RTL of release
1.5 is that of release 1.4. The layout is the final
database of release 1.4, rebuilt by the first round of the metal-only ECO
from release 1.3, with a second round (runs/scan_en15.rst): ten spare gates
of 1.3 repeat five nets of the scan_en tree, and the router routes the 20
changed nets while every other net keeps its wires. The shift constraints
now time scan_en against its budget of 10 ns, and the shift constraints
and timing models carry its arcs (the integration notes, section Release
1.5).

The release run of 1.5 (runs/release15.rst) started ``make signoff`` in
a clean clone of commit 6f0c7e0. It rebuilt release 1.3 and release 1.1
from their release commits and checked their checksums, applied both
rounds of the ECO, built every view of 1.5, ran the whole sign-off of 1.5
with --record, which gave SIGNOFF PASS (30 passed), and the project's
checks. Every project check and failing case passed, and ``make signoff``
ended with exit code 0. Its figures are in the README and
runs/release15.rst.

Release 1.5 was built by ``make handoff`` at commit 6f0c7e0. The second
round of the ECO of release 1.6 writes its final database again, as
5_4_scan_en.odb. The final database of release 1.5 has the checksum 0ac20f3df82e31c983f1820a808c7fec.

Release 1.5 leaves open what 1.4 left open (signoff/pending).

Release 1.4
-----------

Release 1.4 was the current release until release 1.5. The RTL of release 1.4 is that of release 1.3 with the two changes of the
specification, sections Error monitor and Power domains. The layout is the
final database of release 1.3, which ``make release13`` rebuilds from
commit 67bd49b and checks against its checksum below, with the metal-only
ECO of runs/eco14.rst: 12 spare gates and one tie cell of 1.3 take the
patch, and 33 nets are routed anew while every other net keeps its wires
(the integration notes, section Release 1.4).

The second release run of 1.4 (runs/release14.rst) started ``make signoff`` in a
clean clone of commit 40af9b4. It rebuilt release 1.3 and release 1.1 from
their release commits and checked their checksums, applied the ECO, built
every view of 1.4, ran the whole sign-off of 1.4 with --record, which gave
SIGNOFF PASS (30 passed), and the project's checks. Every project check and failing case passed, and ``make signoff`` ended with exit code 0. A first release run, of commit d712459, built the same final database and sign-off but ended with exit code 2, because the port-arc comparison ran before the list of patched ports existed, which commit 40af9b4 mends. Its figures are in the README and
runs/release14.rst.

Release 1.4 is built by ``make handoff`` at commit 40af9b4. The final
database of release 1.4 has the checksum baa8d1d895015fdf10d33b18a763a088,
which the first round of the ECO of release 1.5 gives again
(runs/scan_en15.rst). Its shift
constraints and models, written while scan_en was held at 1 in shift, do
not time scan_en; those of 1.5 replace them.

Release 1.4 leaves open what 1.3 left open (signoff/pending): 195.8 mW
against the target of 192.7 mW, which no change of metal alone can reach,
the port arcs of 1.3 against 1.1's, and the ends of the two always-on scan
chains.

Release 1.3
-----------

Release 1.3 was the current release until release 1.4. The RTL of release 1.3 is that of release 1.2, frozen at commit 79cafca.
The layout clones the spread clock gates after placement, each clone within
one clock column, buffers the gates whose registers load them heavily,
hangs the gates and each column's free registers on one trunk from the
root gate, balances columns and gates again on the extracted layout,
shares the tie cells and ends the switched scan chains beside their pins
(the integration notes, section Release 1.3, and runs/clock13.rst).

The second release run of 1.3 (runs/release13.rst) started ``make
signoff`` in a clean clone of commit 67bd49b. It rebuilt release 1.1 from
its release commit and checked its checksum, built 1.3 to GDS and every
view, and ran the whole sign-off of 1.3 with --record, which gave SIGNOFF
PASS, and the project's checks, which passed but one, the port arcs against 1.1, on a target of 1.3 that stays open (below). Its figures are in the
README and runs/release13.rst. The first release run of 1.3, of commit
a935b2d, built a layout of the flow before the changes of commit 7af590c;
it is superseded, and runs/release13.rst keeps its record.

Release 1.3 is built by ``make handoff``, which writes every view into
build/bing_olivine/ with its manifest, and signed off by ``make signoff``.
The final database of release 1.3 has the checksum bafe75be940e9949bf517ed54741d24a.

Release 1.3 leaves these open (signoff/pending): 195.8 mW against its
target of 192.7 mW, the port arcs against 1.1's port by port, and the ends
of the two always-on scan chains. The README gives the figures and causes.

Release 1.2
-----------

The RTL of release 1.2 is release 1.1's with the changes of the
specification, section Clock gates and reset groups: 166 clock gates
through the wrapper, the idle stages of the FFE, combiner, monitor,
histories and lane control held, and 1,900 pipeline flip-flops off the
reset tree. The bench of 1.1 passes unchanged. The layout is new, from
the flow of the mainline, on the floorplan, outline and pins of 1.1. The
gates get a clock trunk of their own, the reset trees are built by
flow/reset_tree.tcl in place of slew-repair chains, and 51 groups of spare
gates are placed for metal-only changes (the integration notes, section
Release 1.2).

The release run of 1.2 (runs/release12.rst) started ``make signoff`` in a
clean clone of commit f01a97e. It rebuilt release 1.1 from its release
commit and checked its checksum, built 1.2 to GDS and every view, and ran
the whole sign-off of 1.2 with --record, which gave SIGNOFF PASS, and the
project's checks, which passed but the port-arc comparison with 1.1 (open,
below). Its figures are in the README and runs/release12.rst.

Release 1.2 is built from its release commit by ``make handoff``, which
writes every view into build/bing_olivine/ with its manifest, and signed
off by ``make signoff``. ``make release12`` in the mainline takes commit
f01a97e out of the history into build/release12/, builds it there and
compares the checksum of its final database with the one recorded here;
run once in the release session of 1.3, it gave
``release: PASS`` with that checksum.
The final database of release 1.2 has the checksum e7d9715254206b8275ff756829830dbd.

Release 1.2 leaves these open (signoff/pending):

- Gated clock branches: 48 of 166 lie more than 0.1 ns from the mean of
  their column at the slow corner (worst +0.77 ns) and 8 at the fast
  corner. Sign-off's clocks check passes.
- Port arcs of the timing models: some port groups differ from 1.1's by
  more than 0.05 ns on their mean (``make model-arcs``), up to 0.33 ns, and
  the port budgets of the interface still hold.
- The project's model check missed its 10 ps tolerance on two ports in
  earlier layouts of 1.2, by up to 7.2 ps, in the safe direction; it passes
  on the release layout.

Release 1.1
-----------

The RTL and the testbench of release 1.1 are those of release 1.0 with
eco/error_monitor.patch applied. The layout is ECO run 1 on routed run 20
(runs/eco1.rst): release 1.0 with 4,105 cells added and 76 cells of the
register file and its AXI read path replaced, every other cell of 1.0 in
its place. ID reads 0x424F0110, MON_CTRL lies at 0x038 and COEF_SEL[11]
selects the monitor on COEF_DATA (doc/interface.rst). No port, pin, clamp
or supply tap changed, so the abstract, the pin order, the power intent and
the integration notes of release 1.0 hold as they are.

The release run of 1.1 (runs/release11.rst) started ``make signoff`` in a
clean clone of commit d813c80. It built both releases, gave SIGNOFF PASS on
both levels, and every project check passed on both. The views of release
1.0 that it rebuilt are byte for byte those of release 1.0, the GDS aside,
whose content is equal and whose time stamps differ (compared by checksum,
and the GDS by KLayout's layout comparison in an earlier clean rebuild).

The sources of release 1.1 are the mainline's from the commit after
38e9703: the patch is merged into rtl/, tb/, tests/ and design.json, and
the ECO rules left the mainline. Release 1.1 is built from its release
commit, 38e9703, the last commit of its records, whose build is that of the
release run on d813c80 (the later commits change documents, records, one
make rule of the 1.1 checks and an unused function of the cone copy):

.. code-block:: sh

   git worktree add --detach /path/to/release11 38e9703
   make -C /path/to/release11 eco

``make eco`` there builds release 1.0, then release 1.1 from the routed
database of 1.0, and writes every view of 1.1 into build/bing_olivine_eco1/
with its manifest; ``make eco-checks`` runs the project's checks of 1.1 and
``make signoff`` signs off both levels. The manifest of 1.1 gives the MD5 checksum of its final database:

   The final database of release 1.1 has the checksum 605a28d94d03f089fa7b14075b840e2b.
 ``make release11`` in the
mainline does the same into build/release11/ and compares that checksum
with the one recorded here; a checkout whose history lacks the commit fails
the step.

Release 1.1 keeps the open items of release 1.0 below. It adds these,
which were not checked:

- The bench reaches a period count past 32,767 only in the unit bench of
  the count and the readback, which forces the count; the twelve runs of
  the whole bench cannot run 32,768 periods.
- The cone copy picks nets by random simulation and names, so only the
  equivalence check of sign-off proves the ECO netlist. A change that the
  random rounds miss in a register that the patch does not change would
  show there, and did not.
- The new clock leaves are balanced to their columns by choice of the tree
  net that drives them, not by the tree builder; the clocks check of
  sign-off and the leaf latency report judge them.

Release 1.0
-----------

Release 1.0 is the Bing-Olivine equalizer block as handed to chip
integration: the RTL frozen at commit ceaa4e7, laid out as routed run 20,
and signed off by the release run on commit bf0a25a (runs/release.rst).
It is built from that commit, or from the release commit of 1.1, whose
``make handoff`` builds the same views:

.. code-block:: sh

   git worktree add --detach /path/to/release10 bf0a25a
   make -C /path/to/release10 handoff

Contents
~~~~~~~~

``make handoff`` writes every view into build/bing_olivine/, with a manifest
(MANIFEST.rst) that names each file, what it is for and the commit and
layout run that made it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - final.gds, final.def
   * - Netlists
     - synth.v (synthesis), final.v (routed, without fill and antenna
       cells), final_physical.v (routed, with them)
   * - Parasitics
     - bing_olivine_slow.spef, bing_olivine_typ.spef, bing_olivine_fast.spef
   * - Abstract and pins
     - bing_olivine.lef with VDD, VDD_EQ and VSS as the 14 TopMetal1 taps,
       bing_olivine.pins with every port by edge and its interface
   * - Timing models
     - bing_olivine_MODE_CORNER.lib for the modes func, eqoff, bist and
       shift at the slow, typical and fast corners, and the func models
       again as bing_olivine_CORNER.lib
   * - Constraints
     - bing_olivine_MODE.sdc for each mode, written whole by the timing
       tool, and final.sdc, the layout flow's own
   * - Power intent
     - bing_olivine.upf

The integration notes tell you how to place, feed, clock, reset, power and
test the block.

How it was built and checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run started ``make signoff`` in a clean clone of commit
bf0a25a with an empty build folder, at 8 threads for the layout and 8
jobs for sign-off, with nothing else of the project running on the machine.
It rebuilt synthesis, the layout and every view, ran the whole sign-off with
--record, and then the project's own checks: the gate-level power-cycle,
reset and scan simulations of the final netlist with their failing cases,
the domain check, the clock report, the checks of the timing models, the
constraints and the abstract with their failing cases, and the worst paths.
The rebuilt layout equals routed run 20 bit for bit. runs/release.rst gives
the run's figures.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The power intent was read back by OpenROAD and by the layout tool, and
  neither reader takes set_isolation -instance. No full IEEE 1801 reader has
  read the file (runs/power_intent.rst).
- The timing models were checked in OpenSTA alone, at the ports that carry
  budgets. Reset and clock inputs, inputs held by case analysis, the models'
  slew and capacitance limits and their pulse-width arcs were not compared
  with flat timing (runs/views.rst).
- The standalone constraints were checked at the slow and fast corners with
  both loaded, not at the typical corner.
- Six mutants of the control logic survive the testbench. Port traces with
  and without each one were identical, which is evidence, not a proof.
- One mutant, of the wake sequencer's clock enable, is caught only at the
  macro models' clock pins.
- The size is about 1.8 times the requirements' estimate of 32,000 cells at
  synthesis, and 2.2 times as placed, which stands open in signoff/pending.
- The SRAM macros' Liberty and models are the kit's, and their hold and
  read timing was not characterised here.
