source flow/handoff_common.tcl

# One corner a session, with the partition's view of the same corner, since
# with several corners loaded every view takes the slow clock-to-output.
set name $::env(HANDOFF_CORNER)
read_level [list $name]
read_spef $::env(BUILD)/final_$name.spef
set ::env(SDC) $::env(MODEL_SDC)
read_stage_sdc func
write_timing_model -library_name ${design}_$name $::env(OUT)
