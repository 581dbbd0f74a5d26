# ---------------------------------------------------------------
# power.tcl  Bank partition power grid, M1 to M6
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/1_floorplan.odb

# ===============================================================
# Supply nets
# ===============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Core grid
# ===============================================================

# The M6 straps are the partition's supply pins. The top reaches them
# from its M7 straps, so nothing is drawn above M6 here.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===============================================================
# Macro grid
# ===============================================================

# The memories' supply pins are M4 bars across their full width. The core
# grid's M5 straps run over them and drop vias onto every bar.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsort -unique $memories] -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# The rails reach the die edge, and pdngen makes their ends part of the
# supply pins. The pins are drawn again from the M6 straps alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# Every strap, rail and supply pin joined
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power: $net grid is not connected"
  }
}

# ===============================================================
# Pins
# ===============================================================

# Core-side links face the switch in the north strip, hub-side links face
# the south strip. Pins are kept 0.1 um clear of every M5 strap, because a
# pin beside a strap leaves the router no access to it.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set excludes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x1 [format %.3f [expr {[$box xMin] / $dbu - 0.1}]]
      set x2 [format %.3f [expr {[$box xMax] / $dbu + 0.1}]]
      lappend excludes -exclude top:$x1-$x2 -exclude bottom:$x1-$x2
    }
  }
}

set north_ports {}
set south_ports {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {$name eq "clk"} {
    continue
  }
  if {[string match up_* $name] || [string match dn_* $name]} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}

set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 \
  -exclude left:* -exclude right:* {*}$excludes

write_db $::env(RESULTS)/2_power.odb
