# Model with a letter in the first row of each s_axi_rdata[0] table
/^    pin("s_axi_rdata\[0\]") {/,/^    }$/ s/^ values("\([0-9]\)/ values("x\1/
