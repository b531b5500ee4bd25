# A tap cell left in the integration netlist
/^endmodule/i\
 TAPCELL_ASAP7_75t_R TAP_left_in ();
