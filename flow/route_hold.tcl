# Second round of the route repair, on the first round's own wires. The wires that the first round laid for its
# hold buffers read some SRAM data pins 0.03 ns shorter than it had planned (+0.043 ns at sign-off against a
# margin of 0.08), so the repair runs once more on their extraction.
set repair_from route_repair
set repair_stage route_hold
source flow/route_repair.tcl
