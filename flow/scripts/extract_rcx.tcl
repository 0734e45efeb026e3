# Final extraction
# The router's own extractor gave about 14% more wire capacitance than the
# OpenRCX extraction that sign-off times with, which left the timing views up to
# 16 ps optimistic for hold. The final parasitics are therefore extracted here
# from the routed DEF with OpenRCX and the platform's rules.
set platform $::env(PLATFORM_DIR)

# read the technology, the cells and the macros
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# give each via layer the platform's resistance per cut, in ohms
# The platform states them in kilohms as set_layer_rc lines, which need units
# from a Liberty file that this session doesn't read.
set tech [ord::get_db_tech]
set rc [open [file join $platform setRC.tcl]]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    puts "extract_rcx: $via [expr {$kilohms * 1000.0}] ohm a cut"
  }
}
close $rc

# extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract_rcx: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
