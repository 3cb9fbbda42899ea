# Scan flops in place of plain flops, by odb: scan_replace fails on ASAP7

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer stages (rme_sync registers stage0 to stage2) stay plain flops, so
# that no chain samples or drives them. Reset synchronizer flops have an
# asynchronous reset and no scan twin, so the master filter leaves them out.
set synchronizer {\.stage[0-9](\\?\[[0-9]+\\?\])?(\$|$)}

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master -> suffix]} continue
  set name [$inst getName]
  if {[regexp $synchronizer $name]} {
    lappend kept $name
    continue
  }

  # SDFH has D, SI, SE, CLK and QN: carry over D, CLK and QN, tie SE to scan_en,
  # and leave SI for the stitching after global placement.
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH$suffix for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept plain"
foreach name [lsort $kept] {
  puts "  kept $name"
}
