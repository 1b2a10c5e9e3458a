# Top final database

# Give M8 and M9 their resistance before the final report's drop analysis
# The platform leaves them without one, and the analysis stops on a strap
# with none.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
