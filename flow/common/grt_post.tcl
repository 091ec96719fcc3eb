# Global route summary

source $::env(PROJECT_DIR)/flow/common/clock_report.tcl
source $::env(PROJECT_DIR)/flow/common/stage_end.tcl
