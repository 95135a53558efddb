# SUVA-TDF top, scan shift mode

# Shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Hold scan on
# Both test inputs are high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets in ps, from the mean clock arrival
set budget(phy) 4000
set budget(drain) 4000
set budget(apb) 4000
source constraints/suva_tdf_ports.sdc

# Resets
# scan_mode passes both resets straight to the flip-flops' synchronous resets while shifting.
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]

# Scan chains
# Chain 7 is the APB domain's, all others shift on the core clock.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain != 7} {
        lappend core_chains $chain
    }
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set apb_scan_in [get_ports {scan_in[7]}]
set apb_scan_out [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 4000 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

source constraints/suva_tdf_crossings.sdc
