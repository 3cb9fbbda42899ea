# Plants one floorplan fault in a copy of a placed database: ODB, FAULT, OUT

read_db $::env(ODB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  macro_orientation {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "Fault: [$inst getName] turned to R180"
        break
      }
    }
  }
  pin_side {
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    place_pin -pin_name h0_req_valid -layer M4 -pin_size {0.072 0.024} -force_to_die_boundary \
      -location [list [expr {double([$die xMax]) / $units}] [expr {0.75 * [$die yMax] / $units}]]
    puts "Fault: h0_req_valid moved to the east edge"
  }
  scan_clock {
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    place_pin -pin_name clk_scan -layer M5 -pin_size {0.024 0.072} -force_to_die_boundary \
      -location [list [expr {0.3 * [$die xMax] / $units}] [expr {double([$die yMin]) / $units}]]
    puts "Fault: clk_scan moved 30% along the south edge"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT)
