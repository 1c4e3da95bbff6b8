# ============================================================================
# check_mutate.tcl : broken copies of a database for the check self-test
# ============================================================================
#
# MUTATION=name SOURCE_DB=in.odb BAD_DB=out.odb openroad -exit -no_splash scripts/check_mutate.tcl

set mutation $::env(MUTATION)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc port_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Replace a port's shapes by one box
proc move_port {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

proc scan_port {direction bit} {
  return [[ord::get_db_block] findBTerm "scan_$direction\[$bit\]"]
}

proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Stitch the scan flops, in name order, into chains of the given sizes
proc stitch {sizes} {
  set block [ord::get_db_block]
  set flops [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]]
  set next 0
  set chain 0
  foreach size $sizes {
    set net [net_of_port [scan_port in $chain]]
    foreach name [lrange $flops $next [expr {$next + $size - 1}]] {
      set flop [$block findInst $name]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [output_net $flop]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        [$flop findITerm QN] connect $net
      }
    }
    incr next $size
    set out [scan_port out $chain]
    $out disconnect
    $out connect $net
    incr chain
  }
  return [llength $flops]
}

proc flop_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Mutations
# ----------------------------------------------------------------------------

switch $mutation {
  rotate {
    set bank [lindex [macros_of fakeram7_256x32] 0]
    $bank setPlacementStatus PLACED
    $bank setOrient R0
    $bank setPlacementStatus FIRM
    puts "mutate: [$bank getName] turned to R0"
  }
  overlap {
    lassign [macros_of fakeregfile_64x64] a0 d1 d2
    lassign [$d2 getLocation] x y
    $d2 setPlacementStatus PLACED
    $d2 setLocation [expr {$x - $dbu}] $y
    puts "mutate: [$d2 getName] moved 1 um west onto [$d1 getName] and left unfixed"
  }
  halo -
  halo-movable {
    # Movable cells are judged only once legal
    if {$mutation eq "halo-movable"} {
      detailed_placement
    }
    set bank [lindex [macros_of fakeram7_256x32] 3]
    set box  [$bank getBBox]
    set kind [expr {$mutation eq "halo" ? {CORE_WELLTAP LOCKED} : {CORE PLACED}}]
    foreach inst [$block getInsts] {
      if {[list [[$inst getMaster] getType] [$inst getPlacementStatus]] eq $kind} {
        break
      }
    }

    # The first site east of the bank, on a row a few microns up its side
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      if {$y > [$box yMin] + 2 * $dbu} {
        break
      }
    }
    set site [[$row getSite] getWidth]
    set x [expr {$x + (([$box xMax] - $x + $site - 1) / $site) * $site}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "mutate: [$inst getName] moved next to [$bank getName]"
  }
  pin-south {
    lassign [port_box [$block findBTerm wr_valid]] layer x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    move_port wr_valid $layer $x0 0 $x1 $height
    puts "mutate: wr_valid moved to the south edge"
  }
  pin-swap {
    set first  [port_box [$block findBTerm wr_valid]]
    set second [port_box [$block findBTerm result_valid]]
    move_port wr_valid {*}$second
    move_port result_valid {*}$first
    puts "mutate: wr_valid and result_valid swapped"
  }
  layer {
    lassign [port_box [$block findBTerm wr_valid]] layer x0 y0 x1 y1
    set bterm [$block findBTerm wr_valid]
    set bpin  [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M7] $x0 $y0 [expr {$x0 + 80}] $y1
    $bpin setPlacementStatus PLACED
    puts "mutate: wr_valid given a shape on M7"
  }
  wire-m6 -
  wire-m7 {
    set net [[$block findBTerm wr_valid] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint [expr {100 * $dbu}] [expr {20 * $dbu}]
    $encoder addPoint [expr {110 * $dbu}] [expr {20 * $dbu}]
    if {$mutation eq "wire-m7"} {
      $encoder newPath [$tech findLayer M7] ROUTED
      $encoder addPoint [expr {100 * $dbu}] [expr {21 * $dbu}]
      $encoder addPoint [expr {100 * $dbu}] [expr {30 * $dbu}]
    }
    $encoder end
    puts "mutate: [$net getName] given a wire up to [string range $mutation end-1 end]"
  }
  strap-m7 {
    set net [$block findNet VDD]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M7] [expr {100 * $dbu}] [expr {2 * $dbu}] \
      [expr {101 * $dbu}] [expr {40 * $dbu}] STRIPE
    puts "mutate: VDD given a strap on M7"
  }
  non-scan {
    foreach flop [$block getInsts] {
      if {[string match SDFHx1* [[$flop getMaster] getName]]} {
        break
      }
    }
    set name   [$flop getName]
    set master [$db findMaster [regsub {^SDFHx1} [[$flop getMaster] getName] DFFHQNx1]]
    set plain  [odb::dbInst_create $block $master ${name}_plain]
    foreach pin {D CLK QN} {
      set net [[$flop findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
      }
    }
    lassign [$flop getLocation] x y
    $plain setLocation $x $y
    $plain setPlacementStatus PLACED
    odb::dbInst_destroy $flop
    puts "mutate: $name replaced by [$master getName]"
  }
  thin {
    set removed 0
    set index 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      if {[incr index] % 4 == 0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "mutate: $removed logic cells removed"
  }
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "mutate: $swapped cells moved to SLVT"
  }
  stitch-balanced {
    set flops  [flop_count]
    set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
    set sizes  {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend sizes [expr {($flops + $chain) / $chains}]
    }
    stitch $sizes
    puts "mutate: $flops flops stitched into chains of [join $sizes /]"
  }
  stitch-one {
    set flops [flop_count]
    set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
    stitch [concat [list $flops] [lrepeat [expr {$chains - 1}] 0]]
    puts "mutate: $flops flops stitched into one chain"
  }
  none {
    puts "mutate: copy unchanged"
  }
  default {
    error "mutate: no mutation $mutation"
  }
}

write_db $::env(BAD_DB)
