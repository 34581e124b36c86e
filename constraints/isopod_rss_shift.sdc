# Scan shift mode constraints

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock transition limit (Specification, section Clock transition limit)
set_max_transition 60 -clock_path [all_clocks]

# Hold the test mode on, so that the reset bypass is timed. scan_en stays
# free, so that its network into every scan flop's SE pin and every clock
# gate is timed here, beside the shift and capture paths.
set_case_analysis 1 [get_ports scan_mode]

# Port groups
set data_inputs [all_inputs -no_clocks]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set other_outputs [get_ports {rx_tready cfg_tready rsp_tdata* rsp_tlast rsp_tvalid evt_data* evt_valid scan_out*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $other_outputs
set_load 8 $axi_outputs

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at 40% of the shift period
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Derate cells and nets by 5% for on-chip variation.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
