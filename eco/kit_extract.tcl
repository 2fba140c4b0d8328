# -----------------------------------------------------------------------------
# kit_extract.tcl : extracted wire capacitance of chosen nets
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Coupling under the extractor's default threshold (0.1 fF) is left out of
# the net's total, so a 10% rise carries some of it over the threshold and
# the total rises by more than 10% (1.1037 on one M4 net of the slice at
# 518259a). With no threshold the extraction is linear in the rules' values,
# which is what the comparison assumes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES) -coupling_threshold 0.0

# =============================================================================
# Chosen nets
# =============================================================================

# Names are split on blanks rather than read as Tcl lists, so that the
# backslashes of escaped bus bits stay part of the name.
set block  [ord::get_db_block]
set input  [open $::env(NETS)]
set output [open $::env(CAPS) w]
foreach line [split [string trim [read $input]] "\n"] {
  set name [lindex [split $line " "] 0]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts "net $name not found"
    continue
  }
  puts $output [format "net %s %.6f %.6f" $name [$net getTotalCapacitance] [$net getTotalCouplingCap]]
}
close $input
close $output
