# Layout with the buffer over six leaves of eq_clk turned into a clock gate
# named as the gates of release 1.2, its enable left open and the tree
# not balanced again
s/^\(    - \)clkbuf_8_1__f__032_ sg13g2_buf_4 /\1u_eq\/u_cg_subtree\/u_cell sg13g2_slgcp_1 /
s/( clkbuf_8_1__f__032_ A )/( u_eq\/u_cg_subtree\/u_cell CLK )/
s/( clkbuf_8_1__f__032_ X )/( u_eq\/u_cg_subtree\/u_cell GCLK )/
s/( clkbuf_8_1__f__032_ \(VDD\|VSS\) )/( u_eq\/u_cg_subtree\/u_cell \1 )/g
