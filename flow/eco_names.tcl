# Nets that share a name with an instance stop netlist readers that keep one
# namespace for both, so each such net takes the suffix _net. Only names change.

set layout $::env(ECO_LAYOUT)
read_db $layout/final.odb
set block [[[ord::get_db] getChip] getBlock]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "eco_names: $renamed nets renamed"

write_db $layout/final.odb
write_def $layout/final.def
