# ---------------------------------------------------------------
# port_hold.tcl  Hold of the top's input ports against sign-off's reference
# ---------------------------------------------------------------

# Sourced by the tree, route and ECO stages of the top, after the
# constraints and the corners, ahead of hold repair.
#
# Sign-off times each corner in a session of its own, so that its port
# budgets at FF count from the register nearest the FF mean arrival. The
# flow's sessions, which load both corners, read the constraints with
# another reference register, which the FF clock reached 41 ps later
# than sign-off's (569 against 528 ps; 532 ps at sign-off, run
# route-top-5): the core input paths into the switch's skid registers met
# hold in the flow (worst +4.9 ps after the ECO) and missed it by 18.8 ps
# at sign-off's FF corner (139 endpoints). A second minimum delay on the
# core and AXI inputs, 5 ps before the register nearest the FF mean
# arrival, times them as sign-off does with 5 ps to spare, in the flow
# alone; it adds to the constraints' own.
#
# Held first in the ECO alone, the repair added 4,569 hold buffers on the
# routed layout of run route-top-6, most of them at the core pins, and the
# incremental route left 41 to 48 markers at the north edge over three
# rounds ("more nets than tracks"). The route stage now holds them too,
# so that the full detailed route places their wires.
# In the shift mode the clk domain's scan inputs and scan_en take the same
# budget, and three scan inputs into the lockup latches ahead of bank 0
# missed hold by up to 4.9 ps at sign-off's FF corner (run route-top-7),
# so they are held the same way.
proc hold_inputs_at_fast_reference {mode inputs} {
  set_mode $mode
  set fast_latency [dict get [::clock_arrival::sinks clk] ${mode}_fast]
  set fast_mean    [::clock_arrival::mean $fast_latency]
  set reference    {}
  set nearest      {}
  dict for {pin latency} $fast_latency {
    set gap [expr {abs($latency - $fast_mean)}]
    if {$nearest eq {} || $gap < $nearest} {
      set nearest   $gap
      set reference $pin
    }
  }
  puts "port_hold: [llength $inputs] inputs of mode $mode held 5 ps before [get_full_name $reference] for hold"
  set_input_delay -clock clk -reference_pin $reference -min -5 -add_delay $inputs
}

hold_inputs_at_fast_reference func [get_ports -filter "direction == input" {core* axi_*}]
set clk_scan_inputs [get_ports scan_en]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
}
hold_inputs_at_fast_reference shift $clk_scan_inputs
set_mode func
