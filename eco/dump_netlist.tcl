# Netlist dump for the patch

# Write every instance pin and port with its net, one line each
# Lines: "inst NAME MASTER", "pin PIN DIRECTION NET" under it, "port NAME DIRECTION NET".
# The input is a database, or a netlist read with DUMP_LEFS and linked as DUMP_TOP.
if {[string match *.odb $::env(DUMP_INPUT)]} {
  read_db $::env(DUMP_INPUT)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DUMP_INPUT)
  link_design $::env(DUMP_TOP)
}
set block [ord::get_db_block]
set channel [open $::env(DUMP_OUTPUT) w]
foreach term [$block getBTerms] {
  set net [$term getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $channel "port [$term getName] [$term getIoType] $net_name"
}
set count 0
foreach inst [$block getInsts] {
  puts $channel "inst [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $channel "pin [$mterm getName] [$mterm getIoType] $net_name"
  }
  incr count
}
close $channel
puts "dump_netlist.tcl: $count instances from $::env(DUMP_INPUT) into $::env(DUMP_OUTPUT)"
