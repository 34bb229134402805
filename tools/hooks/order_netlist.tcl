# Patched netlist onto the routed top
# update_netlist keeps every cell and wire that still serves, adds the gates of the new logic
# beside their loads and drops those that no longer serve.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "eco: update_netlist changed the pins of $changed_nets nets"
