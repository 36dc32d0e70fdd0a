# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops first, so that no new instance is visited
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend flops $inst
  }
}

# Replace each flop by its scan twin under the same name and nets.
# SE and SI both take scan_en until the chains are stitched, so that no input floats.
set swapped 0
set missing {}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    continue
  }
  if {![regsub {^DFF([HL])QN(x[0-9]+)_} $master {SDF\1\2_} twin] || [$db findMaster $twin] eq "NULL"} {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}

if {[llength $missing] > 0} {
  error "no scan twin for [llength $missing] registers: [lrange $missing 0 9]"
}
puts "Swapped $swapped flops for scan flops"
