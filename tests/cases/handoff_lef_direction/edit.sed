# net_in_valid turned into an output
/^  PIN net_in_valid$/,/^  END net_in_valid$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
