# The layout tool's netlist update pairs registers, macros and ports by name, proves which nets of the new
# netlist the layout already holds, and edits in only the logic whose signals differ. New cells come near
# their pins but not on legal sites; cells that stay are not moved. The count that it returns is the number
# of nets whose pins changed.
proc update_to_netlist {netlist} {
  update_netlist $netlist
}
