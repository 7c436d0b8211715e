# Post-route ECO: one mode on extracted parasitics

source flow/open.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $rc_file
set block [ord::get_db_block]

# read the mode's own constraints alone
set mode $::env(ECO_MODE)
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

# Annotate every corner. Read the SPEF after the SDC, because a load set later is timed wrongly until it
# is read again.
proc annotate {} {
  global corners
  foreach view_corner $corners {
    set corner_flag [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    read_spef {*}$corner_flag $::env(ECO_SPEF)
  }
}
