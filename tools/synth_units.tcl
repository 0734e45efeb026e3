# Synthesis with every module kept, for a count by unit
# Arguments: top module, SDC, output folder, file list.
lassign $argv top sdc out_dir file_list
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYN_THREADS)] ? $::env(SYN_THREADS) : 2}]
file mkdir $out_dir

# read the same libraries as the level's synthesis
set_thread_count $threads
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2?????.lib*]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x32.lib

# bar the same cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# keep registers as the level's synthesis does, and every module apart
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# read the RTL
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# synthesize and count each module
synthesize -effort high
write_netlist $out_dir/units.v
report_results > $out_dir/results.rpt
stat > $out_dir/units.rpt
