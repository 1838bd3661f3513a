read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set master [[ord::get_db] findMaster $::env(BLOCK)]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
proc box {shape} {
  return "([um [$shape xMin]], [um [$shape yMin]]) to ([um [$shape xMax]], [um [$shape yMax]])"
}

puts "readback: $::env(BLOCK) [$master getType], size [um [$master getWidth]] x [um [$master getHeight]] um"

# outline on the overlap layer, and the corner that it leaves out
set area 0
set x1 [$master getWidth]
set y1 [$master getHeight]
set corner_x $x1
set corner_y $y1
foreach shape [$master getObstructions] {
  if {[[$shape getTechLayer] getType] ne "OVERLAP"} {
    continue
  }
  puts "readback: outline rectangle [box $shape]"
  set area [expr {$area + double([$shape getDX]) * [$shape getDY]}]
  if {[$shape xMax] < $x1} {
    set corner_x [$shape xMax]
  }
  if {[$shape yMax] < $y1} {
    set corner_y [$shape yMax]
  }
}
puts "readback: outline area [format %.0f [expr {$area / $dbu / $dbu}]] um2 of\
  [format %.0f [expr {double($x1) * $y1 / $dbu / $dbu}]] um2, free corner from ([um $corner_x], [um $corner_y])"

# obstructions and pins, and what of them reaches into the free corner
proc inside {shape} {
  expr {[$shape xMax] > $::corner_x && [$shape yMax] > $::corner_y}
}
set layers {}
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  if {[[$shape getTechLayer] getType] eq "OVERLAP"} {
    continue
  }
  dict incr layers $layer
  if {[inside $shape]} {
    puts "readback: obstruction on $layer in the free corner, [box $shape]"
  }
}
dict for {layer count} $layers {
  puts "readback: $count obstructions on $layer"
}
set pins 0
set shapes 0
foreach term [$master getMTerms] {
  incr pins
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      incr shapes
      if {[inside $shape]} {
        puts "readback: pin [$term getName] in the free corner, [box $shape]"
      }
    }
  }
}
puts "readback: $pins pins with $shapes shapes"
