# Global placement, timing-driven, then the scan chains stitched by location and the spare
# islands

source [file join [file dirname [info script]] common.tcl]

# Units that the level's settings keep inside a box of their own, so that the placer does not
# pull one apart between its consumers at opposite ends of the die
if {[info exists unit_regions]} {
  dict for {pattern box} $unit_regions {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block region_[string map {. _ * {}} $pattern]]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region [$region getName]]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "no instance matches the region's pattern $pattern"
    }
    puts [format "region for %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $pattern $members $x0 $y0 $x1 $y1]
  }
}

# The chains are stitched on the timing-driven placement itself, so that the order fits where
# the flops stand, and the scan wires pull on no flop
global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl

source $flow_dir/spares.tcl

check_supplies
check_constraints
write_stage
