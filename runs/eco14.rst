Metal-only ECO of release 1.4
=============================

Release 1.4 changes the final database of release 1.3 in metal alone.
``make release13`` rebuilds 1.3 from commit 67bd49b and checks its final
database against the release note (bafe75be940e9949bf517ed54741d24a).
The ECO stage (scripts/metal_eco.mk) then runs in four steps:

1. scripts/eco_decode.py simulates the read data of word 0 in the final
   netlist of 1.3 and in the synthesized netlist of the 1.4 RTL. It reads
   the ID of each (0x424F0110 and 0x424F0140), finds the net that decodes
   word 0 in the layout (u_aon/u_regs/_094_) and, for each bit that
   changes, the pin that clears it or the register that must be set.
2. flow/metal_eco.tcl reads the final database of 1.3 and makes every
   connection of the patch. It finds each net, pin and register by query:
   the toggle's shadow and its clock gate, the gate's enable and its
   inputs, the wake sequencer's release of the datapath reset, the XOR that
   flips the toggle. Each gate is the nearest free spare of its type in the
   domain of its function, and each tie the nearest tie cell of the domain
   with room for a load. It prints every connection that it changes.
3. flow/metal_route.tcl holds every other net as a special net, with its
   shapes as special wires, and routes the changed nets alone. The router
   moves the wires of other nets to make way, but keeps special wires.
4. flow/metal_wires.tcl copies the routes of the changed nets into the
   patched database, whose other wires are those of 1.3.

The final step, the views and the checks then run as for any layout. The
figures below are those of the release runs of 1.4 (runs/release14.rst),
which built the same final database as the last trial in the working
build.

Patch
-----

The patch follows the plan's logic, with one change. The shadow gate's own
enable comes 1.4 ns after the adc_valid pin, behind a hold delay cell and a
fanout buffer, and with it the path from adc_valid to the toggle missed
setup by 0.564 ns in the first trial. Two NAND gates now rebuild the same
enable, (valid and open) or not reset, from the pin's buffer, the window
register and the hub's reset, and the trial met with +0.507 ns. The reset
input takes the net of the hub's reset tree nearest the tree's root that
has room for a load and lies within 500 um. The nearest net, the first
choice, gave its buffer a fanout of 9. The nearest leaf net with room, the
second, left the path from the datapath reset's synchronizer through the
enable to the toggle 1.900 ns of setup slack, under the 2.0 ns that every
reset path keeps (``make reset-slack``). The net one buffer nearer the
root gives that path 0.27 ns more.

.. list-table:: Spare gates and tie cells used
   :header-rows: 1

   * - Cell
     - Type
     - Place (um)
     - Domain
     - Function
   * - spare_hub_south_1_1
     - sg13g2_inv_2
     - (2181.12, 81.27)
     - VDD_EQ
     - window open, inverse of the window register's output
   * - spare_hub_south_1_3
     - sg13g2_nand2_2
     - (2187.84, 77.49)
     - VDD_EQ
     - symbol not accepted, NAND of adc_valid and window open
   * - spare_hub_south_0_2
     - sg13g2_nand2_2
     - (1918.08, 77.49)
     - VDD_EQ
     - shadow enable, accepted or in reset
   * - spare_hub_south_0_7
     - sg13g2_mux2_2
     - (1937.04, 81.27)
     - VDD_EQ
     - toggle_after, (enable ? mon_toggle : toggle_shadow)
   * - spare_pair1_south_2_0
     - sg13g2_inv_2
     - (1593.60, 81.27)
     - VDD_EQ
     - repeater 1 of toggle_after
   * - spare_pair0_south_2_1
     - sg13g2_inv_2
     - (723.84, 77.49)
     - VDD_EQ
     - repeater 2 of toggle_after
   * - spare_pair0_band_a_2_1
     - sg13g2_inv_2
     - (724.32, 398.79)
     - VDD_EQ
     - repeater 3 of toggle_after
   * - spare_pair0_band_b_2_0
     - sg13g2_inv_2
     - (742.08, 924.21)
     - VDD_EQ
     - repeater 4 of toggle_after
   * - spare_aon_block_1_2
     - sg13g2_nand2_2
     - (83.52, 969.57)
     - VDD
     - clamp of toggle_after, open with the release of the datapath reset
   * - spare_aon_block_1_7
     - sg13g2_mux2_2
     - (95.28, 965.79)
     - VDD
     - next toggle, (write ? clamp : toggle), in place of the XOR
   * - spare_aon_block_0_4
     - sg13g2_nor2_2
     - (31.68, 965.79)
     - VDD
     - ID bit 6, NOR of the read data and word 0
   * - spare_aon_block_0_1
     - sg13g2_inv_2
     - (39.36, 973.35)
     - VDD
     - ID bit 6, inverse of the NOR
   * - spare_aon_block_1_tie1
     - sg13g2_tielo
     - (98.88, 965.79)
     - VDD
     - ID bit 4, holds u_aon/u_regs/_342_/C1 low

