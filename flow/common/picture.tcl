# Layout picture

read_db $::env(PICTURE_ODB)
gui::show "source $::env(PROJECT_DIR)/flow/common/picture_view.tcl" false
