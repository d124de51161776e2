# mode and scan setting
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "banchory_mc.sdc: unknown mode $mode"
}

# The layout flow sets SCAN_FREE to 1, which leaves scan_en free in func so
# that repair also sees the shift paths.
if {[info exists ::SCAN_FREE]} {
  set scan_free $::SCAN_FREE
} elseif {[info exists ::env(SCAN_FREE)]} {
  set scan_free $::env(SCAN_FREE)
} else {
  set scan_free 0
}

# speed grade: 1125 (mc_clk at 1.125 GHz, release 1.0) or 1250 (1.25 GHz);
# the grades share every port, pin and budget share, and differ in the
# mc_clk period and the mc_clk port budgets that follow from it
if {[info exists ::MC_GRADE]} {
  set grade $::MC_GRADE
} elseif {[info exists ::env(MC_GRADE)]} {
  set grade $::env(MC_GRADE)
} else {
  set grade 1125
}
set grade_settings {
  1125 {mc_period 888.8 command 444 reference 356 prediction 400}
  1250 {mc_period 800.0 command 400 reference 320 prediction 360}
}
if {![dict exists $grade_settings $grade]} {
  error "banchory_mc.sdc: unknown speed grade $grade"
}
set grade_setting [dict get $grade_settings $grade]

# clocks
if {$mode eq "func"} {
  set mc_period [dict get $grade_setting mc_period]
  set apb_period 5000.0
} else {
  set mc_period 10000.0
  set apb_period 10000.0
}
create_clock -name mc_clk -period $mc_period [get_ports mc_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan_mode bypasses the reset synchronizers in shift. scan_en is held only in
# func: a constant 1 on the test enable of an ICG cell disables its rising
# clock arc in the timer, which would leave every gated register unclocked in
# shift, so scan_en stays free there and takes the scan budget instead.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]
if {$mode eq "func" && !$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The window and list-0 store macros have only a typical timing view, so
# their delays carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set mc_outside [at_mean_arrival mc_clk]
set apb_outside [at_mean_arrival pclk]

proc port_budget {outside budget inputs outputs {add {}}} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside {*}$add -min 0 $inputs
    set_input_delay {*}$outside {*}$add -max $budget $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside {*}$add -min 0 $outputs
    set_output_delay {*}$outside {*}$add -max $budget $outputs
  }
}

# commands 50%, reference 40%, prediction 45% of the mc_clk period
if {$mode eq "func"} {
  set command_budget [dict get $grade_setting command]
  set reference_budget [dict get $grade_setting reference]
  set prediction_budget [dict get $grade_setting prediction]
} else {
  set command_budget [expr {0.5 * $mc_period}]
  set reference_budget $command_budget
  set prediction_budget $command_budget
}
set apb_budget [expr {0.5 * $apb_period}]
set mc_scan_budget [expr {0.5 * $mc_period}]
set apb_scan_budget [expr {0.5 * $apb_period}]

# command port
port_budget $mc_outside $command_budget \
  [get_ports {cmd_valid cmd_data*}] \
  [get_ports cmd_ready]

# reference request and rows
port_budget $mc_outside $reference_budget \
  [get_ports {ref_req_ready ref_row_valid ref_row_data*}] \
  [get_ports {ref_req_valid ref_req_data* ref_row_ready}]

# prediction port
port_budget $mc_outside $prediction_budget \
  [get_ports pred_ready] \
  [get_ports {pred_valid pred_data* pred_sched}]

# apb
port_budget $apb_outside $apb_budget \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chains
# Chains 0 to 6 shift on mc_clk and chain 7 on pclk.
port_budget $mc_outside $mc_scan_budget \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
port_budget $apb_outside $apb_scan_budget \
  [get_ports {scan_in[7]}] \
  [get_ports {scan_out[7]}]

# scan_en reaches the clock gates and scan flops of both domains
if {$mode eq "shift"} {
  port_budget $mc_outside $mc_scan_budget [get_ports scan_en] {}
  port_budget $apb_outside $apb_scan_budget [get_ports scan_en] {} -add_delay
}
# The layout flow's func view leaves scan_en free only so that the tree is
# built and the shift paths are repaired; its budget belongs to shift, which
# is timed on its own. Here it arrives with the clock edge, so the shift
# budget of 50% does not turn into a func-period crossing bound.
if {$mode eq "func" && $scan_free} {
  port_budget $mc_outside 0 [get_ports scan_en] {}
  port_budget $apb_outside 0 [get_ports scan_en] {} -add_delay
}
if {$mode eq "shift"} {
  port_budget $mc_outside $mc_scan_budget [get_ports scan_mode] {}
  port_budget $apb_outside $apb_scan_budget [get_ports scan_mode] {} -add_delay
}

# crossings between mc_clk and pclk
# The clocks are asynchronous. Every crossing passes a two-stage synchronizer
# or is data held steady while a synchronized request is up, so the paths are
# bounded to one mc_clk period and their hold checks are dropped.
set_max_delay -ignore_clock_latency $mc_period -from [get_clocks pclk] -to [get_clocks mc_clk]
set_max_delay -ignore_clock_latency $mc_period -from [get_clocks mc_clk] -to [get_clocks pclk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mc_clk]
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks pclk]

# asynchronous resets
# mc_rst_n and presetn may change at any time. They reach only the two-stage
# reset synchronizers (or the scan_mode bypass in shift) and the gates that
# hold the valid and ready outputs low. Each arrives at the edge of its own
# clock, so that the synchronizer's first stage is a timed endpoint. Every
# reset path is bounded to one period of the clock that captures it. Besides
# its own domain, presetn reaches the first stage of u_apb_alive_sync, the
# mc_clk side's view of the APB reset, so that path takes the mc_clk period;
# mc_rst_n reaches no pclk register.
port_budget $mc_outside 0 [get_ports mc_rst_n] {}
port_budget $apb_outside 0 [get_ports presetn] {}
set_max_delay -ignore_clock_latency $mc_period -from [get_ports mc_rst_n] -to [get_clocks mc_clk]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $mc_period -from [get_ports presetn] -to [get_clocks mc_clk]
# The gated valid and ready outputs are a feedthrough from the pin, which
# starts at the registers' mean clock arrival and then meets the port's own
# output budget; two periods bound it, so a port closes within two cycles of
# the pin falling at the latest.
set mc_gated_ports [get_ports {cmd_ready ref_req_valid ref_row_ready pred_valid}]
set_max_delay -ignore_clock_latency [expr {2 * $mc_period}] -from [get_ports mc_rst_n] -to $mc_gated_ports
# their release is timed by the synchronizer, not by a hold check at the pin
set_false_path -hold -from [get_ports {mc_rst_n presetn}]
