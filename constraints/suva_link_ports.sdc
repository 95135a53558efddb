# Link partition ports

source /opt/signoff/sdc.tcl

set phy_inputs [get_ports {phy_rx_valid phy_rx_data* phy_retry_ready}]
set phy_outputs [get_ports {phy_retry_valid phy_retry_seq*}]
set spine_inputs [get_ports -filter "direction == input" {core_rst_n xbar_* bank_* csr_*}]
set spine_outputs [get_ports -filter "direction == output" {xbar_* bank_* csr_*}]

# Drive inputs as the top's port buffers do
# Timing views for the top are written with views_without_drivers set, because the model would
# count the driver into every arc of the view.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs
set_load $load(phy) $phy_outputs
set_load 4.0 $spine_outputs
set_load 4.0 [get_ports scan_out*]

source constraints/suva_derates.sdc

set outside [at_mean_arrival core_clk]

# PHY edge
set_input_delay {*}$outside -max $budget(phy) $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max $budget(phy) $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# Spine edge, registered on both sides
set_input_delay {*}$outside -max $budget(spine) $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $budget(spine) $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports
set_input_delay {*}$outside -max $budget(scan) [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget(scan) [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
