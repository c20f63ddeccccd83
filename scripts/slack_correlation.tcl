# Setup slack at SS after the clock tree against the routed and extracted slack

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl

set step [expr {[info exists ::env(SLACK_STEP)] ? $::env(SLACK_STEP) : ""}]
set out_dir [expr {[info exists ::env(CORRELATION_DIR)] ? $::env(CORRELATION_DIR) : "build/correlation"}]
set endpoint_count 1000
set corner SS
file mkdir $out_dir
set endpoints_file $out_dir/slack_cts_endpoints.txt

proc load_database {path} {
  global design
  if {![file exists $path]} {
    error "slack_correlation: no database $path"
  }
  read_corner_libs $design(corners)
  read_db $path
  read_sdc $design(sdc)
  apply_kit_settings
}

# Worst path to each endpoint, as {pin slack}
proc endpoint_slacks {ends} {
  set slacks {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {$step eq "cts"} {
  # Clock tree stage, as it judges itself
  set cts_db [expr {[info exists ::env(CTS_DB)] ? $::env(CTS_DB) : "$design(out)/4_cts.odb"}]
  load_database $cts_db
  set_routing_layers -signal $place(min_layer)-$place(max_layer) \
    -clock $place(clock_min_layer)-$place(max_layer)
  set_wire_rc -clock -layer $clock(wire_layer)

  # Trunk rule
  # The placement estimate takes a rule's width factor only from a rule made
  # in the session, and not from one read back with the database, so we give
  # the trunk nets a fresh copy of their rule. Without it the trunk comes out
  # about 15 ps slower than the clock tree stage saw it.
  set block [ord::get_db_block]
  set factor *$clock(trunk_width)
  create_ndr -name clock_trunk_estimate -width [list M4:M7 $factor] -spacing [list M4:M7 $factor]
  set trunk 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      assign_ndr -ndr clock_trunk_estimate -net [$net getName]
      incr trunk
    }
  }
  if {$trunk == 0} {
    error "slack_correlation: no net of $cts_db carries the rule clock_trunk"
  }

  # Port budgets count from a register picked as the SDC is read, before any
  # estimate, as in the routed stages.
  read_constraints
  estimate_parasitics -placement

  # Worst endpoints
  set ends [find_timing_paths -path_delay max -scenes $corner -sort_by_slack \
    -group_path_count $endpoint_count -endpoint_path_count 1]
  set ranked [lsort -real -stride 2 -index 1 [endpoint_slacks $ends]]
  set ranked [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]]
  if {[llength $ranked] < 2 * $endpoint_count} {
    error "slack_correlation: only [expr {[llength $ranked] / 2}] timed endpoints in $cts_db"
  }
  set out [open $endpoints_file w]
  puts $out "# $cts_db"
  foreach {pin slack} $ranked {
    puts $out [list $pin $slack]
  }
  close $out
  puts [format "slack_correlation: %d endpoints from %s, worst %.1f ps, last %.1f ps" \
    $endpoint_count $cts_db [lindex $ranked 1] [lindex $ranked end]]

} elseif {$step eq "routed"} {
  # Routed database on extracted wires, from the DEF saved beside it, as the
  # stages and sign-off extract them
  set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$design(out)/6_final.odb"}]
  load_database $routed_db
  extract_def [file rootname $routed_db].def $out_dir/slack_routed.spef
  read_spef $out_dir/slack_routed.spef
  read_constraints
  read_spef $out_dir/slack_routed.spef

  # Margin from the clock tree to the end
  set margin [dict get $::kit_setup_margin cts]
  if {[info exists ::env(SLACK_MARGIN)]} {
    set margin $::env(SLACK_MARGIN)
  }

  # Endpoints of the clock tree stage
  if {![file exists $endpoints_file]} {
    error "slack_correlation: no endpoint list $endpoints_file"
  }
  set before {}
  set cts_db ""
  set in [open $endpoints_file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
      set cts_db [string trim [string range $line 1 end]]
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "slack_correlation: unreadable line in $endpoints_file: $line"
    }
    dict set before {*}$line
  }
  close $in
  if {[dict size $before] != $endpoint_count} {
    error "slack_correlation: $endpoints_file lists [dict size $before] endpoints, not $endpoint_count"
  }

  set pins {}
  set missing {}
  foreach name [dict keys $before] {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $object] == 1} {
      lappend pins $object
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "slack_correlation: [llength $missing] endpoints are not in $routed_db, first [lindex $missing 0]"
  }
  set after [endpoint_slacks [find_timing_paths -path_delay max -scenes $corner -to $pins \
    -group_path_count [expr {2 * $endpoint_count}] -endpoint_path_count 1]]
  set untimed [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]
  if {[llength $untimed] > 0} {
    error "slack_correlation: [llength $untimed] endpoints have no timed path in $routed_db, first [lindex $untimed 0]"
  }

  # Change per endpoint
  set rows {}
  dict for {name slack} $before {
    lappend rows [list $name $slack [dict get $after $name] [expr {[dict get $after $name] - $slack}]]
  }
  set rows [lsort -real -index 3 $rows]
  set changes [lmap row $rows {lindex $row 3}]
  set outside [lmap row $rows {expr {[lindex $row 3] < -$margin ? $row : [continue]}}]

  # Changes in 20 ps bins
  set bins {}
  foreach change $changes {
    dict incr bins [expr {20 * int(floor($change / 20.0))}]
  }

  set report [open $out_dir/slack_correlation.rpt w]
  foreach channel [list stdout $report] {
    puts $channel "Setup slack at $corner of the $endpoint_count worst endpoints after the clock tree, ps"
    puts $channel "Clock tree stage on placement estimates: $cts_db"
    puts $channel "Routed stage on extracted wires:         $routed_db"
    puts $channel ""
    puts $channel [format "%-10s %10s %10s %10s" "" post_cts routed change]
    puts $channel [format "%-10s %10.1f %10.1f %10.1f" mean [mean [lmap row $rows {lindex $row 1}]] \
      [mean [lmap row $rows {lindex $row 2}]] [mean $changes]]
    puts $channel [format "%-10s %10.1f %10.1f %10.1f" worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
      [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]] [lindex $changes 0]]
    puts $channel [format "%-10s %10s %10s %10.1f" median "" "" [lindex $changes [expr {[llength $changes] / 2}]]]
    puts $channel [format "%-10s %10s %10s %10.1f" best "" "" [lindex $changes end]]
    puts $channel ""
    puts $channel [format "%-18s %10s" change_ps endpoints]
    foreach low [lsort -integer [dict keys $bins]] {
      puts $channel [format "%-18s %10d" "$low to [expr {$low + 20}]" [dict get $bins $low]]
    }
    puts $channel ""
    puts $channel "Margin of the clock tree stage (kit_setup_margin cts): $margin ps"
    puts $channel "Endpoints that lost more than the margin: [llength $outside] of [llength $rows]"
    puts $channel ""
    puts $channel [format "%-60s %10s %10s %10s" endpoint post_cts routed change]
    foreach row [lrange $rows 0 9] {
      puts $channel [format "%-60s %10.1f %10.1f %10.1f" {*}$row]
    }
  }
  close $report

  if {[llength $outside] > 0} {
    error "slack_correlation: [llength $outside] endpoints lost more than $margin ps after the clock tree"
  }
  puts "slack_correlation: all $endpoint_count endpoints within $margin ps of their slack after the clock tree"

} else {
  error "slack_correlation: SLACK_STEP is cts or routed, not '$step'"
}
