# TIE CELLS
# The floorplan gives every tied pin a tie cell of its own, one for each
# register without a reset. Once the loads are placed, the tied pins of each
# region are taken again in bands, nearest first, and every run of up to eight
# pins within a short reach shares one tie cell: eight is the kit's fanout
# limit. Ties that drive a port keep their own cell. The shared cells and nets
# are kept from later repair, which would put buffers behind them.
set ::tie_band 40.0
set ::tie_reach 100.0
set ::tie_fanout 8

proc share_ties { master_name pin_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set band [ord::microns_to_dbu $::tie_band]
  set reach [ord::microns_to_dbu $::tie_reach]

  # LOADS BY REGION
  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master } {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] == $inst } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set group [[$iterm getInst] getGroup]
        set key [expr {$group == "NULL" ? "" : [$group getName]}]
        dict lappend loads $key [list [expr {$x / $band}] $y $x $iterm]
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  # ONE TIE A RUN OF LOADS
  set created 0
  set index 0
  dict for { key entries } $loads {
    set group [expr {$key == "" ? "NULL" : [$block findGroup $key]}]
    set order {}
    foreach entry $entries {
      lassign $entry column y x iterm
      # Alternate bands run upward and downward, so that neighbours stay close.
      lappend order [list $column [expr {$column % 2 ? -$y : $y}] $x $y $iterm]
    }
    # lsort keeps the order of equal keys: by band, then along it.
    set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
    set run {}
    foreach entry [concat $order [list {}]] {
      if { [llength $run] > 0 } {
        lassign [lindex $run 0] first_column first_key first_x first_y
        set full [expr {[llength $run] == $::tie_fanout}]
        set far [expr {$entry == {} || abs([lindex $entry 2] - $first_x) + abs([lindex $entry 3] - $first_y) > $reach}]
        if { $full || $far } {
          set xs {}
          set ys {}
          foreach member $run {
            lappend xs [lindex $member 2]
            lappend ys [lindex $member 3]
          }
          set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
          set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
          set name "tie_${master_name}_$index"
          set tie [odb::dbInst_create $block $master $name]
          set net [odb::dbNet_create $block "${name}_net"]
          [$tie findITerm $pin_name] connect $net
          foreach member $run {
            [lindex $member 4] connect $net
          }
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          $tie setDoNotTouch 1
          $net setDoNotTouch 1
          if { $group != "NULL" } {
            $group addInst $tie
          }
          incr index
          incr created
          set run {}
        }
      }
      if { $entry != {} } {
        lappend run $entry
      }
    }
  }
  puts [format "Tie cells %s: %d removed, %d placed" $master_name $removed $created]
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO
global_connect
