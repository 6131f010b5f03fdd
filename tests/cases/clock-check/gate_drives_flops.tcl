# The collar gate of frame FIFO A's wrapper wired straight to the clock pins below its buffers, which must print "clock gate u_core.g_port[0].u_fifo_ram.u_collar.u_collar_gate.u_cell drives"
set block [ord::get_db_block]
set gate [$block findInst {u_core.g_port\[0\].u_fifo_ram.u_collar.u_collar_gate.u_cell}]
if {$gate eq "NULL"} {
  error "no collar gate in frame FIFO A's wrapper"
}
set gate_net [[$gate findITerm GCLK] getNet]

# Clock pins below the gate, through its buffers and inverters
set pins {}
set queue [list $gate_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* { lappend queue [[$inst findITerm X] getNet] }
      sg13g2_inv_* { lappend queue [[$inst findITerm Y] getNet] }
      default {
        if {$net ne $gate_net && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend pins $iterm
        }
      }
    }
  }
}
if {![llength $pins]} {
  error "no clock pin below the collar gate of frame FIFO A's wrapper"
}
foreach iterm $pins {
  $iterm disconnect
  $iterm connect $gate_net
}
