# Top geometry

# Read the walker and site sizes
set db [ord::get_db]
set walker_master [$db findMaster twe_walker]
set walker_width [ord::dbu_to_microns [$walker_master getWidth]]
set walker_height [ord::dbu_to_microns [$walker_master getHeight]]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Snap the channels down to the site grid
set channel_x [expr {floor($::env(TOP_CHANNEL) / $site_width) * $site_width}]
set channel_y [expr {floor($::env(TOP_CHANNEL) / $row_height) * $row_height}]

# Keep the core two rows inside the die, so that no rail lies on its edge.
# Two rows are also a whole number of sites.
set core_margin [expr {2 * $row_height}]

# Size the block around the 2 by 2 walker array
set block_height [expr {2 * $walker_height + $channel_y + 2 * $core_margin}]
set block_width [expr {round($::env(TOP_ASPECT) * $block_height / $site_width) * $site_width}]
set band_width [expr {$block_width - 2 * $core_margin - 2 * $walker_width - $channel_x}]
set band_right [expr {$core_margin + $band_width}]

# place_macro lifts a macro by up to one M4 pitch to put its pins on
# tracks, so macros at the north edge start that much lower.
set pin_snap 0.048

# Stack the top's macros in the band
# The staging pair stands flush with the north and west core edges, pins
# facing each other, and leaves a strip beside the walker for its port
# registers.
set stage_master [$db findMaster fakeram_256x128]
set stage_width [ord::dbu_to_microns [$stage_master getWidth]]
set stage_height [ord::dbu_to_microns [$stage_master getHeight]]
set score_master [$db findMaster fakeram7_256x32]
set score_height [ord::dbu_to_microns [$score_master getHeight]]
set walker_strip 6.48
set macro_gap [expr {2 * $::env(MACRO_HALO)}]
set stage_y [expr {$block_height - $core_margin - $stage_height - $pin_snap}]
set stage1_x [expr {$band_right - $walker_strip - $stage_width}]
set score_y [expr {$stage_y - $macro_gap - $score_height}]
