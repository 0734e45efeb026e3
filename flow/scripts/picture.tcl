# Layout picture
set platform [file join $::env(FLOW_HOME) platforms asap7]
set level $::env(FLOW_LEVEL)

# read the technology, cells and macros
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_64x256.lef]
read_lef [file join $platform lef fakeram7_256x32.lef]
if {$level eq "mataram_d2d"} {
  read_lef [file join $::env(FLOW_ROOT) build flow d2d_module d2d_module.lef]
}

# draw the placed or routed design without the supply grid, so that cells and macros show
set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $stage.def
set hide_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1200 {*}$hide_grid $stage.png
puts "picture: [file normalize $stage.png]"

# The top's cells are too small to draw at the whole die's scale, so the center
# column and the corridor above it get a picture of their own.
if {$level eq "mataram_d2d"} {
  set die [[ord::get_db_block] getDieArea]
  set center [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set top [ord::dbu_to_microns [$die yMax]]
  save_image -area [list [expr {$center - 50}] 0 [expr {$center + 50}] $top] -width 1200 {*}$hide_grid ${stage}_center.png
  puts "picture: [file normalize ${stage}_center.png]"
}
