# the router tool's own netlist change: cells that still serve stay
update_netlist $change_order_target
