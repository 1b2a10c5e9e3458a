# Top routing

# Global route hook: the layer capacities
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_global.tcl
