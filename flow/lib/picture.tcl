set block $::env(BLOCK)
set stage $::env(STAGE)
set scale [expr {[info exists ::env(PIXELS_PER_UM)] ? $::env(PIXELS_PER_UM) : 4.0}]
read_db build/$block/$stage.odb

set db_block [ord::get_db_block]
set units [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]
set width [expr {int(ceil([$die dx] / double($units) * $scale))}]
set height [expr {int(ceil([$die dy] / double($units) * $scale))}]
set pixels [lrepeat [expr {$width * $height}] {255 255 255}]

proc fill {x1 y1 x2 y2 color} {
  global pixels width height scale units
  set left [expr {max(0, int($x1 / double($units) * $scale))}]
  set right [expr {min($width - 1, max($left, int($x2 / double($units) * $scale - 0.5)))}]
  set bottom [expr {max(0, int($y1 / double($units) * $scale))}]
  set top [expr {min($height - 1, max($bottom, int($y2 / double($units) * $scale - 0.5)))}]
  for {set y $bottom} {$y <= $top} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $left} {$x <= $right} {incr x} {
      lset pixels [expr {$row + $x}] $color
    }
  }
}

# rows, macros, flops, spares and other cells
foreach row [$db_block getRows] {
  set box [$row getBBox]
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] {244 244 244}
}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] {70 70 70}
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set color {220 30 30}
  } elseif {[string match SDF* $name]} {
    set color {90 120 200}
  } else {
    set color {175 175 175}
  }
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

# macro pin edges
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] {255 150 40}
  }
}

foreach bterm [$db_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {int(0.4 * $units)}]
    fill [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] {0 0 0}
  }
}

# png by hand, since the gui cannot write images on this machine
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
for {set y 0} {$y < $height} {incr y} {
  append raw \x00
  foreach pixel [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
    append raw [binary format ccc {*}$pixel]
  }
}
set handle [open build/$block/$stage.png wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $handle [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [chunk IEND ""]
close $handle
puts "picture build/$block/$stage.png ${width}x$height"
