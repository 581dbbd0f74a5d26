# ---------------------------------------------------------------
# scan.tcl  Plain flip-flops replaced by scan flip-flops
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/2_power.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ===============================================================
# Swap
# ===============================================================

# Each DFFHQNx<n> becomes SDFHx<n> (and DFFLQN SDFL) with the same name,
# clock, data, output and placement group, and SE joins the scan_en port.
# Until the chains are stitched by location after placement, SI takes the
# flop's own QN, so the placeholder adds neither a wire nor a cell.
# Flip-flops with an asynchronous set or reset have no scan twin in the kit
# and stay.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set name   [$inst getName]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

global_connect

puts "scan: $swapped flip-flops swapped to scan flip-flops"
foreach master [lsort -unique $kept] {
  puts "scan: [llength [lsearch -all -exact $kept $master]] $master kept (no scan twin)"
}

write_db $::env(RESULTS)/3_scan.odb
