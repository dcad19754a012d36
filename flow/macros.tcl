set db [ord::get_db]
set halo $::env(MACRO_HALO)
# Macros that stand back to back keep this gap, since their edge metal on M1 to M4 breaks the
# spacing rules when they abut.
set gap $::env(MACRO_GAP)

proc find_macros_by {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc only_macro {master_name pattern} {
  set found [find_macros_by $master_name $pattern]
  if {[llength $found] != 1} {
    error "macros: $master_name matching '$pattern' gives [llength $found] instances, expected one"
  }
  return [lindex $found 0]
}

# A channel holds, for the two macros that face each other across it, five hold buffers on
# every input and a capture register on every output, filled to CHANNEL_FILL, plus two halos.
proc channel_width {master_name} {
  global db dbu halo site_width
  set master [$db findMaster $master_name]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  set buffer [$db findMaster $::env(HOLD_BUFFER_CELL)]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set register [$db findMaster SDFHx1_ASAP7_75t_R]
  set register_width [expr {double([$register getWidth]) / $dbu + 2 * $site_width}]
  set register_area [expr {$register_width * [$register getHeight] / $dbu}]
  set needed [expr {2 * ($::env(HOLD_BUFFERS_PER_INPUT) * $inputs * $buffer_area + $outputs * $register_area)}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set width [expr {$needed / ($height * $::env(CHANNEL_FILL)) + 2 * $halo}]
  return [expr {ceil($width / $site_width) * $site_width}]
}

proc master_size {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro pins sit on M4 tracks when the origin is on the M4 pitch, so y snaps to it and x to the site.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitchY]) / $dbu}]

proc put_macro {name x y orientation} {
  global site_width m4_pitch
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts "macro $name [um $x] [um $y] $orientation"
  return $x
}

set a_master fakeram_256x128
set b_master fakeram7_128x64
set w_master fakeram7_256x32
lassign [master_size $a_master] a_width a_height
lassign [master_size $b_master] b_width b_height
lassign [master_size $w_master] w_width w_height

# A banks: two facing pairs against the top edge, left half
set a_banks [find_macros_by $a_master $::env(A_BANK_PATTERN)]
if {[llength $a_banks] != 4} {
  error "macros: [llength $a_banks] A banks found, expected 4"
}
set a_channel [channel_width $a_master]
set a_y [expr {$margin + $core_height - $a_height}]
set x $margin
foreach {left right} $a_banks {
  set left_x [put_macro $left $x $a_y MY]
  set right_x [put_macro $right [expr {$left_x + $a_width + $a_channel}] $a_y R0]
  set x [expr {$right_x + $a_width + $gap}]
}
set a_right [expr {$x - $gap}]
set a_bottom $a_y

# B banks: four column pairs of two rows along the bottom edge; bank pair p faces itself across a channel
set b_banks [find_macros_by $b_master $::env(B_BANK_PATTERN)]
if {[llength $b_banks] != 16} {
  error "macros: [llength $b_banks] B banks found, expected 16"
}
set b_channel [channel_width $b_master]
set x $margin
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 2} {incr row} {
    set pair [expr {2 * $column + $row}]
    set y [expr {$margin + $row * ($b_height + $gap)}]
    set left_x [put_macro [lindex $b_banks [expr {2 * $pair}]] $x $y MY]
    set right_x [put_macro [lindex $b_banks [expr {2 * $pair + 1}]] [expr {$left_x + $b_width + $b_channel}] $y R0]
  }
  set x [expr {$right_x + $b_width + $gap}]
}
set b_right [expr {$x - $gap}]
set b_top [expr {$margin + 2 * $b_height + $gap}]

# norm and size memories, edge memory and gather map beside the inside corner, below the merge band
set w_channel [channel_width $w_master]
set norm_memories [find_macros_by $w_master $::env(NORM_MEM_PATTERN)]
if {[llength $norm_memories] != 2} {
  error "macros: [llength $norm_memories] norm and size memories found, expected 2"
}
set w_order [concat $norm_memories [list \
  [only_macro $w_master $::env(EDGE_MEM_PATTERN)] \
  [only_macro $w_master $::env(GATHER_MEM_PATTERN)]]]
set w_y [expr {$notch_y - $::env(MERGE_BAND) - $w_height}]
set x [expr {$b_right + $w_channel}]
foreach {left right} $w_order {
  set left_x [put_macro $left $x $w_y MY]
  set right_x [put_macro $right [expr {$left_x + $w_width + $w_channel}] $w_y R0]
  set x [expr {$right_x + $w_width + $gap}]
}
set w_right [expr {$x - $gap}]

puts "channels: A [um $a_channel] B [um $b_channel] W [um $w_channel] um"
puts "blocks: A to x [um $a_right] from y [um $a_bottom], B to x [um $b_right] y [um $b_top], W to x [um $w_right]"
if {$b_right > $margin + $core_width || $w_right > $margin + $core_width || $a_right > $notch_x} {
  error "macros: the macro blocks do not fit the outline"
}
if {$b_top > $a_bottom} {
  error "macros: A and B banks overlap"
}
