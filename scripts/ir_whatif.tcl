# ----------------------------------------------------------------------
# ir_whatif.tcl
# Static drop of one rail for a trial bump list
# ----------------------------------------------------------------------

# openroad -exit -threads 2 scripts/ir_whatif.tcl with
#   IR_DB      routed tile database
#   IR_POWER   instance powers, one "name watts" line each
#   IR_BUMPS   bump list in the form of the pdn stage's bumps.csv
#   IR_NET     VDD or VSS
#   IR_OUTPUT  voltage map written here
# The powers of a sign-off drop check serve, so that the trial differs
# from sign-off in its bumps alone. M8 and M9 take 0.401 ohm a square.

set net_name $::env(IR_NET)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Sheet and cut resistances
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance powers
set watts [dict create]
set handle [open $::env(IR_POWER)]
while {[gets $handle line] >= 0} {
  dict set watts [lindex $line 0] [lindex $line 1]
}
close $handle
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr powered
  }
}
if {$powered < [dict size $watts] * 0.95} {
  error "only $powered of [dict size $watts] instances with a power are in the database"
}

# The solver feeds a net at its pins, so the rail's pins become plain
# wires and a new pin holds the feed points
set net [$block findNet $net_name]
set straps {}
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set wires [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wires [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]

# Feed points at 2 um steps on every strap of the rail under a 16 um pad
set m9     [$tech findLayer M9]
set half   [expr {8 * $dbu}]
set square [expr {$dbu * 8 / 10}]
set points 0
set handle [open $::env(IR_BUMPS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] bump_net x y
  if {$bump_net ne $net_name} {
    continue
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 < $x - $half || $x1 > $x + $half} {
      continue
    }
    set strap_x [expr {($x0 + $x1) / 2}]
    foreach step {-7 -5 -3 -1 1 3 5 7} {
      set point_y [expr {$y + $step * $dbu}]
      if {$point_y > $y0 && $point_y < $y1} {
        odb::dbBox_create $feed $m9 [expr {$strap_x - $square}] [expr {$point_y - $square}] \
          [expr {$strap_x + $square}] [expr {$point_y + $square}]
        incr points
      }
    }
  }
}
close $handle
if {$points == 0} {
  error "no feed point for $net_name"
}
puts "$net_name: $powered instances with a power, $points feed points"
$feed setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUTPUT)
