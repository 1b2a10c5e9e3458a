# Give set_load an option that SDC does not have.
0,/^set_load -pin_load/s/^set_load -pin_load/set_load -pin_weight/
