# Standalone constraints read alone

set level $::env(LEVEL)
set mode $::env(MODE)
set label "$level $mode"

proc fail {text} {
  puts "standalone_sdc_check: FAIL $::label, $text"
  exit 1
}

foreach name {LIB_DIR NETLIST SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "missing $name" }
}

# Refuse a file that reads anything else or calls the mean-arrival helper.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
foreach pattern {{(^|\n)\s*source\s} {read_sdc} {at_mean_arrival} {mean_clock_arrival} {/opt/}} {
  if {[regexp $pattern $text found]} { fail "the file still uses [string trim $found]" }
}

# read the slow cells, and the partition's view at the top
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {family release} $releases {
    set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "no $family $vt SS Liberty in $::env(LIB_DIR)" }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_64x256 fakeram7_256x32} { read_liberty $::env(LIB_DIR)/$sram.lib }
if {$level eq "mataram_d2d"} {
  if {![info exists ::env(PARTITION_VIEW)] || ![file isfile $::env(PARTITION_VIEW)]} { fail "missing PARTITION_VIEW" }
  read_liberty $::env(PARTITION_VIEW)
}
read_verilog $::env(NETLIST)
if {[catch { link_design -no_black_boxes $level } error]} { fail "$level does not link: $error" }

# read the constraints and look for ports without a budget
if {[catch { with_output_to_variable messages { read_sdc $::env(SDC) } } error]} { fail "read_sdc: $error" }
if {[regexp -line {^(Warning|Error).*} $messages problem]} { fail "read_sdc: $problem" }
with_output_to_variable report { check_setup -verbose -no_input_delay -no_output_delay -no_clock -generated_clocks }
if {[string trim $report] ne ""} { fail "check_setup: [lindex [split [string trim $report] "\n"] 0]" }
puts "standalone_sdc_check: PASS $label, $::env(SDC) reads alone with every port budgeted"
