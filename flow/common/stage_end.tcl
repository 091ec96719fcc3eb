# Stage wrap-up

# Put the supply pins of new cells on their nets
global_connect

source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
