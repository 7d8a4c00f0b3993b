Integration notes
=================

Bing-Olivine is delivered as one hard block, ``bing_olivine``, of
4384.8 x 1096.2 um in IHP SG13G2. Its datapath and its 14 SRAM macros sit on
the switched supply VDD_EQ, which a load switch on the board drops between
sessions. The register port, the wake sequencer, the clamps and the root
clock gate of eq_clk sit on the always-on supply VDD. VSS is common.
``make handoff`` builds the views of the current release's layout into
build/bing_olivine/, with a manifest that names the layout and the
checksum of its final database.

Release 1.6
-----------

Release 1.6 replaces release 1.5, whose macros of rows 2 and 3 stood edge
to edge and broke the kit's NWell and Metal2 space rules between them. It
pulls each of the five pairs apart to 0.735 um: nine macros move in y, by
0.105 to 0.735 um, and no other cell moves. Its RTL is that of 1.4 and 1.5,
and ID still reads 0x424F0140, so firmware sees no change.

- Masks: 1.6 is not a metal respin. The nine macros carry every base
  layer with them, so the chip takes new masks for all layers. Outside the
  macros, the cells, the fill, the clock tree and the taps are those of
  1.3, and the GDS differs from 1.3's only in Metal2 to Metal5 and Via1 to
  Via4 (``make gds-layers``).
- The ports, pins, pin order, outline, abstract (bing_olivine.lef) and pin
  list equal those of 1.3 and 1.5.
- The timing models stay within 0.01 ns of 1.3's on every arc but the
  patched ports of 1.4 and 1.5, which the sections below list; the nets
  that the moves touch were routed again with every clock net held
  (``make model-arcs``, runs/macro_gap16.rst).
- The grid loses 80 of its Metal4 to Metal5 vias, those that no longer
  land on the two macros that moved 0.630 um north; each macro keeps its
  vias on every other strap.
- The macros of a pair stand 0.735 um apart. Their NWells are both on
  VDD_EQ, and the kit asks 0.62 um between NWells of one net. A DRC that
  reads the kit's macros as black boxes, without the taps inside them,
  sees two nets and asks 1.80 um (NW.b1): the block's own sign-off does so
  (signoff/pending). Run the chip's DRC with the macros' full layout.

Take every view of 1.6 from build/bing_olivine/ after ``make handoff``.

Release 1.5
-----------

Release 1.5 is a metal respin of release 1.4. Its cells, the fill, the
clock tree, the ports, pins, pin order, outline, grid and taps are still
those of release 1.3, so the chip keeps 1.3's base masks. Every wire of 1.4
is kept, and ten spare gates of the switched domain, six inverters and four
NOR gates whose other input stays tied low, repeat five long nets of the
scan_en tree. The router routed the 20 changed nets at three times the
layers' spacing, to keep their coupling off the clock nets.
runs/scan_en15.rst lists each net and spare. Firmware sees no change, and
ID still reads 0x424F0140.

The views of 1.5 were built by ``make handoff`` at commit 6f0c7e0. The
shift constraints time scan_en against its budget of 10 ns on both clocks,
and the functional ports at 25 MHz, so the shift timing models have setup
and hold arcs for scan_en and for the functional inputs and outputs.

.. list-table:: scan_en in shift, release run of 1.5, flow's extraction
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - slow
     - +17.957
     - +0.859
   * - typical
     - +22.741
     - +0.460
   * - fast
     - +25.525
     - +0.272

Against release 1.3, the same ports change as in 1.4, by the figures of
the table in section Release 1.4, but for the minimum period of cfg_clk,
+0.529 ns at the slow corner and +0.084 ns at the typical. scan_en's arcs in
shift stay within 0.001 ns of 1.3's layout timed with the same constraints
(``make model-arcs`` in the release run of 1.5).

Release 1.4
-----------

Release 1.4 is a metal respin of release 1.3. Its cells, their places and
sizes, the fill, the clock tree, the ports, pins, pin order, outline, grid
and taps are those of the final database of 1.3, so the chip keeps 1.3's
base masks and takes new masks for Metal1 to Metal5 and Via1 to Via4 only.
The GDS, the DEF, the netlists, the parasitics and the timing models of
1.4 are built by ``make handoff`` at commit 40af9b4, and 1.3's abstract
and pin order do not change.

Firmware sees two changes. ID reads 0x424F0140, so that firmware can tell
1.4 from 1.1 to 1.3 (0x424F0110). Every MON_CTRL write restarts the monitor
period from the symbol that it applies to, however many writes come before
that symbol (the interface, section Colliding requests). Nothing else of the
register map or the function changes.

The patch uses 12 of the 408 spare gates of 1.3 and one of its tie cells.
In the hub, two NAND gates rebuild the shadow gate's enable from the
adc_valid pin's buffer, and a mux gives the value that the toggle's shadow
holds after each edge. Four spare inverters in the switched domain carry it
2.8 mm to the register block, where a spare NAND gate on VDD clamps it, with
the wake sequencer's release of the datapath reset as its enable, and a
spare mux sets the toggle on a MON_CTRL write. A NOR gate and an inverter set
bit 6 of the ID, and the tie cell clears bit 4. runs/eco14.rst lists each
spare with its place, domain and function, and every net that was rerouted.

