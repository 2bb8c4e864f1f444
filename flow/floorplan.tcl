set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# FUSE KEEP-OUT
# A square of 8% of the outline in the north-east corner, kept free of cells and of metal up to TopMetal1.

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout_side [expr {sqrt(0.08 * $die_width * $die_height)}]
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2

# The supply rails stop at the keep-out's edge, so its corner is moved out onto a 10 nm grid
set x1 [expr {($x1 / 10) * 10}]
set y1 [expr {($y1 / 10) * 10}]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}
puts "Keep-out [format %.2f $keepout_side] um square at [format {%.2f %.2f} {*}[lrange $keepout 0 1]]"

# SCAN FLOPS
# The kit's scan flop has two more pins than the plain one, so each register is rebuilt under its own name.

set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to [$scan_master getName]"
