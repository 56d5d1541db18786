# Gate copies of runs built before the tree stage named their output nets apart from the copies: a net that
# shares its name with an instance makes the written netlist illegal Verilog. Renames such nets as the tree
# stage now names them, and stops on any other clash.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set renamed 0
set other {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {![regexp {^clkgate_clone_[0-9]+$} $name]} {
    lappend other $name
    continue
  }
  if {![$net rename ${name}_gclk]} { error "cannot rename $name" }
  incr renamed
}
if {[llength $other]} { error "nets named like an instance: [lrange $other 0 9]" }
puts "renamed $renamed gate copy nets"
write_db $::env(OUT_DB)
