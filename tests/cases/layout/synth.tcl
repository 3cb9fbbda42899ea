# Synthesis of the layout case (yosys -c)
yosys -import

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work $::env(CASE_WORK)
set logic {}
foreach group {SIMPLE INVBUF AO OA} {
  set packed [glob $lib/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
  set plain $work/[file rootname [file tail $packed]]
  exec gzip -dc $packed > $plain
  lappend logic $plain
}
set registers $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach file [concat $logic [list $registers $lib/fakeram7_256x32.lib $lib/fakeregfile_64x64.lib]] {
  read_liberty -lib $file
}
read_verilog [file dirname [info script]]/small.v
synth -top rme -flatten
dfflibmap -liberty $registers -dont_use *DFFHQx4*
set arguments {}
foreach file $logic {
  lappend arguments -liberty $file
}
abc {*}$arguments -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
write_verilog -noattr -noexpr $work/small_netlist.v
