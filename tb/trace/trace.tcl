#!/usr/bin/env tclsh
# ---------------------------------------------------------------
# trace.tcl  Record and compare port traces of the regression
# ---------------------------------------------------------------

package require json

proc fail {message} {
  puts stderr "port trace: $message"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# Runs follow the bench entry of the design file, named as sign-off names them.
proc regression {} {
  set design [json::json2dict [read_file designs/l2c.json]]
  set period [dict get [lindex [dict get $design clocks] 0] period_ns]
  set runs {}
  foreach plusargs [dict get $design bench plusargs] {
    set name [join [lmap word $plusargs {string trimleft $word +}] ,]
    lappend runs $name [concat $plusargs +period_ns=$period]
  }
  if {[llength $runs] == 0} {
    fail "designs/l2c.json lists no bench run"
  }
  return $runs
}

# ===========================================================
# Recording
# ===========================================================

set run_timeout_s 120

proc start_run {bench dir name plusargs} {
  global pending run_timeout_s
  set command [list timeout $run_timeout_s $bench {*}$plusargs +trace=$dir/$name]
  set channel [open "|$command 2>@1" r]
  set log [open $dir/$name.log w]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list finish_run $channel $log $dir $name]
  dict set pending $channel $name
}

proc finish_run {channel log dir name} {
  global pending finished cut_short
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    set status [expr {[string is integer -strict $code] ? $code : 1}]
  }
  dict unset pending $channel

  set verdict "no verdict"
  foreach line [split [read_file $dir/$name.log] \n] {
    if {[regexp {^BENCH (PASS|FAIL)} $line]} {
      set verdict $line
    }
  }
  # A bench that fails stops at once, so its traces get their end lines here.
  set complete 1
  foreach clock {clk pclk} {
    set path $dir/$name.$clock
    if {![file exists $path]} {
      set complete 0
      continue
    }
    set last [exec tail -n 1 $path]
    if {[lindex $last 0] eq "end"} {
      continue
    }
    if {$status != 124 && [string match "BENCH FAIL*" $verdict] && [string is integer -strict [lindex $last 0]]} {
      set trace [open $path a]
      puts $trace "end [expr {[lindex $last 0] + 1}]"
      close $trace
    } else {
      set complete 0
    }
  }

  if {!$complete} {
    puts [format "%-20s trace cut short (exit %d)" $name $status]
    incr cut_short
  } else {
    puts [format "%-20s %s (exit %d)" $name $verdict $status]
  }
  incr finished
}

# A bench that fails still leaves a whole trace. Only a trace cut short,
# by a time-out or a crash, stops the recording.
proc record {bench dir jobs} {
  global pending finished cut_short
  if {![file executable $bench]} {
    fail "no bench executable $bench"
  }
  if {![string is integer -strict $jobs] || $jobs < 1} {
    fail "jobs must be a positive number, not $jobs"
  }
  file mkdir $dir
  set pending {}
  set finished 0
  set cut_short 0
  set queue [regression]
  set total [expr {[llength $queue] / 2}]
  while {$finished < $total} {
    while {[dict size $pending] < $jobs && [llength $queue] > 0} {
      lassign $queue name plusargs
      set queue [lrange $queue 2 end]
      start_run $bench $dir $name $plusargs
    }
    vwait finished
  }
  if {$cut_short > 0} {
    fail "$cut_short traces in $dir were cut short"
  }
}

# ===========================================================
# Comparison
# ===========================================================

# Returns the lines of a trace, failing on a missing file, header or end.
proc trace_lines {path} {
  set lines [split [string trimright [read_file $path] \n] \n]
  if {[llength $lines] < 2 || [lindex $lines 0 0] ne "cycle"} {
    fail "$path has no header"
  }
  if {[lindex $lines end 0] ne "end"} {
    fail "$path was cut short (no end line)"
  }
  set columns [llength [lindex $lines 0]]
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != $columns} {
      fail "$path: unparsed line: [string range $line 0 60]"
    }
  }
  return $lines
}

# First difference of two traces, or "" when they agree.
proc first_difference {reference_path path clock} {
  set reference [trace_lines $reference_path]
  set current   [trace_lines $path]
  set header [lindex $reference 0]
  if {$header ne [lindex $current 0]} {
    return "$clock ports differ: [lrange $header 1 end] against [lrange [lindex $current 0] 1 end]"
  }
  set count [expr {min([llength $reference], [llength $current]) - 1}]
  for {set index 1} {$index < $count} {incr index} {
    set expected [lindex $reference $index]
    set actual   [lindex $current $index]
    if {$expected ne $actual} {
      foreach name $header value $expected other $actual {
        if {$value ne $other} {
          return "$clock cycle [lindex $expected 0], port $name: $value in the reference, $other now"
        }
      }
    }
  }
  if {[llength $reference] != [llength $current]} {
    return "$clock trace ends at cycle [lindex $reference end 1] in the reference, [lindex $current end 1] now"
  }
  return ""
}

# The table holds a run name and its reason a line, with # comments.
proc read_table {path} {
  set table {}
  foreach line [split [read_file $path] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [split $line] 0]
    set reason [string trim [string range $line [string length $name] end]]
    if {$reason eq ""} {
      fail "$path: run $name has no reason"
    }
    dict set table $name $reason
  }
  return $table
}

proc compare {reference_dir dir table_path} {
  set table [read_table $table_path]
  set runs [dict keys [regression]]
  set errors 0
  set same 0
  set listed 0

  foreach name [dict keys $table] {
    if {$name ni $runs} {
      puts "$name: listed in $table_path but not a run of the regression"
      incr errors
    }
  }

  foreach name $runs {
    set differences {}
    foreach clock {clk pclk} {
      set found [first_difference $reference_dir/$name.$clock $dir/$name.$clock $clock]
      if {$found ne ""} {
        lappend differences $found
      }
    }
    set difference [join $differences "; "]
    set cycles [lindex [split [string trimright [read_file $dir/$name.clk] \n] \n] end 1]
    if {$difference eq ""} {
      if {[dict exists $table $name]} {
        puts [format "%-20s identical over %s cycles, but listed: remove its row" $name $cycles]
        incr errors
      } else {
        puts [format "%-20s identical over %s cycles" $name $cycles]
        incr same
      }
    } elseif {[dict exists $table $name]} {
      puts [format "%-20s differs, listed (%s): %s" $name [dict get $table $name] $difference]
      incr listed
    } else {
      puts [format "%-20s DIFFERS: %s" $name $difference]
      incr errors
    }
  }

  puts "port traces: $same identical, $listed listed as changed, $errors failed"
  if {$errors > 0} {
    exit 1
  }
}

# ===========================================================
# Command line
# ===========================================================

lassign $argv action
switch -- $action {
  run {
    lassign $argv action bench dir jobs
    if {$jobs eq ""} {
      set jobs 1
    }
    record $bench $dir $jobs
  }
  compare {
    if {[llength $argv] != 4} {
      fail "usage: compare REFERENCE_DIR DIR TABLE"
    }
    compare {*}[lrange $argv 1 end]
  }
  default {
    fail "usage: run BENCH DIR \[JOBS\] | compare REFERENCE_DIR DIR TABLE"
  }
}
