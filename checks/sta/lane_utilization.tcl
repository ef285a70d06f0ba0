# ------------------------------------------------------------------
# lane_utilization.tcl
# Standard-cell share of the lane's core area
# ------------------------------------------------------------------

# Fill and decap cells (LEF class CORE SPACER) fill the rows after routing
# and are left out. Every other instance counts, including the clock tree,
# hold buffers and antenna diodes. The band is the one that the floorplan
# check holds the placed lane to.

set target    62.0
set tolerance 3.0
set odb_file  $::env(STA_LANE_ODB)

if {![file exists $odb_file]} {
  puts "LANE UTILIZATION FAIL: $odb_file is missing"
  exit 1
}
if {[catch {read_db $odb_file} message]} {
  puts "LANE UTILIZATION FAIL: $odb_file did not load: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "deint_lane"} {
  puts "LANE UTILIZATION FAIL: $odb_file holds no deint_lane block"
  exit 1
}

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set cells     0
set fillers   0
set unplaced  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
set misses {}
if {$core_area <= 0} {
  puts "LANE UTILIZATION FAIL: $odb_file has no core area"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set figures [format "%.2f%% (%.0f to %.0f), %d cells of %.0f um2 in a core of %.0f um2, %d fill cells left out" \
               $utilization [expr {$target - $tolerance}] [expr {$target + $tolerance}] \
               $cells $cell_area $core_area $fillers]
if {$cells == 0} {
  lappend misses "no standard cells"
}
if {$unplaced > 0} {
  lappend misses "$unplaced cells unplaced"
}
if {abs($utilization - $target) > $tolerance} {
  lappend misses [format "utilization %.2f%% outside %.0f%% +-%.0f" $utilization $target $tolerance]
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "LANE UTILIZATION MISS: $miss"
  }
  puts "LANE UTILIZATION FAIL: $figures"
  exit 1
}
puts "LANE UTILIZATION PASS: $figures"
exit 0
