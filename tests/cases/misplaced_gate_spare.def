# A clock gate of u_eq stands in the always-on block and clocks a switched
# register, a spare group of a band and its tie cell stand in the always-on
# block, and a spare of the always-on block stands in the switched domain.
# A gate of u_aon and a spare group of the band, both in their own domain,
# are sound.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bing_olivine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
REGIONS 2 ;
    - aon_strip ( 10080 79380 ) ( 190080 94500 ) + TYPE FENCE ;
    - aon_block ( 10080 60480 ) ( 50400 79380 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 11 ;
    - u_eq/u_ffe0/u_cg_taps/u_cell sg13g2_slgcp_1 + PLACED ( 12000 64260 ) N ;
    - u_eq/u_ffe0/tap_reg sg13g2_sdfrbpq_1 + PLACED ( 60000 18900 ) N ;
    - u_aon/u_regs/u_cg_load/u_cell sg13g2_slgcp_1 + PLACED ( 12000 68040 ) N ;
    - u_aon/u_regs/load_reg sg13g2_sdfrbpq_1 + PLACED ( 25000 68040 ) N ;
    - spare_pair0_a_0_0 sg13g2_inv_2 + PLACED ( 30000 64260 ) N ;
    - spare_pair0_a_0_tie0 sg13g2_tielo + PLACED ( 33000 64260 ) N ;
    - spare_pair0_a_1_0 sg13g2_inv_2 + PLACED ( 100000 18900 ) N ;
    - spare_pair0_a_1_tie0 sg13g2_tielo + PLACED ( 103000 18900 ) N ;
    - spare_aon_block_0_0 sg13g2_inv_2 + PLACED ( 120000 18900 ) N ;
    - spare_aon_block_0_tie0 sg13g2_tielo + PLACED ( 123000 18900 ) N ;
    - u_aon/u_clamp_rx/bit_0__u_and sg13g2_and2_1 + PLACED ( 120000 83160 ) N ;
END COMPONENTS
PINS 3 ;
    - eq_clk + NET eq_clk + DIRECTION INPUT + USE SIGNAL ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 3 ;
    - VDD ( u_eq/u_ffe0/u_cg_taps/u_cell VDD ) ( u_aon/u_regs/u_cg_load/u_cell VDD ) ( u_aon/u_regs/load_reg VDD )
      ( spare_pair0_a_0_0 VDD ) ( spare_pair0_a_0_tie0 VDD ) ( u_aon/u_clamp_rx/bit_0__u_and VDD ) + USE POWER ;
    - VDD_EQ ( u_eq/u_ffe0/tap_reg VDD ) ( spare_pair0_a_1_0 VDD ) ( spare_pair0_a_1_tie0 VDD )
      ( spare_aon_block_0_0 VDD ) ( spare_aon_block_0_tie0 VDD ) + USE POWER ;
    - VSS ( u_eq/u_ffe0/u_cg_taps/u_cell VSS ) ( u_eq/u_ffe0/tap_reg VSS ) ( u_aon/u_regs/u_cg_load/u_cell VSS )
      ( u_aon/u_regs/load_reg VSS ) ( spare_pair0_a_0_0 VSS ) ( spare_pair0_a_0_tie0 VSS ) ( spare_pair0_a_1_0 VSS )
      ( spare_pair0_a_1_tie0 VSS ) ( spare_aon_block_0_0 VSS ) ( spare_aon_block_0_tie0 VSS )
      ( u_aon/u_clamp_rx/bit_0__u_and VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - eq_clk ( PIN eq_clk ) ( u_eq/u_ffe0/u_cg_taps/u_cell CLK ) ;
    - cfg_clk ( PIN cfg_clk ) ( u_aon/u_regs/u_cg_load/u_cell CLK ) ;
    - scan_en ( PIN scan_en ) ( u_eq/u_ffe0/u_cg_taps/u_cell SCE ) ( u_aon/u_regs/u_cg_load/u_cell SCE ) ;
    - taps_clk ( u_eq/u_ffe0/u_cg_taps/u_cell GCLK ) ( u_eq/u_ffe0/tap_reg CLK ) ;
    - load_clk ( u_aon/u_regs/u_cg_load/u_cell GCLK ) ( u_aon/u_regs/load_reg CLK ) ;
    - spare_pair0_a_0_tie0 ( spare_pair0_a_0_tie0 L_LO ) ( spare_pair0_a_0_0 A ) ;
    - spare_pair0_a_1_tie0 ( spare_pair0_a_1_tie0 L_LO ) ( spare_pair0_a_1_0 A ) ;
    - spare_aon_block_0_tie0 ( spare_aon_block_0_tie0 L_LO ) ( spare_aon_block_0_0 A ) ;
END NETS
END DESIGN
