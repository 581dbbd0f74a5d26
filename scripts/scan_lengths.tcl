# ---------------------------------------------------------------
# scan_lengths.tcl  Chain lengths from the stitch reports as plusargs
# ---------------------------------------------------------------

# tclsh scripts/scan_lengths.tcl LEVEL_REPORT [PARTITION_REPORT]
# prints +lengthN=FLOPS for every chain of the level. A chain that enters
# a partition takes the length of the partition's chain.

proc fail {message} {
  puts stderr "scan_lengths: $message"
  exit 1
}

# Rows of the table whose header starts with the given words
proc table {file header} {
  if {![file readable $file]} {
    fail "no report $file"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -regexp $lines "^$header"]
  if {$start < 0} {
    return {}
  }
  set rows {}
  foreach line [lrange $lines $start+1 end] {
    if {[string trim $line] eq ""} {
      break
    }
    lappend rows $line
  }
  return $rows
}

proc chain_lengths {file} {
  set lengths [dict create]
  foreach row [table $file {Chain +Domain }] {
    if {![regexp {^([0-9]+)\s+\S+\s+([0-9]+)\s} $row -> chain flops]} {
      fail "unparsed row in $file: $row"
    }
    if {[dict exists $lengths $chain]} {
      fail "chain $chain twice in $file"
    }
    dict set lengths $chain $flops
  }
  return $lengths
}

lassign $argv level_report partition_report
if {$level_report eq ""} {
  fail "no report given"
}
set lengths [chain_lengths $level_report]

set entries [table $level_report {Partition +Chain }]
if {[llength $entries] > 0} {
  if {$partition_report eq ""} {
    fail "$level_report has partition entries, and no partition report is given"
  }
  set inner [chain_lengths $partition_report]
  foreach row $entries {
    if {![regexp {^(\S+)\s+([0-9]+)\s+scan_in\[([0-9]+)\]\s} $row -> partition inner_chain chain]} {
      fail "unparsed row in $level_report: $row"
    }
    if {![dict exists $inner $inner_chain] || [dict exists $lengths $chain]} {
      fail "chain $chain through $partition has no length of its own"
    }
    dict set lengths $chain [dict get $inner $inner_chain]
  }
}

if {[dict size $lengths] == 0} {
  fail "no chains in $level_report"
}
set arguments {}
for {set chain 0} {$chain < [dict size $lengths]} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing"
  }
  lappend arguments "+length$chain=[dict get $lengths $chain]"
}
puts [join $arguments " "]
