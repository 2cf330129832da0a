# One routed level at one corner

# Read the layout, the corner's views and the extraction. Port budgets count from the built tree,
# so the caller reads the constraints after this.
foreach name {REPORT_ODB REPORT_LIBS REPORT_SPEF REPORT_SDC REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$tag: FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
