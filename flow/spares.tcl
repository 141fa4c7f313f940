# Spare cells

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global here.
global segments row_height cluster_width cluster_rows full_bins bin samples nearest clusters core_xl site_width fixed

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Each entry is a kind, its master and its row in the cluster, whose three
# rows of about 2.2 um keep every kind within 1.3 um of the cluster's
# middle. The logic gates are LVT, so that a fix is as fast as the logic
# around it. Both flops are the design's RVT scan master, so that a fix can
# put a new state bit into a chain by metal alone.
set contents {
  sdff  SDFHx1_ASAP7_75t_R   0
  xor2  XOR2x1_ASAP7_75t_L   0
  low   TIELOx1_ASAP7_75t_L  0
  sdff  SDFHx1_ASAP7_75t_R   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L   2
  or2   OR2x2_ASAP7_75t_L    2
}
set cluster_rows 3

# Width of the cluster's widest row
set row_width {0 0 0}
foreach {kind master_name row} $contents {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]

# Settings
# Clusters are spaced for a reach under the plan's. The margin covers the
# row sampling (1.08 um) and a kind's offset from its cluster's middle
# (1.4 um at most). The focus margin also covers the focus registers'
# moves in legalization, which comes after this stage.
set reach [expr {round(($::env(SPARE_REACH) - $::env(SPARE_PLACE_MARGIN)) * $dbu)}]
set focus_reach [expr {round(($::env(SPARE_FOCUS_REACH) - $::env(SPARE_FOCUS_MARGIN)) * $dbu)}]
set full_density $::env(SPARE_FULL_DENSITY)
set bin [expr {round($::env(SPARE_DENSITY_BIN) * $dbu)}]
set step [expr {round(2.16 * $dbu)}]

# Collect row segments by height
set segments [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}

# Collect the fixed cells and blockages in the rows
# Taps and row ends are fixed, and the spares are placed firm, so the two
# must not overlap.
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  dict for {y pieces} $segments {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend fixed $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Sample the rows
# Every row segment is sampled every 2.16 um at its middle, and each sample
# is a point that a spare must reach.
set samples {}
dict for {y pieces} $segments {
  foreach piece $pieces {
    lassign $piece xl xh
    for {set x [expr {$xl + $step / 2}]} {$x < $xh} {incr x $step} {
      lappend samples $x [expr {$y + $row_height / 2}]
    }
  }
}
set sample_count [expr {[llength $samples] / 2}]

# Measure the placement density by bin
set core [$block getCoreArea]
set core_xl [$core xMin]
set core_yl [$core yMin]
set core_xh [$core xMax]
set core_yh [$core yMax]
set cell_area [dict create]
set row_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {y pieces} $segments {
  foreach piece $pieces {
    lassign $piece xl xh
    for {set x $xl} {$x < $xh} {set x [expr {($x / $bin + 1) * $bin}]} {
      set end [expr {min($xh, ($x / $bin + 1) * $bin)}]
      dict incr row_area [expr {$x / $bin}],[expr {($y + $row_height / 2) / $bin}] [expr {($end - $x) * $row_height}]
    }
  }
}
set full_bins [dict create]
dict for {key area} $row_area {
  if {[dict exists $cell_area $key] && [dict get $cell_area $key] > $full_density * $area} {
    dict set full_bins $key 1
  }
}
puts [format "Spares: %d row samples, %d of %d density bins over %.0f%% full" \
  $sample_count [dict size $full_bins] [dict size $row_area] [expr {100 * $full_density}]]

# Tell whether a cluster fits with its lower left corner at x and y
# Each of its rows must hold the cluster's width clear of fixed cells, and a
# bin that placement has filled is left alone.
proc cluster_fits {x y} {
  global segments row_height cluster_width cluster_rows full_bins bin fixed
  set xh [expr {$x + $cluster_width}]
  for {set row 0} {$row < $cluster_rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    if {[dict exists $full_bins [expr {($x + $cluster_width / 2) / $bin}],[expr {($row_y + $row_height / 2) / $bin}]]} {
      return 0
    }
    if {![dict exists $segments $row_y]} {
      return 0
    }
    set inside 0
    foreach piece [dict get $segments $row_y] {
      lassign $piece piece_xl piece_xh
      if {$x >= $piece_xl && $xh <= $piece_xh} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $fixed $row_y]} {
      foreach span [dict get $fixed $row_y] {
        lassign $span span_xl span_xh
        if {$x < $span_xh && $xh > $span_xl} {
          return 0
        }
      }
    }
  }
  return 1
}

# Find the free site nearest a point
# The cluster's middle row is centred on the sample.
proc nearest_site {px py} {
  global samples row_height cluster_width core_xl site_width
  set best ""
  set best_distance 0
  foreach {x y} $samples {
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set site_x [expr {$core_xl + ($x - $cluster_width / 2 - $core_xl) / $site_width * $site_width}]
    set site_y [expr {$y - $row_height / 2 - $row_height}]
    if {![cluster_fits $site_x $site_y]} continue
    set best [list $site_x $site_y]
    set best_distance $distance
  }
  return $best
}

# Give the middle of a cluster
proc cluster_middle {site} {
  global cluster_width cluster_rows row_height
  lassign $site site_x site_y
  return [list [expr {$site_x + $cluster_width / 2}] [expr {$site_y + $cluster_rows * $row_height / 2}]]
}

