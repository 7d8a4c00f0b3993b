# Extraction of the same edit: the buffer is *137909 in the name map
s/^\*137909 clkbuf_8_1__f__032_$/*137909 u_eq\/u_cg_subtree\/u_cell/
s/\*137909:A /*137909:CLK /g
s/\*137909:X /*137909:GCLK /g
s/^\(\*I \*137909:[A-Z]* [IO] \*D \)sg13g2_buf_4$/\1sg13g2_slgcp_1/
