source flow/top_settings.tcl
source flow/common.tcl
source flow/top_common.tcl

# One mode and one corner a session, with the routed parasitics, as
# sign-off times them.
set mode $::env(TIMING_MODE)
set name $::env(TIMING_CORNER)
set_thread_count $threads
read_top_views [list $name]
read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/final_$name.spef
read_stage_sdc $mode
check_top_constrained

set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/top_timing_${mode}_${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/top_timing_${mode}_${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/top_timing_${mode}_${name}_electrical.txt
report_tns -digits 3
report_clock_tree top_timing_${mode}_${name}
report_sram_leads top_timing_${mode}_${name}
check_slack $mode $name
