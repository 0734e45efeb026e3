# Synthesis of one level
# Arguments: top module, SDC, output folder, file list, then modules kept as black boxes.
lassign $argv top sdc out_dir file_list
set boxes [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# read the slow corner, every Vt, macros last
set_thread_count 4
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2?????.lib*]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x32.lib

# bar cells without a scan twin, and the kit's weak cells
# Scan flops come later from the swap, so synthesis maps to their plain twins only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# keep every register by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# synthesize and write
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