The timing models of 1.4 equal 1.3's within 0.01 ns on every arc of every
port, in every mode at the slow, typical and fast corners, except the ports
whose paths the patch changes (``make model-arcs``). Those changes are below,
the largest of any arc of that kind at each corner, positive where 1.4 asks
more of the chip. Every port budget of the interface still holds at
sign-off. The MON_CTRL write now passes a mux in place of an XOR, so the
setup of s_axi_awaddr grows. The decode of word 0 now also feeds the NOR
of read data bit 6, so the hold of s_axi_araddr grows. adc_valid now also
reaches mon_toggle, so it has setup and hold arcs against cfg_clk too, and
cfg_clk's minimum period grows because the toggle's path now runs to the
hub and back. s_axi_wdata[7] and [8] pass beside the new wires.

.. list-table:: Port arcs of 1.4 that differ from 1.3's by more than 0.01 ns
   :header-rows: 1

   * - Port
     - Arc
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - adc_valid
     - setup against eq_clk
     - +0.032
     - +0.020
     - +0.013
   * - adc_valid
     - setup and hold against cfg_clk
     - new
     - new
     - new
   * - cfg_clk
     - minimum period
     - +0.541
     - +0.091
     - within 0.01
   * - cfg_rst_n
     - setup, shift mode
     - +0.036
     - +0.021
     - +0.011
   * - eq_rst_n
     - setup against cfg_clk, shift mode
     - new
     - new
     - new
   * - eq_rst_n
     - setup against eq_clk, eqoff mode
     - gone
     - gone
     - gone
   * - s_axi_araddr[2] to [5]
     - hold
     - +0.104 to +0.174
     - +0.069 to +0.091
     - +0.044 to +0.056
   * - s_axi_araddr[4]
     - setup
     - +0.030
     - +0.024
     - +0.014
   * - s_axi_awaddr[3] to [11]
     - setup
     - +0.081 to +0.280
     - +0.024 to +0.172
     - +0.023 to +0.094
   * - s_axi_awaddr[4]
     - hold
     - -0.084
     - -0.042
     - -0.030
   * - s_axi_wdata[7]
     - setup, hold
     - +0.035, -0.036
     - +0.020, -0.020
     - +0.011, -0.011
   * - s_axi_wdata[8]
     - setup
     - +0.013
     - within 0.01
     - within 0.01

The other ports that the patch's paths pass (cfg_rst_n outside shift,
eq_clk, pwr_good, pwr_on_req, s_axi_araddr[6] to [11], s_axi_awvalid,
s_axi_wvalid, s_axi_wdata[2] and s_axi_rdata[15]) stay within 0.01 ns.

Clock latencies at the port registers and the gated branches stay within
the figures of 1.3, because the new wires only pass beside the clock nets.
The power intent names the new clamp as its own isolation strategy,
iso_eq_toggle, with the spare spare_aon_block_1_2 as its cell. In the mode
with VDD_EQ off, the case analysis holds that clamp closed through the
release of the datapath reset.

Release 1.3
-----------

Release 1.3 replaces release 1.2, and with it release 1.1, in the chip
without change to the chip. Its RTL, function, ports, pin positions, pin
order, outline, supply taps and register map (ID 0x424F0110) are those of
1.2, which the sign-off's frozen check holds against the final layout of
1.1. The layout is new, so take every view of 1.3 from build/bing_olivine/
after ``make handoff``, in place of the views of 1.2. What differs from 1.2
is given here.

