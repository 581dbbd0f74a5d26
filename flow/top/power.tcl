# ---------------------------------------------------------------
# power.tcl  Top power grid, M1 to the M9 mesh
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

# M5 and M6 straps serve the strips and the hub and stop at the
# partitions, whose abstracts close M1 to M6. M7 runs over the whole die,
# and M8 and M9 stand for the bump array above the block.
# M8 and M9 carry no signal, and each rail has a strap on them every
# 12.5 um: with one every 25 um on M8 and every 50 um on M9, the
# partitions' supply pins read 28.5 mV of static drop where the strip's
# cells beside them read 3 to 5 mV (run route-top-5), most of it along
# those two layers (0.4 ohm a square, 2 um at most wide). pdngen takes no
# pitch under 6.4 um for this pair of straps, and 12.5 um is the least
# above it that divides the bumps' 50 um, so every bump still lands on
# its straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 10.0

# pdngen's default V6 and V8 arrays break the kit's cut spacing, so their
# cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ===============================================================
# Partitions
# ===============================================================

# Each partition's supply pins are its M6 straps, reached from the M7
# straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells l2c_bank \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ===============================================================
# Hub memories
# ===============================================================

# The memories' M4 supply pins take their own M5 straps, one of each rail
# every 2.16 um, joined to the core grid's M6 straps. Fed only by the core
# grid's 120 nm M5 straps every 5.4 um, the writeback buffer's register
# files read 24 mV of static drop, where the cells beside them read 12 to
# 14 mV (run route-top-7).
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.36
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# The rails reach the die edge, and pdngen makes their ends part of the
# supply pins. The pins are drawn again from the M9 straps alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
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

# ===============================================================
# Signal pins clear of the straps
# ===============================================================

source $::env(FLOW_DIR)/top/pins.tcl

# Every strap, rail and supply pin joined
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power: $net grid is not connected"
  }
}

write_db $::env(RESULTS)/2_power.odb
