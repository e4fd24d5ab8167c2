read_db $::env(EQUIV_DB)

# ports that the reference leaves out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach port $::env(EQUIV_REMOVE_PORTS) {
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

write_verilog $::env(EQUIV_NETLIST)
