# Automotive derates and transition limits

# on-chip variation, early
set_timing_derate -early 0.95

# on-chip variation, late
# Late cell delays carry the 5% OCV plus 4% for the automotive aging margin. Late clock
# nets carry 5% plus 3%, which is the extra hold margin on the capture clock path.
set_timing_derate -late -cell_delay 1.09
set_timing_derate -late -net_delay -data 1.05
set_timing_derate -late -net_delay -clock 1.08

# typical-only SRAM views
# The fakeram Liberty has a typical view only. At the slow corner its delays are
# scaled by 1.5, since the kit's SS cells are about 1.45 times slower than TT.
# Elsewhere the SRAMs take 10% each way.
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
  set sram_late 1.10
} else {
  set sram_late 1.50
}
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]

# transition limits
set_max_transition 70 [current_design]
set_max_transition -clock_path 40 [all_clocks]