The layout clones each spread clock gate of the datapath after placement.
A clone is an sg13g2_slgcp_1 with the gate's enable and test enable
(scan_en), beside a cluster of up to eight of the gate's registers, all in
one of the five clock columns. Where its registers and their wires load it
with more than 30 fF (placement's estimate), it drives them through one
sg13g2_buf_4 named clock_buffer under the clone's wrapper, and directly
otherwise. A clone is named after its gate with a numeric suffix, for
example u_eq/u_ffe0/u_cg_sample_3/u_cell beside
u_eq/u_ffe0/u_cg_sample/u_cell. All 163 gates of the datapath are cloned,
into 838 gate instances, which clock 5,304 registers. The three gates of
the always-on block are not. The table below lists each gate with the
register count of each of its instances, the gate's own first. It was
written by scripts/clone_table.py from the final DEF of the second release
run of 1.3.

.. list-table:: Clock gates of the datapath and their clones
   :widths: 50 15 35
   :header-rows: 1

   * - Gate
     - Instances
     - Registers of each instance
   * - u_eq/u_comb0/g_post[0].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb0/g_post[1].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb0/g_post[2].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb0/g_post[3].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb0/u_cg_column
     - 4
     - 6, 6, 5, 6
   * - u_eq/u_comb0/u_cg_dither
     - 4
     - 5, 4, 5, 4
   * - u_eq/u_comb0/u_cg_ffe
     - 4
     - 6, 6, 6, 6
   * - u_eq/u_comb0/u_cg_post_product
     - 4
     - 5, 5, 5, 5
   * - u_eq/u_comb0/u_cg_post_select
     - 4
     - 5, 5, 5, 6
   * - u_eq/u_comb0/u_cg_post_sum
     - 4
     - 6, 6, 6, 5
   * - u_eq/u_comb0/u_cg_recent
     - 8
     - 7, 8, 8, 7, 8, 8, 7, 7
   * - u_eq/u_comb0/u_cg_slice
     - 4
     - 6, 6, 6, 5
   * - u_eq/u_comb0/u_cg_terms
     - 8
     - 8, 7, 7, 7, 8, 7, 7, 7
   * - u_eq/u_comb0/u_cg_y
     - 8
     - 6, 5, 6, 5, 5, 6, 6, 5
   * - u_eq/u_comb1/g_post[0].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb1/g_post[1].u_cg_post
     - 3
     - 3, 7, 6
   * - u_eq/u_comb1/g_post[2].u_cg_post
     - 3
     - 3, 7, 6
   * - u_eq/u_comb1/g_post[3].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb1/u_cg_column
     - 4
     - 6, 5, 6, 6
   * - u_eq/u_comb1/u_cg_dither
     - 4
     - 5, 4, 5, 4
   * - u_eq/u_comb1/u_cg_ffe
     - 4
     - 6, 6, 6, 6
   * - u_eq/u_comb1/u_cg_post_product
     - 4
     - 5, 5, 5, 5
   * - u_eq/u_comb1/u_cg_post_select
     - 4
     - 5, 5, 5, 6
   * - u_eq/u_comb1/u_cg_post_sum
     - 4
     - 6, 6, 6, 5
   * - u_eq/u_comb1/u_cg_recent
     - 9
     - 7, 7, 8, 8, 1, 7, 7, 8, 7
   * - u_eq/u_comb1/u_cg_slice
     - 6
     - 5, 4, 5, 4, 3, 2
   * - u_eq/u_comb1/u_cg_terms
     - 8
     - 7, 8, 7, 7, 7, 8, 7, 7
   * - u_eq/u_comb1/u_cg_y
     - 8
     - 6, 5, 6, 5, 6, 5, 6, 5
   * - u_eq/u_comb2/g_post[0].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb2/g_post[1].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb2/g_post[2].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb2/g_post[3].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb2/u_cg_column
     - 4
     - 6, 6, 5, 6
   * - u_eq/u_comb2/u_cg_dither
     - 4
     - 5, 4, 5, 4
   * - u_eq/u_comb2/u_cg_ffe
     - 5
     - 4, 5, 3, 7, 5
   * - u_eq/u_comb2/u_cg_post_product
     - 4
     - 5, 5, 5, 5
   * - u_eq/u_comb2/u_cg_post_select
     - 4
     - 5, 5, 5, 6
   * - u_eq/u_comb2/u_cg_post_sum
     - 5
     - 4, 5, 4, 5, 5
   * - u_eq/u_comb2/u_cg_recent
     - 8
     - 8, 7, 8, 8, 7, 7, 8, 7
   * - u_eq/u_comb2/u_cg_slice
     - 4
     - 5, 6, 6, 6
   * - u_eq/u_comb2/u_cg_terms
     - 8
     - 7, 7, 7, 8, 7, 7, 7, 8
   * - u_eq/u_comb2/u_cg_y
     - 9
     - 3, 5, 5, 5, 5, 5, 5, 5, 6
   * - u_eq/u_comb3/g_post[0].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb3/g_post[1].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb3/g_post[2].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb3/g_post[3].u_cg_post
     - 2
     - 8, 8
   * - u_eq/u_comb3/u_cg_column
     - 4
     - 5, 6, 6, 6
   * - u_eq/u_comb3/u_cg_dither
     - 4
     - 4, 5, 4, 5
   * - u_eq/u_comb3/u_cg_ffe
     - 5
     - 6, 4, 5, 4, 5
   * - u_eq/u_comb3/u_cg_post_product
     - 4
     - 5, 5, 5, 5
   * - u_eq/u_comb3/u_cg_post_select
     - 4
     - 5, 5, 5, 6
   * - u_eq/u_comb3/u_cg_post_sum
     - 5
     - 4, 5, 5, 4, 5
   * - u_eq/u_comb3/u_cg_recent
     - 8
     - 8, 8, 7, 7, 8, 7, 8, 7
   * - u_eq/u_comb3/u_cg_slice
     - 4
     - 5, 6, 6, 6
   * - u_eq/u_comb3/u_cg_terms
     - 8
     - 7, 7, 7, 8, 7, 7, 7, 8
   * - u_eq/u_comb3/u_cg_y
     - 8
     - 5, 6, 5, 6, 5, 6, 5, 6
   * - u_eq/u_ctla0/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctla1/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctla2/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctla3/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctlb0/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctlb1/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctlb2/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_ctlb3/u_cg_snoop
     - 2
     - 8, 8
   * - u_eq/u_dech/g_slot[0].u_cg_slot
     - 3
     - 6, 7, 7
   * - u_eq/u_dech/g_slot[1].u_cg_slot
     - 3
     - 6, 7, 7
   * - u_eq/u_dech/u_cg_history
     - 64
     - 6, 6, 6, 6, 6, 5, 5, 6, 6, 6, 6, 6, 5, 6, 5, 5, 6, 6, 5, 5, 6, 6, 5, 6, 6, 6, 6, 6, 6, 5, 5, 5, 6, 5, 5, 6, 5, 6, 6, 6, 5, 6, 6, 6, 6, 6, 6, 6, 5, 6, 5, 5, 6, 5, 5, 6, 5, 5, 6, 5, 5, 6, 6, 6
   * - u_eq/u_dech/u_cg_latest
     - 4
     - 5, 5, 5, 5
   * - u_eq/u_ffe0/g_tap[0].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[1].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[2].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[3].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[4].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[5].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[6].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/g_tap[7].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe0/u_cg_column
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe0/u_cg_multiply
     - 17
     - 6, 6, 5, 5, 5, 6, 6, 6, 6, 6, 6, 5, 6, 2, 5, 6, 5
   * - u_eq/u_ffe0/u_cg_product
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe0/u_cg_result
     - 4
     - 6, 6, 6, 6
   * - u_eq/u_ffe0/u_cg_sample
     - 16
     - 8, 7, 8, 8, 7, 8, 8, 7, 7, 8, 7, 8, 7, 7, 8, 7
   * - u_eq/u_ffe0/u_cg_select
     - 8
     - 7, 8, 8, 8, 8, 8, 8, 8
   * - u_eq/u_ffe0/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ffe1/g_tap[0].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[1].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[2].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[3].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[4].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[5].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[6].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/g_tap[7].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe1/u_cg_column
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe1/u_cg_multiply
     - 19
     - 5, 5, 5, 4, 5, 5, 4, 3, 4, 5, 7, 5, 8, 5, 4, 5, 4, 5, 4
   * - u_eq/u_ffe1/u_cg_product
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe1/u_cg_result
     - 4
     - 6, 6, 6, 6
   * - u_eq/u_ffe1/u_cg_sample
     - 16
     - 8, 7, 8, 8, 7, 7, 8, 8, 7, 7, 8, 7, 8, 7, 8, 7
   * - u_eq/u_ffe1/u_cg_select
     - 10
     - 7, 7, 8, 4, 6, 6, 6, 6, 7, 6
   * - u_eq/u_ffe1/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ffe2/g_tap[0].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[1].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[2].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[3].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[4].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[5].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[6].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/g_tap[7].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe2/u_cg_column
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe2/u_cg_multiply
     - 17
     - 6, 6, 6, 6, 5, 5, 5, 6, 6, 5, 5, 6, 6, 5, 6, 2, 6
   * - u_eq/u_ffe2/u_cg_product
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe2/u_cg_result
     - 4
     - 6, 6, 6, 6
   * - u_eq/u_ffe2/u_cg_sample
     - 16
     - 8, 7, 7, 8, 8, 7, 8, 7, 8, 7, 7, 8, 7, 8, 7, 8
   * - u_eq/u_ffe2/u_cg_select
     - 12
     - 5, 5, 5, 5, 6, 5, 6, 6, 5, 5, 5, 5
   * - u_eq/u_ffe2/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ffe3/g_tap[0].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe3/g_tap[1].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe3/g_tap[2].u_cg_tap
     - 3
     - 5, 7, 4
   * - u_eq/u_ffe3/g_tap[3].u_cg_tap
     - 3
     - 5, 7, 4
   * - u_eq/u_ffe3/g_tap[4].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe3/g_tap[5].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe3/g_tap[6].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe3/g_tap[7].u_cg_tap
     - 2
     - 8, 8
   * - u_eq/u_ffe3/u_cg_column
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe3/u_cg_multiply
     - 19
     - 2, 8, 8, 4, 5, 5, 4, 4, 5, 5, 5, 5, 4, 4, 5, 4, 5, 5, 5
   * - u_eq/u_ffe3/u_cg_product
     - 4
     - 7, 7, 7, 7
   * - u_eq/u_ffe3/u_cg_result
     - 4
     - 6, 6, 6, 6
   * - u_eq/u_ffe3/u_cg_sample
     - 17
     - 2, 7, 8, 7, 7, 7, 7, 7, 7, 8, 8, 8, 8, 7, 7, 8, 7
   * - u_eq/u_ffe3/u_cg_select
     - 8
     - 7, 8, 8, 8, 8, 8, 8, 8
   * - u_eq/u_ffe3/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_mon0/u_cg_mse
     - 8
     - 6, 1, 1, 1, 4, 1, 1, 1
   * - u_eq/u_mon0/u_cg_square
     - 5
     - 8, 7, 7, 1, 1
   * - u_eq/u_mon0/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_mon1/u_cg_mse
     - 4
     - 3, 6, 5, 2
   * - u_eq/u_mon1/u_cg_square
     - 6
     - 3, 1, 4, 3, 5, 8
   * - u_eq/u_mon1/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_mon2/u_cg_mse
     - 5
     - 6, 1, 7, 1, 1
   * - u_eq/u_mon2/u_cg_square
     - 7
     - 8, 4, 8, 1, 1, 1, 1
   * - u_eq/u_mon2/u_cg_sum
     - 5
     - 1, 7, 8, 8, 8
   * - u_eq/u_mon3/u_cg_mse
     - 4
     - 6, 2, 5, 3
   * - u_eq/u_mon3/u_cg_square
     - 8
     - 5, 5, 2, 8, 1, 1, 1, 1
   * - u_eq/u_mon3/u_cg_sum
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_c00/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_c01/u_cg_read
     - 5
     - 4, 5, 8, 7, 8
   * - u_eq/u_ram_c10/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_c11/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_c20/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_c21/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_c30/u_cg_read
     - 5
     - 5, 5, 6, 8, 8
   * - u_eq/u_ram_c31/u_cg_read
     - 5
     - 8, 4, 6, 8, 6
   * - u_eq/u_ram_d0/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_d1/u_cg_read
     - 5
     - 6, 5, 8, 8, 5
   * - u_eq/u_ram_d2/u_cg_read
     - 6
     - 4, 5, 1, 7, 8, 7
   * - u_eq/u_ram_d3/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_h0/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_ram_h1/u_cg_read
     - 4
     - 8, 8, 8, 8
   * - u_eq/u_txh/u_band_a/u_cg_word
     - 16
     - 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8
   * - u_eq/u_txh/u_band_a/u_cg_write
     - 7
     - 6, 6, 8, 3, 7, 5, 5
   * - u_eq/u_txh/u_band_b/u_cg_word
     - 17
     - 7, 8, 8, 8, 7, 8, 2, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8
   * - u_eq/u_txh/u_band_b/u_cg_write
     - 8
     - 5, 5, 7, 2, 6, 6, 7, 2
   * - u_eq/u_txh/u_cg_staged
     - 3
     - 5, 4, 8
   * - u_eq/u_win/u_cg_count
     - 2
     - 8, 8
   * - u_eq/u_win/u_cg_lfsr
     - 2
     - 8, 8
   * - u_eq/u_win/u_cg_position
     - 3
     - 5, 4, 8
   * - u_eq/u_win/u_cg_shadow
     - 9
     - 6, 5, 5, 5, 5, 2, 5, 5, 8

The gates and the free registers of each column share one trunk from the
root gate to the column. The mean latency of the port registers stays within
0.05 ns of 1.1's (eq_clk 1.956 and 0.833 ns, cfg_clk 1.932 and 0.805 ns at
the slow and fast corners, against 1.967 and 0.837, 1.934 and 0.807), and
the spread between the earliest and the latest register of eq_clk is
smaller than in 1.2, as the models' clock tree paths show.

