# Third and last round of the route repair, on the second round's own wires. A buffer that a round adds is
# judged on its global route, which can cross an SRAM on Metal5 where the detailed route finds no room and goes
# around it. On the rectangle the second round's slew buffer on an MPCP SRAM data input sat on the far side of
# the macro from its pin, and the routed path read 0.80 ns short of setup at the scaled slow corner.
set repair_from route_hold
set repair_stage route_last
source flow/route_repair.tcl
