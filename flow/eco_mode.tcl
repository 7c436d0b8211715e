# Post-route ECO: one mode on extracted parasitics

source flow/open.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $rc_file
set block [ord::get_db_block]

# Annotate every corner. The SPEF is read once before the mode's constraints, because the port delays count
# from the register clock pin nearest the mean arrival, which the constraints pick when they are read (on
# top-r7 the pick without parasitics read the vec_data inputs 29 ps better than sign-off). It is read again
# after them, because a load set later is timed wrongly until it is read again.
proc annotate {} {
  global corners
  foreach view_corner $corners {
    set corner_flag [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    read_spef {*}$corner_flag $::env(ECO_SPEF)
  }
}
annotate

# read the mode's own constraints alone
set mode $::env(ECO_MODE)
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
