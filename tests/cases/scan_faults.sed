# Open the first SI connection of the netlist, which cuts one chain.
0,/\.SI(/s/\.SI([^)]*)/.SI()/
# Clock one stepper flop from rst_n instead of its clock leaf.
/^ *SDFHx1_ASAP7_75t_L \\u_stepper\.active_capture0\[0\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(rst_n)/
