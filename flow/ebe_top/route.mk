# Top routing

# Global route hook: the layer capacities
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_global.tcl

# Hold ECO on the routed database, ahead of the fill
export PRE_FILLCELL_TCL = $(TOP_FLOW)/route_eco.tcl
export ECO_EXTRACT_EXE ?= openroad
export ECO_EXTRACT_SCRIPT = $(TOP_FLOW)/route_eco_extract.tcl
