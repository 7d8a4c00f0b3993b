# A NAND gate in the always-on block takes a switched signal, with its other
# input from the wake sequencer's release of the datapath reset through a
# buffer, and a second NAND gate takes one with its other input from a
# register file bit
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
COMPONENTS 7 ;
    - u_eq/u_win/_1_ sg13g2_mux2_2 + PLACED ( 100320 18900 ) N ;
    - u_eq/u_win/_2_ sg13g2_inv_2 + PLACED ( 120000 18900 ) N ;
    - u_aon/u_seq/dp_rst_n$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 12000 64260 ) N ;
    - u_aon/_3_ sg13g2_buf_2 + PLACED ( 30000 64260 ) N ;
    - spare_aon_block_0_2 sg13g2_nand2_2 + PLACED ( 40000 64260 ) N ;
    - u_aon/u_regs/ctrl$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 12000 68040 ) N ;
    - spare_aon_block_0_3 sg13g2_nand2_2 + PLACED ( 40000 68040 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( u_aon/u_seq/dp_rst_n$_DFF_PN0_ VDD ) ( u_aon/_3_ VDD ) ( spare_aon_block_0_2 VDD ) ( u_aon/u_regs/ctrl$_DFF_PN0_ VDD ) ( spare_aon_block_0_3 VDD ) + USE POWER ;
    - VDD_EQ ( u_eq/u_win/_1_ VDD ) ( u_eq/u_win/_2_ VDD ) + USE POWER ;
    - VSS ( u_eq/u_win/_1_ VSS ) ( u_eq/u_win/_2_ VSS ) ( u_aon/u_seq/dp_rst_n$_DFF_PN0_ VSS ) ( u_aon/_3_ VSS ) ( spare_aon_block_0_2 VSS ) ( u_aon/u_regs/ctrl$_DFF_PN0_ VSS ) ( spare_aon_block_0_3 VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - toggle_after ( u_eq/u_win/_1_ X ) ( u_eq/u_win/_2_ A ) + USE SIGNAL ;
    - toggle_after_n ( u_eq/u_win/_2_ Y ) ( spare_aon_block_0_2 A ) ( spare_aon_block_0_3 A ) + USE SIGNAL ;
    - release ( u_aon/u_seq/dp_rst_n$_DFF_PN0_ Q ) ( u_aon/_3_ A ) + USE SIGNAL ;
    - release_buffered ( u_aon/_3_ X ) ( spare_aon_block_0_2 B ) + USE SIGNAL ;
    - control ( u_aon/u_regs/ctrl$_DFF_PN0_ Q ) ( spare_aon_block_0_3 B ) + USE SIGNAL ;
END NETS
END DESIGN
