#!/usr/bin/env tclsh
proc fail {message} {
  puts stderr "constraint_graph: $message"
  exit 2
}

# Exit status 0 when every mode is consistent, 1 on a positive cycle, 2 on an input that cannot be read.
set root [file dirname [file dirname [file normalize [info script]]]]
set budgets [expr {$argc ? [lindex $argv 0] : [file join $root constraints budgets.tcl]}]
if {$argc > 1} { fail "one budgets file at most" }
if {![file readable $budgets]} { fail "cannot read $budgets" }

# READ THE BUDGETS
# The file runs in a safe interpreter that knows only the commands below, so a stray word is an error.
set nodes [dict create]
set parameters [dict create]
set modes [dict create]
set constraints {}
set watches {}

proc declare_node {name description} {
  global nodes
  if {[dict exists $nodes $name]} { error "node $name is declared twice" }
  dict set nodes $name $description
}

proc declare_parameter {name value} {
  global parameters
  dict set parameters $name $value
}

proc declare_mode {name settings} {
  global modes
  if {[llength $settings] % 2} { error "mode $name: settings are not name and value pairs" }
  dict set modes $name $settings
}

proc declare_constraint {kind args} {
  global constraints
  set only {}
  if {[lindex $args 0] eq "-modes"} {
    set only [lindex $args 1]
    set args [lrange $args 2 end]
  }
  if {[llength $args] != 4} { error "$kind needs LATER EARLIER VALUE REASON, got: $args" }
  lassign $args later earlier value reason
  if {[llength [split $reason]] < 3} { error "$kind $later $earlier: the reason needs three words or more" }
  lappend constraints [list $kind $later $earlier $value $reason $only]
}

proc declare_watch {later earlier} {
  global watches
  lappend watches [list $later $earlier]
}

set reader [interp create -safe]
$reader alias node declare_node
$reader alias parameter declare_parameter
$reader alias mode declare_mode
$reader alias at_most declare_constraint at_most
$reader alias at_least declare_constraint at_least
$reader alias watch declare_watch
set channel [open $budgets]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} { fail "$budgets: $message" }
interp delete $reader

if {![dict size $modes]} { fail "$budgets declares no mode" }
if {![llength $constraints]} { fail "$budgets declares no constraint" }
foreach constraint $constraints {
  lassign $constraint kind later earlier value reason only
  foreach name [list $later $earlier] {
    if {![dict exists $nodes $name]} { fail "$kind $later $earlier: node $name is not declared" }
  }
  foreach name $only {
    if {![dict exists $modes $name]} { fail "$kind $later $earlier: mode $name is not declared" }
  }
}
foreach watch $watches {
  foreach name $watch {
    if {![dict exists $nodes $name]} { fail "watch $watch: node $name is not declared" }
  }
}

# Evaluates a value in a mode, with the parameters and then the mode's settings as variables.
proc value_in_mode {mode text} {
  global parameters modes
  set scope [interp create -safe]
  dict for {name value} $parameters { $scope eval [list set $name $value] }
  dict for {name value} [dict get $modes $mode] {
    if {[catch {$scope eval [list expr $value]} result]} {
      interp delete $scope
      error "mode $mode, $name: $result"
    }
    $scope eval [list set $name $result]
  }
  set failed [catch {$scope eval [list expr $text]} result]
  interp delete $scope
  if {$failed || ![string is double -strict $result]} { error "mode $mode: cannot evaluate {$text}: $result" }
  return [expr {double($result)}]
}

# GRAPH
# The constraints form the constraint graph of "A Strongly Polynomial-Time Algorithm for Over-Constraint
# Resolution" (Dasdan), section 2.2: later - earlier >= value is an edge earlier -> later of that weight, and
# later - earlier <= value an edge later -> earlier of weight -value. By its section 2.3 the set is consistent
# exactly when the graph has no positive cycle, and longest paths from a virtual source then give a solution.
proc edges_of_mode {mode} {
  global constraints
  set edges {}
  foreach constraint $constraints {
    lassign $constraint kind later earlier text reason only
    if {[llength $only] && $mode ni $only} continue
    if {[catch {value_in_mode $mode $text} value]} { fail $value }
    set written [format "%s - %s %s %.1f" $later $earlier [expr {$kind eq "at_most" ? "<=" : ">="}] $value]
    if {$kind eq "at_least"} {
      lappend edges [list $earlier $later $value $written $reason]
    } else {
      lappend edges [list $later $earlier [expr {-$value}] $written $reason]
    }
  }
  return $edges
}

# Longest paths from one node, or from a virtual source joined to every node by zero edges when start is empty.
# Returns {distances predecessors relaxed}, where relaxed names a node still improving after the last pass.
proc longest_paths {names edges start} {
  set tolerance 1e-6
  set distance [dict create]
  set predecessor [dict create]
  foreach name $names {
    if {$start eq ""} { dict set distance $name 0.0 }
  }
  if {$start ne ""} { dict set distance $start 0.0 }
  set relaxed ""
  for {set pass 0} {$pass <= [llength $names]} {incr pass} {
    set relaxed ""
    foreach edge $edges {
      lassign $edge from to weight
      if {![dict exists $distance $from]} continue
      set candidate [expr {[dict get $distance $from] + $weight}]
      if {![dict exists $distance $to] || $candidate > [dict get $distance $to] + $tolerance} {
        dict set distance $to $candidate
        dict set predecessor $to $edge
        set relaxed $to
      }
    }
    if {$relaxed eq ""} break
  }
  return [list $distance $predecessor $relaxed]
}

# Walks the predecessors back from a node that still relaxes until a node repeats, then returns that cycle.
proc positive_cycle {predecessor relaxed count} {
  set node $relaxed
  for {set step 0} {$step < $count} {incr step} {
    set node [lindex [dict get $predecessor $node] 0]
  }
  set cycle {}
  set current $node
  while 1 {
    set edge [dict get $predecessor $current]
    set cycle [linsert $cycle 0 $edge]
    set current [lindex $edge 0]
    if {$current eq $node} break
  }
  return $cycle
}

# MODES
set status 0
dict for {mode settings} $modes {
  set edges [edges_of_mode $mode]
  set names [dict keys $nodes]
  lassign [longest_paths $names $edges ""] distance predecessor relaxed
  if {$relaxed ne ""} {
    set cycle [positive_cycle $predecessor $relaxed [llength $names]]
    set weight 0.0
    foreach edge $cycle { set weight [expr {$weight + [lindex $edge 2]}] }
    puts [format "%s: INCONSISTENT, a positive cycle of %.1f ps through %d constraints:" $mode $weight [llength $cycle]]
    foreach edge $cycle {
      lassign $edge from to edge_weight written reason
      puts [format "  %-44s %s" $written $reason]
    }
    set status 1
    continue
  }
  puts [format "%s: consistent, %d nodes and %d constraints" $mode [llength $names] [llength $edges]]
  foreach watch $watches {
    lassign $watch later earlier
    set low [lindex [longest_paths $names $edges $earlier] 0]
    set high [lindex [longest_paths $names $edges $later] 0]
    set least [expr {[dict exists $low $later] ? [format %.1f [dict get $low $later]] : "-inf"}]
    set most [expr {[dict exists $high $earlier] ? [format %.1f [expr {-[dict get $high $earlier]}]] : "+inf"}]
    puts [format "  %-28s from %8s to %8s ps" "$later - $earlier" $least $most]
  }
}
exit $status