.. list-table:: Clock insertion delay in the func timing models of release
   1.3 (ns, rising, input transition 0)
   :header-rows: 1

   * - Corner
     - eq_clk, min
     - eq_clk, max
     - cfg_clk, min
     - cfg_clk, max
   * - slow (1.08 V, 125 C)
     - 1.130
     - 1.960
     - 1.777
     - 1.815
   * - typ (1.20 V, 25 C)
     - 0.728
     - 1.275
     - 1.102
     - 1.127
   * - fast (1.32 V, -40 C)
     - 0.494
     - 0.879
     - 0.740
     - 0.764

Each port arc of the 1.3 models follows the place of its register and its
path to the pin, so many arcs differ from 1.1's by more than 0.05 ns (the
open items of the README give the figures). Every port meets the budget of
the Bing-Olivine interface, which the sign-off checks, so time the chip with
the 1.3 models, and check the hold of the chip's paths into adc_*,
pcs_tx_*, s_axi_* and scan_in and out of pcs_rx_* and scan_out against
them. The 16 scan chains of the switched domain start and end on the flops
nearest their scan_in and scan_out pins, so the scan ports' paths are short:
scan_out's clock to output is up to 1.4 ns below 1.1's.

Tie cells are shared: each drives at most eight pins of one polarity, in
the domain of its pins, within 150 um. The 14 macros' constant pins take
28 ties a macro along their pin edge, and the block holds 822 tie cells
against 3,300 in 1.2. The spare-cell groups of 1.2 are kept, with their
names, places and ties.

