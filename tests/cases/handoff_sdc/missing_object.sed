# Name a port that the lane does not have.
0,/\[get_ports {cfg_req}\]/s/\[get_ports {cfg_req}\]/[get_ports {cfg_request}]/
