# A switched buffer drives an always-on buffer in front of a clamp, that
# buffer sits on VDD_EQ, and an always-on clock buffer drives a switched
# register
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
COMPONENTS 5 ;
    - u_eq/u_ffe0/_1_ sg13g2_buf_1 + PLACED ( 100320 18900 ) N ;
    - u_eq/u_ffe0/sample_reg sg13g2_sdfrbpq_1 + PLACED ( 60000 18900 ) N ;
    - u_aon/u_regs/_2_ sg13g2_buf_1 + PLACED ( 100320 83160 ) N ;
    - u_aon/u_clamp_rx/bit_0__u_and sg13g2_and2_1 + PLACED ( 120000 83160 ) N ;
    - clkbuf_0_eq_clk sg13g2_buf_8 + PLACED ( 140160 83160 ) N ;
END COMPONENTS
PINS 1 ;
    - eq_clk + NET eq_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 400 )
        + PLACED ( 140160 100000 ) S ;
END PINS
SPECIALNETS 3 ;
    - VDD ( u_aon/u_clamp_rx/bit_0__u_and VDD ) ( clkbuf_0_eq_clk VDD ) + USE POWER ;
    - VDD_EQ ( u_eq/u_ffe0/_1_ VDD ) ( u_eq/u_ffe0/sample_reg VDD ) ( u_aon/u_regs/_2_ VDD ) + USE POWER ;
    - VSS ( u_eq/u_ffe0/_1_ VSS ) ( u_eq/u_ffe0/sample_reg VSS ) ( u_aon/u_regs/_2_ VSS )
      ( u_aon/u_clamp_rx/bit_0__u_and VSS ) ( clkbuf_0_eq_clk VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - sample ( u_eq/u_ffe0/_1_ X ) ( u_aon/u_regs/_2_ A ) ;
    - sample_held ( u_aon/u_regs/_2_ X ) ( u_aon/u_clamp_rx/bit_0__u_and A ) ;
    - eq_clk ( PIN eq_clk ) ( clkbuf_0_eq_clk A ) ;
    - clknet_0 ( clkbuf_0_eq_clk X ) ( u_eq/u_ffe0/sample_reg CLK ) ;
END NETS
END DESIGN