Release 1.2
-----------

Release 1.2 replaces release 1.1 in the chip without change to it. Its
ports, pin positions, pin order, outline, supply taps, register map (ID
0x424F0110) and function are those of 1.1, which the sign-off's frozen
check holds against the final layout of 1.1. The layout is new, so take
every view of 1.2 from build/bing_olivine/ after ``make handoff`` in place
of the views of 1.1. The sections below describe 1.1 where they name
routed run 20; what differs in 1.2 is given here.

Power at the training workload, typical corner, is 192.7 mW in 1.2
against 223.5 mW in 1.1 (runs/power.rst). The supply taps and the grid are
those of 1.1.

Release 1.2 clocks its enable groups through 166 integrated clock gates
with scan_en on their test input, so scan shift clocks every flip-flop. The
mean latency of the port registers stays within 0.05 ns of 1.1's. The
project's clock report on the release layout gives 1.952 ns on eq_clk and
1.920 ns on cfg_clk at the slow corner (1.1: 1.967 and 1.934), and 0.835 ns
and 0.799 ns at the fast corner (1.1: 0.837 and 0.807). The latest gated
branches arrive up to 0.77 ns after their columns' free registers at the
slow corner, so the maximum clock tree path of eq_clk in the 1.2 timing
models is larger than 1.1's.

.. list-table:: Clock insertion delay in the func timing models of release
   1.2 (ns, rising, input transition 0)
   :header-rows: 1

   * - Corner
     - eq_clk, min
     - eq_clk, max
     - cfg_clk, min
     - cfg_clk, max
   * - slow (1.08 V, 125 C)
     - 1.177
     - 2.594
     - 1.784
     - 1.818
   * - typ (1.20 V, 25 C)
     - 0.768
     - 1.678
     - 1.107
     - 1.127
   * - fast (1.32 V, -40 C)
     - 0.525
     - 1.138
     - 0.743
     - 0.754

