# -----------------------------------------------------------------------------
# kit_extract.tcl : extracted wire capacitance of chosen nets
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)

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
