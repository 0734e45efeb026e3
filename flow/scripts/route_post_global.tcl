# Global route figures

# report the repaired design on global route wires
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_delay -min_delay -corner slow
report_check_types -min_delay -corner fast
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -corner slow
report_design_area