Some port arcs of the 1.2 models differ from 1.1's by more than 0.05 ns on
the mean of their port group (``make model-arcs``). At the slow corner the
setup of pcs_tx_* is 0.24 ns larger and its hold 0.22 ns smaller, the setup
of pwr_* is 0.33 ns smaller and that of s_axi_* 0.16 ns smaller, and the
scan ports move by up to 0.12 ns. Every port still meets the budget of the
Bing-Olivine interface, which the sign-off checks, so time the chip with the
1.2 models.

Spare cells
~~~~~~~~~~~

For metal-only changes, release 1.2 carries 51 groups of spare gates, three
in each band of each of the five columns and three in the always-on register
block: 408 gates, 0.58% of the 70,613 placed cells without fill, taps and
diodes. Each group holds two sg13g2_inv_2, two sg13g2_nand2_2, two
sg13g2_nor2_2, one sg13g2_a21oi_2 and one sg13g2_mux2_2, with their inputs
on two sg13g2_tielo cells. The cells of a group are named spare_REGION_N_*, where REGION is
the band (pair0_south, pair0_band_a, pair0_band_b, the same for pair1, hub,
pair2 and pair3, and hub_row1 in the hub column) or aon_block, and N is 0
to 2. The spares of a band are on VDD_EQ, those of aon_block on VDD. They
are marked dont_touch, so that repair leaves them, and final.def gives
their places.

Placement
---------

Place the block unrotated, with the AFE along its south edge, the PCS along
its north edge and the chip's register bus and power manager at its west
edge. Each pair's ADC pins lie under its column and its output pins over
it, so the data of a pair runs straight north through the block.

The block routes its signals on Metal1 to Metal5 and its grids on Metal5
and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole
outline, so keep your cells and wires on those layers out of it. TopMetal2
over the block belongs to the chip and carries your supply grid, which
meets the block only at its taps. The block needs no keep-out outside its
outline, because its cells and grid lie in its core, 10.08 um inside the
west and east edges and 11.34 um inside the south and north edges.

The signal pins sit on the die edge, 0.72 um deep. The positions are pin
centres from the pin order file, in um from the block's south-west corner.

.. list-table:: Signal pins
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Position
   * - pwr_switch_en, pwr_on_req, pwr_on_ack, pwr_good
     - west, Metal3
     - y 889.92 to 895.20
   * - s_axi_* (106 pins)
     - west, Metal3
     - y 897.12 to 1079.52
   * - cfg_rst_n, cfg_clk
     - west, Metal3
     - y 1080.96 and 1082.88
   * - adc_sample[12p+11:12p] of pair p = 0 to 3
     - south, Metal4
     - x 336.42 to 556.50, 1209.60 to 1429.68, 2955.12 to 3175.20,
       3828.30 to 4048.38
   * - adc_valid
     - south, Metal4
     - x 2192.40
   * - pcs_rx_sample and pcs_rx_decision of pair r = 0 to 3
     - north, Metal4
     - x 316.68 to 576.66, 1189.44 to 1449.42, 2935.38 to 3195.36,
       3808.14 to 4068.12
   * - scan_in[17:0]
     - north, Metal4
     - x 1904.28 to 2040.36
   * - pcs_tx_symbol[15:0], pcs_tx_valid
     - north, Metal4
     - x 2048.34 to 2176.44
   * - eq_rst_n, eq_clk
     - north, Metal4
     - x 2184.42 and 2192.40
   * - pcs_rx_valid, test_mode, scan_en
     - north, Metal4
     - x 2200.38, 2208.36 and 2216.34
   * - scan_out[17:0]
     - north, Metal4
     - x 2224.32 to 2360.40

The clock, budget and function of every port are given in the Bing-Olivine
interface, section Ports.

Supplies
--------

Your grid feeds the block from TopMetal2 through 14 taps on TopMetal1, each
a 5 x 5 um square. VDD_EQ comes from the board's load switch, which
pwr_switch_en controls, and VDD stays up.

.. list-table:: Supply taps (centres in um)
   :header-rows: 1

   * - Net
     - Taps
     - Centres
     - Carries
   * - VDD_EQ
     - 5
     - x 440.08, 1320.08, 2200.08, 3080.08, 3920.08 at y 548.10
     - the switched grid of the datapath and the 14 macros
   * - VSS
     - 5
     - x 460.08, 1300.08, 2180.08, 3060.08, 3940.08 at y 548.10
     - the ground of both domains
   * - VDD
     - 4
     - x 560.08, 1640.08, 2720.08, 3840.08 at y 1065.96
     - the always-on logic, in the strip along the north edge and the
       register block at its west end

The specification's limit on the static drop is 2% on each supply at 1.25
times the power of the training workload. The drops of the block and of the
chip add, so the limit is shared between them. Sign-off computes the block's
own drop from its TopMetal1 taps at the training workload's own power, and a
static drop scales linearly with current, so the block's share at 1.25 times
the power is 1.25 times that figure. The sign-off limit of 1.6% at the
training power is the same 2% limit. Your grid may drop the rest of the 2%
from the chip's supply to the taps.

