# SUVA-TDF top ports

source /opt/signoff/sdc.tcl

set phy_inputs [get_ports -filter "direction == input" phy*]
set phy_outputs [get_ports -filter "direction == output" phy*]
set drain_inputs [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_data* drain_queue* drain_bytes*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# Drive inputs as the chip does
# Hand-off timing views are written with views_without_drivers set, because the model would count
# the driver into every arc of the view.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load outputs
set_load $load(phy) $phy_outputs
set_load 4.0 $drain_outputs
set_load 4.0 $apb_outputs
set_load 4.0 [get_ports scan_out*]

source constraints/suva_derates.sdc

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# PHY edges
set_input_delay {*}$core_outside -max $budget(phy) $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
set_output_delay {*}$core_outside -max $budget(phy) $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# Drain port
set_input_delay {*}$core_outside -max $budget(drain) $drain_inputs
set_input_delay {*}$core_outside -min 0 $drain_inputs
set_output_delay {*}$core_outside -max $budget(drain) $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# APB
set_input_delay {*}$apb_outside -max $budget(apb) $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $budget(apb) $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Chain 7 is the APB domain's, all others shift on the core clock.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain != 7} {
        lappend core_chains $chain
    }
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max $budget(scan) $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $budget(scan) $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $budget(apb) [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $budget(apb) [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]
