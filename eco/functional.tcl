# Functional round of release 1.1: the voxel-format change on a routed database
#
# The patch comes from scripts/eco_patch.py, which compares the new RTL's
# synthesis with this database's netlist and copies the cones of the changed
# registers. New cells are legalized with every other cell locked, and only the
# nets whose pins changed are routed again. The round runs unchanged on the
# 128 MHz base and on the 133.3 MHz revision, at the period that make gives.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] functional_procs.tcl]

# The clock nets keep their wires while the patch is routed: each is held as a
# fixed wire for the router (eco::fn_route_changed), and every changed cell is
# moved off them first (Ilmenite-DSC specification, section Functional ECO of
# release 1.1). Set to 0, the router may move clock wires near the patch, as it
# did in release 1.1 at commit 4d92403.
set eco::fn_hold 1
# A resized cell that the legalizer moves further than this (um) keeps its old
# size (eco::fn_fit_resized)
set fit_move 5.0

set round_start [clock seconds]
set project [file dirname [file dirname [file normalize [info script]]]]
set work $::env(RESULTS_DIR)
set ::env(FN_PATCH_SCRIPT) $project/scripts/eco_patch.py

# Start
load_design eco_start.odb eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
eco::extract $work/eco_start.spef
eco::report "start at $::env(CORE_PERIOD) ns"
eco::fn_figures "before"
remove_fillers
eco::snapshot

# Patch
write_verilog $work/fn_start.v
eco::fn_write_places $work/fn_places.txt
exec python3 $::env(FN_PATCH_SCRIPT) --new $::env(ECO_NEW_NETLIST) --start $work/fn_start.v \
  --places $work/fn_places.txt --patch $work/fn_patch.tcl > $work/fn_patch.log
puts [eco::fn_read $work/fn_patch.log]
eco::fn_index
source $work/fn_patch.tcl
eco::fn_drop_empty_nets
global_connect
eco::fn_write_sinks $work/fn_patch.tcl $work/new_sinks.txt

# Netlist check
# The patched netlist must equal the new synthesis at every register, gate and
# macro input and every output, and the start must not.
write_verilog $work/fn_patched.v
eco::fn_netlist_check $work/fn_patched.v 1
eco::fn_netlist_check $work/fn_start.v 0
exec python3 $project/tests/scan/trace_chains.py $work/fn_patched.v --chains $work/fn_chains.txt \
  > $work/fn_chains.log
puts [eco::fn_read $work/fn_chains.log]

# Placement and routing
eco::legalize
eco::fn_route_changed $::env(REPORTS_DIR)/fn_drc.rpt
eco::extract $work/fn_routed.spef
eco::report "after routing the patch"

# Sizing of the new buffers and cells on the extraction, then timing repair
# with the timing rounds' procedures where the patch broke it
if {[eco::fn_size_new_cells]} {
  eco::legalize
  eco::fn_route_changed $::env(REPORTS_DIR)/fn_size_drc.rpt
  eco::extract $work/fn_sized.spef
  eco::report "after sizing the new cells"
}
# A second pass of setup repair starts from the extraction of the first one's
# routing, where the first pass's moves have their wires.
foreach pass {1 2} {
  if {[sta::worst_slack_cmd max] >= 0} break
  set suffix [expr {$pass == 1 ? "" : $pass}]
  eco::fn_repair_setup $fit_move
  eco::fn_route_changed $::env(REPORTS_DIR)/fn_setup${suffix}_drc.rpt
  eco::extract $work/fn_setup${suffix}.spef
  eco::report "after setup repair $pass"
}
eco::fn_release_kept
if {[eco::fn_mend_hold 0.02]} {
  eco::legalize
  eco::fn_route_changed $::env(REPORTS_DIR)/fn_hold_drc.rpt
  eco::extract $work/fn_hold.spef
  eco::report "after hold mending"
}

eco::fn_figures "after"
puts [format "functional round runtime: %.1f min" [expr {([clock seconds] - $round_start) / 60.0}]]
eco::finish