.. list-table:: Static drop at 1.25 times the training power, from the
   release run (219.5 mW at the training workload, layout of routed run 20)
   :header-rows: 1

   * - Net
     - Block, at the training power
     - Block, at 1.25 times
     - Left to your grid
     - Current at 1.25 times
     - Per tap, even share
   * - VDD_EQ
     - 0.69%
     - 0.86% (10.3 mV)
     - 1.14% (13.7 mV)
     - 228 mA
     - 46 mA
   * - VDD
     - 0.63%
     - 0.78% (9.4 mV)
     - 1.22% (14.6 mV)
     - 0.76 mA
     - 0.19 mA
   * - VSS
     - 0.72%
     - 0.90% (10.7 mV)
     - 1.10% (13.3 mV)
     - 229 mA
     - 46 mA

The sign-off's drop analysis of the release run gives each supply its own
power: 219 mW on VDD_EQ, 0.73 mW on VDD and 220 mW returned on VSS. The
currents at 1.25 times are those powers times 1.25 at 1.2 V. Each is shared
evenly over the supply's taps as an estimate, and the taps nearest the
macro columns will carry more than an even share.

Clocks
------

eq_clk (136 MHz) and cfg_clk (68 MHz) must come from one source, with every
cfg_clk rising edge on an eq_clk rising edge, because every path between
them is timed as synchronous. Inside the block the cfg_clk tree is balanced
to the mean latency of the eq_clk registers, so deliver the two clocks to
their pins with the same arrival. The ports on cfg_clk (s_axi_*, pwr_*) are
timed against cfg_clk at the pins.

The timing models carry the insertion delay of each clock pin as its
minimum and maximum clock tree path. The figures below are those of the
func models of routed run 20, rising, at an input transition of 0. They are
the same in every mode, and they carry no derate. The eq_clk minimum lies
at the macros' clock pins, because the macros are clocked about 0.5 ns
ahead of their lanes. At a transition of 0.17 ns the figures are 0.07 to 0.10 ns
larger at the slow corner.

.. list-table:: Clock insertion delay in the timing models of routed run 20
   (ns)
   :header-rows: 1

   * - Corner
     - eq_clk, min
     - eq_clk, max
     - cfg_clk, min
     - cfg_clk, max
   * - slow (1.08 V, 125 C)
     - 1.276
     - 1.943
     - 1.787
     - 1.798
   * - typ (1.20 V, 25 C)
     - 0.824
     - 1.230
     - 1.108
     - 1.114
   * - fast (1.32 V, -40 C)
     - 0.565
     - 0.832
     - 0.750
     - 0.753

The project's clock report on routed run 20, which reads the extracted
wires and applies the late derate of 1.05, puts the mean register arrival at
1.954 ns on eq_clk and 1.922 ns on cfg_clk at the slow corner, and at
0.830 ns and 0.802 ns at the fast corner.

Resets
------

eq_rst_n and cfg_rst_n are active low and asynchronous. Each asserts at once
and is released through a two-stage synchronizer on its own clock, so you
need not time their release. The figures come from the Bing-Olivine
specification, section Reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low
     - After the release
   * - eq_rst_n
     - the datapath alone
     - 2 eq_clk cycles
     - adc_valid and pcs_tx_valid are ignored for 2 eq_clk cycles
   * - cfg_rst_n
     - the registers, the AXI4-Lite slave and the wake sequencer, which goes
       to Off and so powers the switched domain down
     - 2 cfg_clk cycles
     - the AXI4-Lite ready signals stay low for 2 cfg_clk cycles

You need not assert eq_rst_n after a power-up, because the wake sequencer
holds the datapath in reset until its Release state.

Power sequence
--------------

The block sequences its own switched domain. Drive pwr_on_req from your
power manager, connect pwr_switch_en to the load switch and take its good
signal back to pwr_good. Both inputs are sampled on cfg_clk with the 7.4 ns
budget of the ports, so synchronize pwr_good to cfg_clk in the chip. Send
symbols only after pwr_on_ack rises. The states are given in the
Bing-Olivine specification, section Wake sequence, and the registers in the
Bing-Olivine interface, section Registers.

.. list-table:: Port timing of the wake sequencer, in cfg_clk cycles
   :header-rows: 1

   * - Event
     - Ports
     - Timing
   * - Power-up request
     - pwr_on_req high, then pwr_switch_en high
     - pwr_switch_en rises after the edge that samples pwr_on_req, if
       STATUS.PWR_ERROR is clear
   * - Supply good
     - pwr_good high
     - within PWR_TIMEOUT cycles (0x014, reset 4,096 or 60.2 us), or
       PWR_ERROR is set and the block powers down
   * - Domain on
     - pwr_on_ack high, clamps open
     - PWR_SETTLE + 12 cycles after the edge that samples pwr_good
       (PWR_SETTLE is 0x010, reset 64, which gives 76 cycles or 1.12 us)
   * - Power-down
     - pwr_on_req low, then pwr_on_ack low and pwr_switch_en low
     - pwr_on_ack falls and the clamps close after the edge that samples
       pwr_on_req, and pwr_switch_en falls two cycles later
   * - Supply fault
     - pwr_good low in any state from Settle to On
     - as a power-down, and STATUS.PWR_ERROR is set

The datapath reset is released 4 cycles before pwr_on_ack rises. After a
supply fault no power-up starts until software clears PWR_ERROR by writing
1 to STATUS bit 4. STATUS.STATE reads the state of the sequencer.

