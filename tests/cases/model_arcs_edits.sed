# Model with the adc_sample constraints 1 ns larger wherever they are below
# 1 ns, and the setup arc of pcs_tx_valid taken to the falling edge
/^    pin("adc_sample\[/,/^    }$/ s/\(["(,]\)0\./\11./g
/^    pin("pcs_tx_valid") {/,/^    }$/ s/timing_type : setup_rising;/timing_type : setup_falling;/
