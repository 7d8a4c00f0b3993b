# One or two instances of every group of the cell table, named as the
# layouts of releases 1.1 and 1.2 name them, with a clone of a clock gate
# and a gate in a generate scope as release 1.3 may name them. Every
# instance fits its group.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bing_olivine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 200000 ) ;
COMPONENTS 23 ;
    - u_eq/u_ffe0/sum\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 18900 ) N ;
    - u_aon/u_seq/clock_en$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 170100 ) FS ;
    - u_eq/u_ffe0/_1001_ sg13g2_nand2_1 + PLACED ( 70000 18900 ) N ;
    - u_eq/u_mon0/eco1_cell12 sg13g2_buf_1 + PLACED ( 90000 22680 ) FS ;
    - hold101 sg13g2_dlygate4sd3_1 + PLACED ( 72000 18900 ) N ;
    - u_eq/u_ffe0/hold102 sg13g2_buf_1 + PLACED ( 74000 18900 ) N ;
    - clkbuf_leaf_3__1234_ sg13g2_inv_8 + PLACED ( 80000 26460 ) N ;
    - u_aon/u_clkgate/eq_clk_root_delay5 sg13g2_buf_16 + SOURCE TIMING + PLACED ( 400000 170100 ) FS ;
    - u_eq/u_ffe0/u_cg_taps/u_cell sg13g2_slgcp_1 + PLACED ( 62000 22680 ) FS ;
    - u_eq/u_ffe0/u_cg_taps_1 sg13g2_slgcp_1 + PLACED ( 160000 22680 ) FS ;
    - u_eq/u_dfe0/g_tap\[3\].u_cg_tap/u_cell sg13g2_slgcp_1 + PLACED ( 200000 30240 ) N ;
    - u_aon/u_clkgate/u_cell sg13g2_slgcp_1 + PLACED ( 398000 173880 ) N ;
    - load_slew7 sg13g2_buf_2 + PLACED ( 120000 18900 ) N ;
    - rebuffer9 sg13g2_inv_2
      + SOURCE TIMING + PLACED ( 124000 18900 ) N ;
    - port_adc_valid_eq sg13g2_buf_4 + PLACED ( 2000 3780 ) N ;
    - eco1_load_3 sg13g2_buf_2 + PLACED ( 92000 22680 ) FS ;
    - u_eq/u_ram_c00/u_macro_1 sg13g2_tiehi + PLACED ( 300000 60480 ) N ;
    - reset_dp_trunk_1 sg13g2_buf_16 + PLACED ( 400000 98280 ) N ;
    - spare_pair0_band_a_0_1 sg13g2_nand2_2 + PLACED ( 140000 45360 ) N ;
    - spare_pair0_band_a_0_tie1 sg13g2_tielo + PLACED ( 143000 45360 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 150000 18900 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 152000 18900 ) N ;
    - u_eq/u_ram_c00/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 250000 70000 ) N ;
END COMPONENTS
END DESIGN