# Add a cluster and update each sample's distance to its nearest one
set nearest [lrepeat $sample_count 1000000000]
set clusters {}
proc add_cluster {role site} {
  global samples nearest clusters
  lassign [cluster_middle $site] cx cy
  set index 0
  foreach {x y} $samples {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
  lappend clusters [list $role {*}$site]
}

# Pick the point that covers most of a set
# Candidates are a share of the points themselves, and each counts the
# points within the reach of it.
proc best_cover {points limit candidates} {
  set count [expr {[llength $points] / 2}]
  set stride [expr {max(1, $count / $candidates)}]
  set best {}
  set most -1
  for {set index 0} {$index < $count} {incr index $stride} {
    set cx [lindex $points [expr {2 * $index}]]
    set cy [lindex $points [expr {2 * $index + 1}]]
    set covered 0
    foreach {x y} $points {
      if {abs($x - $cx) + abs($y - $cy) <= $limit} {
        incr covered
      }
    }
    if {$covered > $most} {
      set most $covered
      set best [list $cx $cy]
    }
  }
  return $best
}

# Lay the regular pattern
# A staggered lattice, rows of clusters one reach apart and each row offset
# by a reach, covers the plane with diamonds of the reach, which is the
# sparsest pattern for a Manhattan reach. A point on a macro moves to the
# nearest free site within a reach.
set lattice_row 0
for {set y [expr {$core_yl + $reach / 2}]} {$y < $core_yh} {incr y $reach} {
  set offset [expr {($lattice_row % 2) * $reach}]
  for {set x [expr {$core_xl + $reach / 2 + $offset}]} {$x < $core_xh} {incr x [expr {2 * $reach}]} {
    set site [nearest_site $x $y]
    if {$site eq ""} continue
    lassign [cluster_middle $site] cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} {
      add_cluster b $site
    }
  }
  incr lattice_row
}
set lattice_count [llength $clusters]

# Fill the gaps at the edges and around the macros
# Each round puts a cluster where it reaches most of the samples still out
# of reach.
for {set round 0} {$round < 100} {incr round} {
  set open {}
  set index 0
  foreach {x y} $samples {
    if {[lindex $nearest $index] > $reach} {
      lappend open $x $y
    }
    incr index
  }
  if {[llength $open] == 0} break
  set site [nearest_site {*}[best_cover $open $reach 150]]
  if {$site eq ""} {
    error "spares: no free site for a gap cluster"
  }
  add_cluster g $site
}
set worst [tcl::mathfunc::max {*}$nearest]
if {$worst > $reach} {
  error [format "spares: a row sample is %.1f um from the nearest cluster" [expr {double($worst) / $dbu}]]
}
set gap_count [expr {[llength $clusters] - $lattice_count}]

# Gather the registers most likely to change
set anchors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  foreach pattern $::env(SPARE_FOCUS) {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      lappend anchors [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
}
if {[llength $anchors] == 0} {
  error "spares: no register matches SPARE_FOCUS"
}

# Reach them at the closer focus reach
for {set round 0} {$round < 100} {incr round} {
  set open {}
  foreach {x y} $anchors {
    set best 1000000000
    foreach cluster $clusters {
      lassign [cluster_middle [lrange $cluster 1 2]] cx cy
      set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$best > $focus_reach} {
      lappend open $x $y
    }
  }
  if {[llength $open] == 0} break
  set site [nearest_site {*}[best_cover $open $focus_reach 400]]
  if {$site eq ""} {
    error "spares: no free site for a focus cluster"
  }
  add_cluster f $site
}
if {[llength $open]} {
  error "spares: [expr {[llength $open] / 2}] focus registers out of the focus reach"
}
set focus_count [expr {[llength $clusters] - $lattice_count - $gap_count}]

# Build the clusters
# Every input is tied to the cluster's TIELO and every output is left open.
# The logic cells, the tie and its net are kept from repair. The flops are
# not, because the tree builder stops on a kept flop, and nothing else
# reaches them with their clock pin tied. The cells are placed firm, so that
# legalization moves the cells around them and not the pattern.
set number 0
set created 0
set kept {}
foreach cluster $clusters {
  lassign $cluster role site_x site_y
  set stem [format "eco_spare_%s%03d" $role $number]
  incr number
  set low_net [odb::dbNet_create $block ${stem}_low]
  $low_net setSigType SIGNAL
  set row_x [lrepeat $cluster_rows $site_x]
  set counts [dict create]
  foreach {kind master_name row} $contents {
    set master [$db findMaster $master_name]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${stem}_${kind}_[dict get $counts $kind]]
    set y [expr {$site_y + $row * $row_height}]
    foreach piece [dict get $segments $y] {
      lassign $piece xl xh orient
      if {$site_x >= $xl && $site_x < $xh} {
        $inst setOrient $orient
      }
    }
    $inst setLocation [lindex $row_x $row] $y
    $inst setPlacementStatus FIRM
    lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    if {$kind eq "low"} {
      [$inst findITerm L] connect $low_net
    }
    if {$kind ne "sdff"} {
      lappend kept $inst
    }
    incr created
  }
  $low_net setDoNotTouch 1
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
global_connect

# Report the spares
puts [format "Spares: %d clusters (%d lattice, %d gap, %d focus), %d cells, reach %.1f um, focus reach %.1f um for %d registers" \
  [llength $clusters] $lattice_count $gap_count $focus_count $created \
  [expr {double($reach) / $dbu}] [expr {double($focus_reach) / $dbu}] [expr {[llength $anchors] / 2}]]
orfs_write_db $::env(RESULTS_DIR)/3_3_place_spares.odb
