# Flops behind clock gates. Each chain starts on a flop behind a sound gate
# of its own domain and clock, then meets a fault: a gate whose SCE is tied
# low (chain 0), a gate of the always-on domain on a switched chain
# (chain 1), and an always-on gate fed from eq_clk (chain 16).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bing_olivine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 14 ;
    - u_aon/u_clkgate/u_cell sg13g2_slgcp_1 + PLACED ( 20160 83160 ) N ;
    - u_eq/u_ffe0/u_cg_good/u_cell sg13g2_slgcp_1 + PLACED ( 60000 18900 ) N ;
    - u_eq/u_ffe0/u_cg_tied/u_cell sg13g2_slgcp_1 + PLACED ( 80160 18900 ) N ;
    - u_eq/u_ffe0/u_tie sg13g2_tielo + PLACED ( 100320 18900 ) N ;
    - u_eq/u_ffe0/good_reg sg13g2_sdfrbpq_1 + PLACED ( 120000 18900 ) N ;
    - u_eq/u_ffe0/tied_reg sg13g2_sdfrbpq_1 + PLACED ( 160320 18900 ) N ;
    - u_eq/u_ffe1/good_reg sg13g2_sdfrbpq_1 + PLACED ( 120000 37800 ) N ;
    - u_eq/u_ffe1/foreign_reg sg13g2_sdfrbpq_1 + PLACED ( 160320 37800 ) N ;
    - u_aon/u_regs/u_cg_foreign/u_cell sg13g2_slgcp_1 + PLACED ( 60000 83160 ) N ;
    - u_aon/u_regs/u_cg_good/u_cell sg13g2_slgcp_1 + PLACED ( 100320 83160 ) N ;
    - u_aon/u_regs/u_cg_eq/u_cell sg13g2_slgcp_1 + PLACED ( 140160 83160 ) N ;
    - u_aon/u_regs/good_reg sg13g2_sdfrbpq_1 + PLACED ( 180000 83160 ) N ;
    - u_aon/u_regs/wrong_reg sg13g2_sdfrbpq_1 + PLACED ( 220320 83160 ) N ;
    - scan_en_buffer sg13g2_buf_1 + PLACED ( 240000 83160 ) N ;
END COMPONENTS
PINS 7 ;
    - eq_clk + NET eq_clk + DIRECTION INPUT + USE SIGNAL ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - eq_clk ( PIN eq_clk ) ( u_aon/u_clkgate/u_cell CLK ) ;
    - cfg_clk ( PIN cfg_clk ) ( u_aon/u_regs/u_cg_good/u_cell CLK ) ;
    - test_mode ( PIN test_mode ) ( u_aon/u_clkgate/u_cell SCE ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
    - scan_en_buffered ( scan_en_buffer X ) ( u_eq/u_ffe0/u_cg_good/u_cell SCE ) ( u_aon/u_regs/u_cg_foreign/u_cell SCE )
      ( u_aon/u_regs/u_cg_good/u_cell SCE ) ( u_aon/u_regs/u_cg_eq/u_cell SCE ) ;
    - tie_low ( u_eq/u_ffe0/u_tie L_LO ) ( u_eq/u_ffe0/u_cg_tied/u_cell SCE ) ;
    - eq_gclk ( u_aon/u_clkgate/u_cell GCLK ) ( u_eq/u_ffe0/u_cg_good/u_cell CLK ) ( u_eq/u_ffe0/u_cg_tied/u_cell CLK )
      ( u_aon/u_regs/u_cg_foreign/u_cell CLK ) ( u_aon/u_regs/u_cg_eq/u_cell CLK ) ;
    - good_gclk ( u_eq/u_ffe0/u_cg_good/u_cell GCLK ) ( u_eq/u_ffe0/good_reg CLK ) ( u_eq/u_ffe1/good_reg CLK ) ;
    - tied_gclk ( u_eq/u_ffe0/u_cg_tied/u_cell GCLK ) ( u_eq/u_ffe0/tied_reg CLK ) ;
    - foreign_gclk ( u_aon/u_regs/u_cg_foreign/u_cell GCLK ) ( u_eq/u_ffe1/foreign_reg CLK ) ;
    - aon_gclk ( u_aon/u_regs/u_cg_good/u_cell GCLK ) ( u_aon/u_regs/good_reg CLK ) ;
    - eq_aon_gclk ( u_aon/u_regs/u_cg_eq/u_cell GCLK ) ( u_aon/u_regs/wrong_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_eq/u_ffe0/good_reg SCD ) ;
    - chain_0_link ( u_eq/u_ffe0/good_reg Q ) ( u_eq/u_ffe0/tied_reg SCD ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_eq/u_ffe1/good_reg SCD ) ;
    - chain_1_link ( u_eq/u_ffe1/good_reg Q ) ( u_eq/u_ffe1/foreign_reg SCD ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_aon/u_regs/good_reg SCD ) ;
    - chain_16_link ( u_aon/u_regs/good_reg Q ) ( u_aon/u_regs/wrong_reg SCD ) ;
END NETS
END DESIGN
