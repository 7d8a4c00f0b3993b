Release run of 1.6
==================

The release run of 1.6 started ``make signoff`` in a clean clone of commit
ecceadb with an empty build folder, on 26 December 2026 at 17:30, at 8
threads for the layout and eight jobs for the sign-off. It ended at 19:29,
after 119 minutes, with exit code 2. It rebuilt release 1.3 from release
commit 67bd49b (``release: PASS``, bafe75be940e9949bf517ed54741d24a) and
release 1.1 from release commit 38e9703 (``release: PASS``,
605a28d94d03f089fa7b14075b840e2b), ran the three rounds of the ECO, built
every view of 1.6 and its manifest, and ran the whole sign-off of 1.6 with
--record, beside it the project's check of the macros' surroundings and
its failing case. It stopped there, so the project's other checks did not
run in it.

The first two rounds wrote 1.5's final database again
(0ac20f3df82e31c983f1820a808c7fec). The third moved nine macros and routed
1,533 nets with 0 violations. The final database of 1.6 has the checksum
cdffc46c7e22da8e0dc1f144f07e71c5, the same as in the working build.

Sign-off
--------

The whole run of signoff/bing_olivine.toml. The frozen check compared the
final DEF with the final DEF of 1.3 that ``make release13`` rebuilt: cells
added, removed and resized 0, 0 and 0, the nine listed macros moved, 1,293
nets rerouted. The verdict was SIGNOFF FAIL, on the DRC alone::

    PASS  frozen       6 of 6 items passed, 382 s
    PASS  electrical   37 of 37 items passed, 531 s
    PASS  slack        81 of 81 items passed, 542 s
    PASS  power        4 of 4 items passed, 852 s
    PASS  lvs          10 of 10 items passed, 1052 s
    PASS  routing      6 of 6 items passed, 1086 s
    PASS  macros       7 of 7 items passed, 1112 s
    PASS  ir           3 of 3 items passed, 1366 s
    FAIL  drc          3 of 4 items passed, 5403 s
            fail rule/NW.b1: 660 of '5.1.NW.b1 : Min. PWell width between NWell
            regions (different net) is 1.8 um' at (4268.76, 647.01) in bing_olivine, ...
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    SIGNOFF FAIL bing_olivine (not signed off): 29 passed; failed: drc; not
    applicable: rebuilt, levels, faults, record

The other 21 checks passed as well (lock, design, size, structure,
placement, equiv, antenna, crossings, bench, coverage, rtl, parasitics,
corners, grid, exceptions, clocks, constrained, sdc, gatesim, mutants,
goals). Figures: setup +0.331 ns, hold +0.147 ns, power 195.77 mW at the
workload, static drop VDD 0.41%, VDD_EQ 0.61%, VSS 0.64%. runs/signoff.csv
holds the recorded figures of this run.

All 660 NW.b1 markers lie in the five gaps between the macros of rows 2
and 3 (read from the run's reports). The GDS that sign-off checks keeps the
macros' NWell but none of the taps, contacts and metal inside them, so
each macro's NWell is a net of its own there, and the kit asks 1.80 um
between NWells of different nets. Both NWells are on VDD_EQ through each
macro's taps and supply pins and the grid; for NWells of one net the kit
asks 0.62 um (NW.b). signoff/pending lists the item with a reason that
begins with 'tool:'.

The project's check of the macros' surroundings
-----------------------------------------------

The version of ``make macro-drc`` in commit ecceadb ran beside the
sign-off on three parts and failed: 6 markers of M2.c1 inside the two
macros of the hub, at the same place in each (macro-drc.log of the run). Its
failing case on 1.3's GDS found NW.b (20 markers) and M2.b (5,170) at the
five meeting lines, and the same 6 M2.c1 markers, so it did not fail on
NW.b and M2.b alone, as its case requires, and failed too. ``make
signoff`` stopped there.

The M2.c1 markers come from the decks' deep mode: the same shapes, cut
40 x 20 um around the markers and checked flat, and the macro checked
alone at the same place, give no M2.c1 there (runs/macro_gap16.rst). The
check now checks every marker inside a macro again flat on a cut around it
and counts it only if the flat check finds it too; it also runs each
window in a run of its own, side by side.
