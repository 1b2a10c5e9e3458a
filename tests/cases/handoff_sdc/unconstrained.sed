# Drop both output delays of line_done.
/^set_output_delay .*\[get_ports {line_done}\]$/d
