# Netlist mutant: the first two-input NAND becomes a NOR
0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /
