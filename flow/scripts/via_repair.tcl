# V1 CORNER REPAIR
# The kit's technology LEF gives V1 an 18 nm spacing, but the design rules ask
# 23 nm corner to corner (V1.S.2), so the router can put a via on a pin's M1
# 18 to 23 nm from a V1 inside the cell. Before the ECO's route, each such net
# is routed again with a V1 blockage over the cell's cut, grown so that 18 nm
# from the blockage is 23 nm from the cut. After the route, any new one is
# repaired the same way in a pass of its own, and the blockages are removed.
set v1_rule 0.023
set v1_spacing 0.018
set v1_blockages {}

proc v1_transform { inst box } {
  lassign $box x0 y0 x1 y1
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0   { set box [list $x0 $y0 $x1 $y1] }
    MX   { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MY   { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    R180 { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    default { error "[$inst getName] has orientation [$inst getOrient]" }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
}

proc v1_cell_shapes { block layer bin } {
  set masters {}
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $masters $name] } {
      set list {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geom [$mpin getGeometry] {
            if { [$geom getTechLayer] eq $layer } {
              lappend list [list [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]
            }
          }
        }
      }
      foreach geom [$master getObstructions] {
        if { [$geom getTechLayer] eq $layer } {
          lappend list [list [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]
        }
      }
      dict set masters $name $list
    }
    foreach box [dict get $masters $name] {
      set box [v1_transform $inst $box]
      set key "[expr {[lindex $box 0] / $bin}] [expr {[lindex $box 1] / $bin}]"
      dict lappend shapes $key [list [$inst getName] {*}$box]
    }
  }
  return $shapes
}

# Router V1 cuts at a corner distance under the rule from a cell's V1.
proc v1_corner_pairs { block layer shapes bin limit } {
  set pairs {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
      } elseif { $op == $odb::dbWireDecoder_VIA } {
        set via [$decoder getVia]
      } else {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach box [$via getBoxes] {
        if { [$box getTechLayer] ne $layer } {
          continue
        }
        set x0 [expr {$x + [$box xMin]}]
        set y0 [expr {$y + [$box yMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set y1 [expr {$y + [$box yMax]}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$x0 / $bin + $dx}] [expr {$y0 / $bin + $dy}]"
            if { ![dict exists $shapes $key] } {
              continue
            }
            foreach shape [dict get $shapes $key] {
              lassign $shape inst sx0 sy0 sx1 sy1
              set gap_x [expr {max(0, $x0 - $sx1, $sx0 - $x1)}]
              set gap_y [expr {max(0, $y0 - $sy1, $sy0 - $y1)}]
              if { $gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $limit } {
                lappend pairs [list $net $inst $sx0 $sy0 $sx1 $sy1 [list $x0 $y0 $x1 $y1]]
              }
            }
          }
        }
      }
    }
  }
  return $pairs
}

proc v1_block_pairs { block layer pairs } {
  global v1_rule v1_spacing v1_blockages
  set grow [expr {round(($v1_rule - $v1_spacing) * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach pair $pairs {
    lassign $pair net inst x0 y0 x1 y1 cut
    puts "v1 repair: [$net getName] cut $cut near $inst"
    dict set nets [$net getName] $net
    lappend v1_blockages [odb::dbObstruction_create $block $layer \
      [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  return $nets
}

# Nets to route again, with their blockages placed.
proc v1_guard { } {
  global v1_rule v1_shapes
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set v1_shapes [v1_cell_shapes $block $layer $bin]
  set pairs [v1_corner_pairs $block $layer $v1_shapes $bin [expr {$v1_rule * $dbu}]]
  puts "v1 repair: [llength $pairs] router cuts under $v1_rule um from a cell's V1 before the route"
  return [v1_block_pairs $block $layer $pairs]
}

proc v1_repair { level drc_report passes } {
  global v1_rule v1_blockages
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set shapes [v1_cell_shapes $block $layer $bin]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set pairs [v1_corner_pairs $block $layer $shapes $bin [expr {$v1_rule * $dbu}]]
    puts "v1 repair: after route [expr {$pass - 1}], [llength $pairs] router cuts under $v1_rule um from a cell's V1"
    if { [llength $pairs] == 0 } {
      break
    }
    if { $pass == $passes } {
      error "$level keeps [llength $pairs] V1 cuts under $v1_rule um from a cell's V1 after [expr {$passes - 1}] repairs"
    }
    dict for {name net} [v1_block_pairs $block $layer $pairs] {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $drc_report -verbose 1
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    if { $violations > 0 } {
      error "$level has $violations routing violations after V1 repair pass $pass"
    }
  }
  foreach blockage $v1_blockages {
    odb::dbObstruction_destroy $blockage
  }
  set v1_blockages {}
}
