# Writes one mode's constraints as OpenSTA resolves them on the routed level.
# The port budgets count from the register nearest the mean clock arrival,
# which the written file names by -reference_pin. All three corners are
# loaded, so that it is the nearest at every corner.
source [file join [file dirname [info script]] libraries.tcl]
set corners {slow typical fast}

define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
}
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# The constraints come after the parasitics, as in sign-off, so that the
# mean arrival is that of the extracted tree.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# The memories' libraries are read once a corner under the same names, so
# write_sdc repeats each derate on them once a corner. The copies go.
set raw $::env(HANDOFF_OUT).raw
write_sdc -no_timestamp $raw
set file [open $raw]
set lines {}
set seen {}
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  if { [string match "set_timing_derate *" $line] && [dict exists $seen $line] } {
    continue
  }
  dict set seen $line 1
  lappend lines $line
}
close $file
set file [open $::env(HANDOFF_OUT) w]
puts $file [join $lines "\n"]
close $file
file delete $raw
