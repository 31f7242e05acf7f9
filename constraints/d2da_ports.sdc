# PORT LOADS
# The PHY abuts the south edge, so its pins see a shorter wire than the fabric's.
set_load 5 [get_ports -filter "direction == output" {axi* ahb_* scan_out*}]
set_load 3 [get_ports phy_tx*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# AXI4 slave ports
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set_input_delay {*}$outside -max 400 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 400 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# PHY channels
set_input_delay {*}$outside -max 320 [get_ports phy_rx*]
set_input_delay {*}$outside -min 0 [get_ports phy_rx*]
set_output_delay {*}$outside -max 320 [get_ports phy_tx*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx*]

# AHB-Lite control port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 480 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 480 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan chain ends
# The chains carry no data while scan_en is 0. Their ends keep the AXI budget at the fabric
# clock, which holds their wires short, and get the test budget in shift mode.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
