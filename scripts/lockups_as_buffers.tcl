# ---------------------------------------------------------------
# lockups_as_buffers.tcl  Scan lockup latches read as buffers
# ---------------------------------------------------------------

# tclsh scripts/lockups_as_buffers.tcl NETLIST COPY
# writes COPY with every latch whose output drives scan inputs of scan
# flip-flops alone replaced by a buffer. With scan_en held low no scan
# input is read, so the copy behaves as the netlist in functional mode.
# Any other latch stays as it is.

lassign $argv source target
if {$source eq "" || $target eq ""} {
  puts stderr "lockups_as_buffers: NETLIST and COPY are required"
  exit 1
}
set channel [open $source]
set text [read $channel]
close $channel

# ===============================================================
# Connections
# ===============================================================

# Statements end at a semicolon. Escaped names end at a blank and hold
# no semicolon or parenthesis.
set statements [split $text ";"]
set loads [dict create]
set ports [dict create]
set index 0
foreach statement $statements {
  if {[regexp {^\s*(input|output|inout)\s+(\[[^]]*\]\s*)?(\S+)} $statement -> direction range name]} {
    dict set ports $name 1
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      dict lappend loads $net [list $index $master $pin]
    }
  }
  incr index
}

# ===============================================================
# Latches
# ===============================================================

set replaced 0
set kept 0
set index 0
foreach statement $statements {
  if {[regexp {^(\s*)(D[HL]Lx[0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> space master name pins]} {
    set nets [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      dict set nets $pin $net
    }
    set output [dict get $nets Q]
    set scan_only [expr {![dict exists $ports $output]}]
    foreach load [dict get $loads $output] {
      lassign $load where load_master pin
      if {$where == $index} {
        continue
      }
      if {![string match SDF* $load_master] || $pin ne "SI"} {
        set scan_only 0
      }
    }
    if {$scan_only} {
      lset statements $index "${space}BUFx2_ASAP7_75t_R $name (.A([dict get $nets D]),\n    .Y($output))"
      incr replaced
    } else {
      incr kept
    }
  }
  incr index
}

set channel [open $target w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "lockups_as_buffers: $replaced lockup latches read as buffers, $kept other latches kept"
