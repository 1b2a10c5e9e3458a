# Leave the session halfway through, with exit code 0.
/^set_load -pin_load.*{cfg_ack}/i exit 0
