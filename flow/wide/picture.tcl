# Picture of a layout of release 1.5 from its DEF; run under openroad with QT_QPA_PLATFORM=offscreen.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and the clock nets, without the grid, signal wires or fill.
# Display settings only take effect through save_image options when no window
# is open.
set options {}
foreach layer {M1 M2 M3 M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Reset {Tie off} Analog Scan} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option {Nets/Clock true}
lappend options -display_option {{Instances/Physical/Fill cell} false}
# PICTURE_AREA: a box in um to draw in place of the whole block
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
