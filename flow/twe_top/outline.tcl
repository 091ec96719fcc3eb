# Top outline

source [file join [file dirname [info script]] geometry.tcl]
puts [format "Top outline %.3f x %.3f um, band %.3f um, channels %.3f and %.3f um" \
  $block_width $block_height $band_width $channel_x $channel_y]

# Set the die from the walker array
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $block_width $block_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$block_width - $core_margin}] [expr {$block_height - $core_margin}]]

# Keep repair off the cells that the flow bars
source $::env(PROJECT_DIR)/flow/common/dont_use.tcl
