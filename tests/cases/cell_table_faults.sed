# Three instances that the cell table cannot count: a cell that no LEF
# holds, a buffer with a synthesis name, and a clock gate outside its
# wrapper
s/^COMPONENTS 23 ;/COMPONENTS 26 ;/
/^END COMPONENTS/i\
    - u_eq/u_ffe0/_900_ sg13g2_nand5_1 + PLACED ( 76000 18900 ) N ;\
    - u_eq/u_ffe0/_901_ sg13g2_buf_2 + PLACED ( 78000 18900 ) N ;\
    - u_eq/u_ffe0/u_cell sg13g2_slgcp_1 + PLACED ( 64000 22680 ) FS ;
