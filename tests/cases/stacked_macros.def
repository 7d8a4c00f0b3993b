VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bing_olivine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_eq/u_ram_c00/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 200000 100000 ) N ;
    - u_eq/u_ram_c01/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 200000 236970 ) FS ;
    - u_eq/u_ffe0/_1_ sg13g2_buf_1 + PLACED ( 1000000 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -400 0 ) ( 400 800 )
        + PLACED ( 2000000 500000 ) W ;
END PINS
NETS 1 ;
    - adc_valid ( PIN adc_valid ) ( u_eq/u_ffe0/_1_ A ) ;
END NETS
END DESIGN
