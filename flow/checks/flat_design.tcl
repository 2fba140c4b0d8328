# -----------------------------------------------------------------------------
# flat_design.tcl : top and six slices linked flat, one corner
# -----------------------------------------------------------------------------

# A missing input stops the session with an error, which the make target
# takes as a failure.
foreach name {LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC CLOCK_TREE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
}
foreach file [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) \
                $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "flat: cannot read $file"
  }
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

# =============================================================================
# Netlists
# =============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lme_top

foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "flat: the top netlist has no $slice"
  }
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

# The SDC's port budgets follow the mean clock arrival once a tree is built,
# found with the wires of both levels, as sign-off does
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
