include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# detailed routing, bounded so that a run that does not converge still
# writes its database and report
export DETAILED_ROUTE_END_ITERATION = 30

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
