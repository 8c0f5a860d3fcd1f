source flow/handoff_common.tcl

# All three corners are loaded, so that the reference pin of each port
# budget stands near the mean clock arrival at every corner.
set corners {slow typ fast}
read_level $corners
read_corner_spefs $::env(BUILD)/final
read_stage_sdc $::env(HANDOFF_MODE)
write_sdc -digits 4 $::env(OUT)

# The writer names the slow library in every set_driving_cell, which a
# session at another corner does not hold. The name is dropped, so that the
# cell is taken from whichever library is loaded.
set file [open $::env(OUT)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
puts "constraints: $::env(HANDOFF_MODE) written with $count driving cells"
