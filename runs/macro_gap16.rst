Macros back to back
===================

Cause
-----

The floorplan placed the macros of rows 2 and 3 back to back, as the plan
asked: row 2 in R0 with its pins south, row 3 in MX with its pins north, so
that the two edges opposite the pins met at y = 647.27 um in each of the
five columns. The kit's SRAM draws NWell up to that edge and Metal2 to
within 0.03 um of it (its GDS, read by KLayout). Where two such edges meet,
the kit's main rule deck finds NWell space or notch (NW.b, 0.62 um) and
Metal2 space (M2.b, 0.21 um) faults between the two macros' own shapes.

Sign-off's drc check reads the kit's macros as black boxes: it holds the
block's own shapes to their metal, but not the shapes of one macro to those
of another. It passed releases 1.3, 1.4 and 1.5 with these faults.

What was run on release 1.3's GDS (the same macros and places as 1.4 and
1.5), with the kit's run_drc.py, main rules and extra rules, no density,
deep mode:

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers away from the cut edges
   * - a strip of 1.3's GDS, 4384.8 x 35 um across the five pairs at
       y = 647.27 um
     - NW.b 20, M2.b 11; nothing else
   * - two lone macros, R0 and MX, edge to edge
     - NW.b 4, M2.b 19
   * - the same two macros 1.89 um apart
     - none
   * - one lone macro
     - none (exit code 0)

Fix: release 1.6
----------------

A third round of the ECO on 1.5's final database (flow/macro_eco.tcl)
pulls each pair apart to 0.735 um, the flow's MACRO_GAP_UM. Both macros'
NWells are on VDD_EQ, joined through the grid, and the kit asks 0.62 um
between NWells of one net; 0.735 um leaves 0.115 um more. The floorplan
script places row 3 with the same gap, so a new layout starts without the
fault, and the floorplan check (``make check``, which CI runs) fails two
macros closer than the gap.

A wire has to move where the moved macro's obstructions or pins, from its
LEF, overlap it or come closer than the layer's spacing. For each pair the
ECO tries the splits of the gap between the two macros in steps of
0.105 um and takes the one that meets the fewest clock nets, then the
fewest nets. Every pair found a split that meets no clock net:

.. list-table:: Moves of release 1.6 (ECO report, working build of commit bbbe34e)
   :header-rows: 1

   * - Pair
     - South macro
     - North macro
     - Other nets met
   * - c00, c01
     - 0.105 um south
     - 0.630 um north
     - 6
   * - c10, c11
     - 0.630 um south
     - 0.105 um north
     - 7
   * - h0, h1
     - 0.735 um south
     - stays
     - 3
   * - c20, c21
     - 0.105 um south
     - 0.630 um north
     - 4
   * - c30, c31
     - 0.630 um south
     - 0.105 um north
     - 4

Nine macros move. 1,524 nets are routed again at three times the layers'
spacing, with every other net held: the nets on the moved macros' signal
pins, their own clock nets among them, and the 24 nets that the moves
meet. The first route left
three pins without a way in (u_eq/u_ram_c01/_123_/B and the BIST address
pins A_BIST_ADDR[5] of u_ram_d1 and B_BIST_ADDR[5] of u_ram_d3, on nets
that the moved macros share); the nine nets whose wires lie within 1 um of
those pins may then make way in a second route, clock nets never. The
second route ended with 0 violations: 1,533 nets, 155,025 um of wire. The
80 Metal4 to Metal5 vias of the grid whose centre no longer lies on the two
macros that moved 0.630 um north are taken off; each of those macros keeps
its vias on every other strap.

Attempts
--------

.. list-table:: Attempts on the working build
   :header-rows: 1

   * - Attempt
     - Result
   * - Row 3 1.89 um north (half a row, which clears the 1.80 um that the
       kit asks between NWells of different nets); every net with a wire
       in the strip that the macros now covered rerouted (95, six clock
       nets among them); 725 nets beside the rerouted nets' cell pins
       free to make way
     - routed clean; port arcs against 1.3: 1,744 figures beyond 0.01 ns,
       adc_sample hold up to +0.026 ns; sign-off electrical failed 24
       slew pins (2.91 ns against 2.507) and 7 capacitance pins (450.1 fF
       against 300)
   * - The same, clock nets never free, rerouted nets at twice the
       layers' spacing
     - 1,068 figures beyond, worst +0.0357 ns; the six clock nets that
       the macros covered took detours (clock_gate_feed_142_net
       +124 fF)
   * - 0.735 um, split per pair by the shapes that each move meets; at
       twice and three times the spacing; neighbours free to make way
     - no clock net met; 8 figures beyond, adc_sample[0] and [2] hold
       +0.0109 ns (twice) and +0.0103 ns (three times): a free
       neighbour, net12835, now ran 124 um beside the clock net
       clknet_5_27__f_clock_trunk_18
   * - 0.735 um, three times the spacing, only the nets beside the pins
       that the first route found no way into free
     - 0 figures beyond; this is release 1.6
   * - 1.89 um again, after sign-off's DRC held the 0.735 um gaps to the
       1.80 um of NW.b1 (below), split per pair in the same way, three
       times the spacing
     - three pairs cannot split 1.89 um without a clock wire: three clock
       nets rerouted (clock_gate_feed_155_net +37 fF); 470 figures beyond,
       pcs_tx_symbol, pcs_rx_sample, pcs_rx_decision and scan_in, worst
       +0.0355 ns