While VDD_EQ is off, and in every state of the sequencer but On, the clamps
hold pcs_rx_valid, pcs_rx_sample, pcs_rx_decision and scan_out[15:0] at 0,
and COEF_DATA reads 0. The register port, the power control ports and
scan_out[17:16] keep working on VDD. You need hold nothing at the ports
while VDD_EQ is off. The inputs of the switched domain may be high or low,
because no antenna diode of that domain sits on a net that can be high with
VDD_EQ off. The project's domain check confirms this on routed run 20::

    check: 6 antenna diodes, 4 in the switched domain, 0 on a net that can be high with VDD_EQ off

Test
----

Hold test_mode at 0 in the mission modes. The block is constrained and
modelled in four modes: func, eqoff (func with VDD_EQ off, in which only the
always-on logic is timed and the clamped outputs are untimed), bist and
shift. The Bing-Olivine specification, section Clocks and modes, gives them.

In scan shift, test_mode is 1 and both clocks run at 25 MHz, with budgets
of 10 ns on scan_en, scan_in and scan_out. scan_en is timed to every scan
flip-flop and clock gate in shift, so you can switch it between shift and
capture on any pattern. The mission modes hold scan_en at 0 and give it no
budget. test_mode holds pwr_switch_en high, opens the clamps and the root
clock gate, and takes every internal reset from its pin, so VDD_EQ must be
up while you shift. Chain c runs from scan_in[c] to scan_out[c]. The
lengths are those of the scan report of the layout of release 1.3, which
releases 1.4 to 1.6 keep.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Clock
     - Flip-flops per chain
   * - 0 to 15
     - switched
     - eq_clk
     - 570 or 571
   * - 16 and 17
     - always-on
     - cfg_clk
     - 75

The memory BIST runs at 136 MHz and is started and read over the register
port (BIST_CTRL, BIST_STATUS and BIST_FAIL, in the Bing-Olivine interface,
section Registers). It needs nothing from the chip but the clocks and the
domain in On.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - final.gds
     - layout, merged with the SRAM and standard-cell layouts
   * - final.def
     - routed layout
   * - bing_olivine.lef
     - abstract with the signal pins on Metal3 and Metal4 and the VDD,
       VDD_EQ and VSS taps on TopMetal1, Metal1 to TopMetal1 obstructed over
       the whole outline
   * - bing_olivine.pins
     - every port by edge and in order along it, with its position, layer
       and interface, and the supply taps
   * - bing_olivine_MODE_CORNER.lib
     - timing models of the func, eqoff, bist and shift modes at the slow,
       typ and fast corners, each written with only its own mode and corner
       loaded and without driving cells on the inputs
   * - bing_olivine_slow.lib, bing_olivine_typ.lib, bing_olivine_fast.lib
     - the func models under the names of their corners
   * - bing_olivine_MODE.sdc
     - the constraints of each mode as the timing tool holds them on the
       final layout, in one file that sources nothing
   * - final.sdc
     - the func constraints as the last layout step wrote them
   * - final.v
     - final netlist without filler, tap and antenna cells, for simulation
       and equivalence checks
   * - final_physical.v
     - final netlist with every physical cell, which matches the SPEF pin for
       pin, for timing with the parasitics and for LVS
   * - bing_olivine_slow.spef, bing_olivine_typ.spef, bing_olivine_fast.spef
     - extracted parasitics, the nominal extraction at typ and the nominal
       extraction with the corner's capacitance scale at slow and fast
   * - bing_olivine.upf
     - power intent
   * - placed.def, synth.v
     - placed layout and synthesized netlist, which the block's own early
       sign-off and equivalence check read
   * - MANIFEST.rst
     - every file with its size and use, the commit and the layout run, and
       the results of the checks below

Time a model with propagated clocks, and apply your own set_timing_derate.
The model's delay arcs carry no derate, while its setup and hold checks
already hold the block's 5%.

The port budgets of the SDC files count from the clock at one register
inside the block, the one nearest the mean clock arrival. To time the block
as a model, add that register's clock arrival to each input budget and take
it from each output budget. A model cannot share a clock path with that
register, so its output slack lies below the flat slack by up to the credit
for the shared path (0.17 ns at the slow corner on routed run 20).

Before the manifest is written, ``make handoff`` checks the views. On routed
run 20 the three checks passed, as the manifest records.

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
     - Routed run 20
   * - check-models
     - each model, timed as the one cell of a wrapper with the same port
       budgets, gives the flat setup and hold slack of every budgeted port
       within 10 ps
     - 12 models, largest difference 6.4 ps
   * - check-sdc
     - each written SDC, read into a fresh session on final_physical.v and
       the SPEF at the slow and fast corners, names no missing object,
       leaves no endpoint unconstrained but inputs that drive nothing,
       gives every port with a budget a timed setup and hold path unless it
       drives nothing, is tied or is held constant inside the block, and
       gives exactly the slack of every path group and port that the mode's
       own constraints give
     - 4 modes, 0 misses (the budget rule: release run of 1.5)
   * - check-abstract
     - the LEF and the pin order match the final DEF pin for pin, and the
       LEF has four VDD, five VDD_EQ and five VSS taps on TopMetal1
     - 275 signal pins and 14 taps, 0 misses

These checks leave out the reset, clock and case-analysis inputs of the
models, the models' slew, capacitance, pulse width and period arcs, the
standalone SDC at the typical corner, the LEF's obstructions and antenna
figures, and the GDS against the LEF.