The four repeaters take the nearest free inverter of four groups along
the route, west along the south edge and north at the west end, which keeps
each piece of wire under 900 um. Their output slews reach about 0.49 ns at
the slow corner, within the limits that sign-off's electrical check holds.
A route without repeaters was not tried.

The XOR that flipped the toggle (u_aon/u_regs/_512_) is cut off. Its
inputs are still driven and its output drives an open net. The mux takes
its place ahead of the hold buffer that the 1.3 layout put on the toggle's
D input. 12 of the 408 spares and one tie cell are used.

Nets rerouted
-------------

33 nets changed their connections: 11 new, 22 of 1.3, and one of them
(eco_toggle_flip_open, the cut-off XOR's output) has one pin and no wire.
The router routed the rest with no violation, and sign-off's frozen check
counts 32 nets rerouted. Every other net keeps 1.3's wires.

.. list-table:: Nets rerouted, from build/orfs/reports/ihp-sg13g2/bing_olivine/base/5_4_eco_nets.rpt
   :header-rows: 1

   * - Net
     - Pins
     - Wire (um)
     - Why
   * - eco_window_open, eco_accept_n, eco_shadow_enable
     - 2 each
     - 10.9, 272.6, 22.4
     - new, the rebuilt enable
   * - eco_toggle_after and eco_toggle_after_1 to _4
     - 2 each
     - 347.0, 875.1, 347.0, 560.5, 710.0
     - new, toggle_after and its repeaters
   * - eco_toggle_after_n
     - 2
     - 17.4
     - new, the clamp's output
   * - eco_id_set_1_n, eco_id_set_1
     - 2 each
     - 14.3, 12.9
     - new, ID bit 6
   * - net11940
     - 3
     - 1365.3
     - mon_toggle at the hub, read by the mux
   * - u_eq/u_win/toggle_shadow
     - 5
     - 38.3
     - read by the mux
   * - u_eq/u_win/_0014_
     - 4
     - 121.4
     - the window register, read by the inverter
   * - port_adc_valid_eq_net
     - 3
     - 139.8
     - adc_valid, read by the NAND
   * - reset_dp_hub_south_801_net
     - 5
     - 425.4
     - the hub's reset, read by the NAND
   * - _001_
     - 4
     - 113.0
     - the release of the datapath reset, read by the clamp
   * - _033_
     - 5
     - 575.1
     - mon_toggle, read by the mux
   * - u_aon/u_regs/_184_
     - 7
     - 163.4
     - the MON_CTRL write, read by the mux
   * - u_aon/u_regs/_248_
     - 2
     - 83.8
     - driven by the mux in place of the XOR
   * - u_aon/_007_, u_aon/u_regs/_094_
     - 2, 4
     - 80.8, 105.5
     - read data bit 6 and the decode of word 0, read by the NOR
   * - 10 tie nets of the spares' groups
     - 6 to 8
     - 11.8 to 35.9
     - inputs of the used spares taken off
   * - 33 nets
     -
     - 6588.4
     -

Slack of the new paths
----------------------

``make eco-paths`` times the three paths of the plan in every mode at both
corners with the flow's extraction (flow/eco_paths.tcl). In eqoff the
clamp is held closed, so none of them is timed there. Sign-off, with its
own extraction, reads the path from adc_valid at +0.317 ns in func and bist
at the slow corner, the worst setup of the layout (runs/release14.rst).

.. list-table:: Worst slack of the new paths, func and bist (ns)
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - adc_valid to mon_toggle
     - +0.447
     - +2.760
     - +2.855
     - +0.965
   * - toggle_shadow to mon_toggle
     - +3.468
     - +2.794
     - +5.804
     - +0.964
   * - mon_toggle through the hub and back
     - +7.930
     - +5.725
     - +12.215
     - +1.939

In shift mode every setup slack is above +33 ns and the hold slacks are
those of func. The ports whose paths pass a changed net, or a data net
whose capacitance the new wires changed by 0.5 fF or more, are listed in
patched_ports.txt (33 ports), which the comparison of the timing models
with 1.3's reads.

GDS layers
----------

``make gds-layers`` compares the GDS of 1.4 with 1.3's layer by layer
(scripts/compare_gds_layers.py). Every placement of a cell that holds a
base layer, 1,912,357 of them, is the same, every base layer is equal by
hierarchy, and only Metal2 to Metal5 and Via1 to Via4 differ. Metal1 holds
11 more shapes of the same geometry. ``make gds-layers-fails`` fails a GDS
of 1.3 with one standard cell moved by a site on Activ, GatPoly, Cont and
pSD and on the cell's place, and passes one with a Metal3 rectangle added.
