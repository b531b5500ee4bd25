# Every constraint of net_in_valid against core_clk set to -300 ps
/^    pin("net_in_valid") {$/,/^    }$/s/values("[-0-9.]*")/values("-300.0")/
