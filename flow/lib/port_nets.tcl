# each port's net carries the port's name. The port buffers of run 20 (flow/lib/ports.tcl) moved the port onto a new
# net and left the old one, which has the port's name, inside; a netlist written from that database names both
# nets after the port, which shorts the buffer's input to its output (sign-off's equivalence check found 171 such
# loops). Swapping the two nets' names changes no wire.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
    set other [$block findNet [$bterm getName]]
    if {$other eq "NULL"} {
      $net rename [$bterm getName]
    } else {
      $net swapNetNames $other
    }
    incr swapped
  }
  puts "port nets: $swapped nets renamed after their ports"
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    require {$net eq "NULL" || [$net getName] eq [$bterm getName]} "port [$bterm getName] is on net [$net getName]"
  }
}
