# Implementation constraints

# Clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock transition limit (Specification, section Clock transition limit)
set_max_transition 60 -clock_path [all_clocks]

# Hold scan_mode off, because it only selects the reset bypass, which is set
# before a test and held through it. The bypass is timed in the shift mode.
set_case_analysis 0 [get_ports scan_mode]

# Drop setup from scan_en, because it switches only between shift and capture
# at the shift clock. Sign-off's shift mode times scan_en into every SE pin
# and clock gate at the 10 ns period, at SS and FF (Isopod-RSS integration,
# section Scan). Its hold checks stay here, so the scan enable network gets
# hold repair beside the functional paths.
set_false_path -setup -from [get_ports scan_en]

# Port groups
set rx_inputs [get_ports {rx_tdata* rx_tkeep* rx_tuser* rx_tlast rx_tvalid}]
set rx_outputs [get_ports rx_tready]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set config_inputs [get_ports {cfg_tdata* cfg_tlast cfg_tvalid rsp_tready evt_ready}]
set config_outputs [get_ports {cfg_tready rsp_tdata* rsp_tlast rsp_tvalid evt_data* evt_valid}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [concat $rx_outputs $config_outputs $scan_outputs]
set_load 8 $axi_outputs

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Receive stream
set_input_delay {*}$outside -max 380 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs
set_output_delay {*}$outside -max 380 $rx_outputs
set_output_delay {*}$outside -min 0 $rx_outputs

# AXI4 master
set_input_delay {*}$outside -max 520 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 520 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Configuration, responses and events
set_input_delay {*}$outside -max 475 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 475 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Scan ports
set_input_delay {*}$outside -max 380.8 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 380.8 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Bound rst_n into the two stages of the reset synchronizer, and drop its hold
# check there, because it is asynchronous.
set_max_delay -ignore_clock_latency 952 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Derate cells and nets by 5% for on-chip variation.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
