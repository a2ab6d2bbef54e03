# One repair round of release 2.0's route stage, in a process of its own
#
#   ROUND=N make ... run RUN_SCRIPT=flow/r2_0/route_round.tcl
#
# Reads 5_2_route_round<N-1>.odb, extracts it in a process of its own as
# sign-off does, and repairs one kind of miss on that extraction: antennas
# first, then setup, slew and capacitance, then hold. Only the changed cells
# move (flow/r2_0/legalize.tcl), only the changed nets are routed again, and
# the router runs once in the round's process. The next round times the result on a new extraction,
# so no repair is timed on parasitics that no longer match its nets. Writes
# 5_2_route_round<N>.odb and ends with "round result: clean" when the
# extraction meets setup, hold (to the margin below), slew, capacitance and
# the antenna rule and nothing was changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/route_eco.tcl
source $::env(R2_0_DIR)/legalize.tcl
set round $::env(ROUND)
set previous [expr {$round - 1}]
load_design 5_2_route_round$previous.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(DSC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set prefix $::env(RESULTS_DIR)/5_2_route_round$round
set hold_margin 0.02
eco::extract $prefix.spef
eco::report "routed, before repair round $round"
set antennas [check_antennas]

# Antenna ratios over 0.9 of the limit, which the repair does not see
set report ${prefix}_antenna.rpt
check_antennas -verbose -report_file $report
catch {exec python3 $::env(PROJECT_DIR)/scripts/antenna_margin.py $report --list ${prefix}_antenna.txt} margin
puts $margin
file delete $report
set margin_pins {}
if {[file exists ${prefix}_antenna.txt]} {
  set channel [open ${prefix}_antenna.txt]
  set margin_pins [split [string trim [read $channel]] "\n"]
  close $channel
}
# Clock leaves whose sinks' slew at the slow corner is over 0.200 ns, which
# is about 140 ps at the typical corner, where sign-off allows 150 ps. The
# tree's loads were estimated before routing (R22: 155 ps on two pins).
set clock_slew_limit 0.200
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set driver [[$net getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set slow_leaves [$driver getInst] 1
  }
}
set slow_leaves [dict keys $slow_leaves]

# Option R2_0_CLOCK_BALANCE=1: core_clk's register latencies within the
# balance's targets (flow/r2_0/clock_balance.tcl)
set balance 0
set balancing [expr {![info exists ::env(R2_0_CLOCK_BALANCE)] || $::env(R2_0_CLOCK_BALANCE)}]
if {$balancing} {
  source $::env(R2_0_DIR)/clock_balance.tcl
  cbal::measure
  lassign [cbal::range] low high
  set balance [expr {![cbal::done]}]
  puts [format "round %d clock latency: %.3f to %.3f ns, spread %.3f ns%s" $round $low $high \
    [expr {$high - $low}] [expr {$balance ? ", balance needed" : ""}]]
  # The balance ends for good at the first round within its targets. A
  # balance round that left the latencies further outside them is undone:
  # this round writes no database, and route_stage.sh restores the one from
  # before that round and runs this round again.
  set ended $::env(RESULTS_DIR)/5_2_route_balance_ended.txt
  set started $::env(RESULTS_DIR)/5_2_route_round${previous}_balance_start.txt
  if {[file exists $ended]} {
    set channel [open $ended]
    puts "round $round: [string trim [read $channel]]"
    close $channel
    set balance 0
  } elseif {[file exists $started]} {
    set channel [open $started]
    lassign [string trim [read $channel]] before_low before_high
    close $channel
    set before [cbal::excess $before_low $before_high]
    set now [cbal::excess $low $high]
    if {$now > $before} {
      set channel [open $ended w]
      puts $channel [format "balance ended at round %d: round %d's balance undone (%.3f to %.3f ns after it, %.3f to %.3f ns before)" \
        $round $previous $low $high $before_low $before_high]
      close $channel
      puts [format "round %d: round %d's balance left the latencies further from the targets (%.3f ns over, %.3f before)" \
        $round $previous $now $before]
      puts "round result: balance undone"
      exit
    }
  }
  if {$balance == 0 && ![file exists $ended]} {
    set channel [open $ended w]
    puts $channel [format "balance ended at round %d: %.3f to %.3f ns, within the targets" $round $low $high]
    close $channel
  }
  # The last three rounds are kept for hold and the routing that follows it,
  # so a balance that has not converged by then stops, and make
  # clock-spread-r2_0 reads the result
  if {$balance && $round > $::env(ROUNDS) - 3} {
    set balance 0
    puts "round $round: no round left for the balance, left as it is"
  }
}

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "round %d start: setup %.3f, hold %.3f, slew %d, capacitance %d, antenna nets %d, over the margin %d, slow clock leaves %d" \
  $round $setup $hold $slew $capacitance $antennas [llength $margin_pins] [llength $slow_leaves]]

# Slacks in ns from here on
set clean [expr {$antennas == 0 && ![llength $margin_pins] && $setup >= 0 && $hold >= $hold_margin
  && $slew == 0 && $capacitance == 0 && ![llength $slow_leaves] && !$balance}]
if {$clean || $round > $::env(ROUNDS)} {
  orfs_write_db $prefix.odb
  puts [expr {$clean ? "round result: clean" : "round result: misses left, no round left"}]
} else {
  source $::env(R2_0_DIR)/route_repair.tcl
}