Checks of the working build
---------------------------

- Port arcs against 1.3 (``make model-arcs``): 0 figures beyond 0.01 ns
  over the 12 models.
- GDS against 1.3 (``make gds-layers``): 34 layers, 8 differ, all in
  Metal2 to Metal5 and Via1 to Via4; 1,912,357 instances of base cells in
  place, nine of them where the listed moves put them.
- Sign-off subsets: electrical 37 of 37, slack 81 of 81 (setup +0.331,
  hold +0.147 ns), routing 6 of 6, antenna, grid, placement and macros
  pass; frozen passes with the nine macros listed.
- Nets whose routing differs from 1.3's final DEF: 1,293
  (scripts/changed_nets.py), drawn black in runs/layout16.png.

Sign-off's DRC of the 0.735 um gaps
-----------------------------------

The release run of commit ecceadb (runs/release16.rst) failed sign-off's
DRC on NW.b1 alone: 660 markers, all in the five gaps. The GDS that
sign-off checks keeps the kit's macros' NWell but none of the taps,
contacts and metal inside them, so each macro's NWell is a net of its own
there, and NW.b1 asks 1.80 um between NWells of different nets. Both
NWells are on VDD_EQ, through each macro's taps and supply pins and the
grid, and the kit's decks on the macros' full layout join them into one
net and ask 0.62 um (NW.b): the project's check found neither NW.b1 nor
NW.b in the gaps. A gap of 1.89 um moved the port arcs beyond 0.01 ns in
all three attempts above, so release 1.6 keeps 0.735 um, and the item
stays open in signoff/pending with a reason that begins with 'tool:'.

Markers that deep mode alone reports
------------------------------------

The first version of the check, one run of the decks on all windows
joined, reported 6 markers of M2.c1 (Metal2 endcap enclosure of Via1)
inside the two macros of the hub, on cells of the SRAM's row decoder, at
the same place in both macros, in release 1.3's GDS and in 1.6's alike.
No other shape lies within 1 um of them, and no shape of the block lies on
Metal1 to Metal3 over any macro. The kit's maximal deck finds no M2.c1
there on the macro alone at the hub's place, nor on a flattened cut of
40 x 20 um around the markers (the cut's only M2.c1 marker lies on its
edge). The check therefore checks a marker inside a macro again, flat, on
a cut around it, and counts it only if the flat check finds it too.

The project's check of the macros' surroundings
-----------------------------------------------

``make macro-drc`` cuts a window around every macro out of the final GDS,
with the macros' own layout, joins windows that overlap, and runs the
kit's run_drc.py on them: main rules and extra rules, no density, which a
window cannot judge. A marker within 15 um of a macro fails it; a window
reaches 25 um further, and markers there, where shapes are cut, are
counted apart. The check stands in for sign-off on the macros' own
shapes (signoff/pending, row macro_drc). ``make macro-drc-fails`` runs it
on release 1.3's GDS, which must fail on NW.b and M2.b alone, and on a
missing GDS, which must stop it.

Run by scripts/macro_drc.py of commit 57533f1 on the working build, whose
final database is the release run's, five runs side by side:

.. list-table::
   :header-rows: 1

   * - GDS
     - Result
   * - release 1.6
     - PASS: no marker within 15 um of the 14 macros; 30 markers of M2.c1
       inside the macros, which the flat check of the same places does
       not find, listed (34 minutes)
   * - release 1.3
     - FAIL: NW.b 20 and M2.b 420 markers within 15 um of the macros,
       nothing else; the same 30 M2.c1 markers listed (34 minutes)

``make macro-drc`` and ``make macro-drc-fails`` then passed in the same
build, judging these runs again (same windows, decks and command): 1.6
PASS; 1.3 failed on NW.b and M2.b alone, and a missing GDS stopped the
check, as the failing case requires.
