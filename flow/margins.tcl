# FLOW MARGINS
# Sourced after each read_sdc of the stages that repair. Liberty's slew limit
# of 2.51 ns let one sg13g2_nor2_1 drive 0.2 pF, and at such slews a small
# change in load moves a stage by a nanosecond: the first route met its
# global-route estimate within 0.45 ns and then missed by 2.55 ns once
# extracted (runs/route_first.rst). The flow's repairs therefore hold every
# net to FLOW_MAX_SLEW (ns). Sign-off keeps the Liberty and SDC limits.
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]

# sg13g2_buf_1 took 0.5 ns a level in the repairs' fanout trees at the slow
# corner, and sg13g2_buf_2 up to 0.6 ns on the routed critical path and 0.56 ns
# of slew in front of an SRAM data input (run build/s9r), so the repairs build
# them from stronger buffers.
set_dont_use $::env(REPAIR_DONT_USE)

# DELAY CELLS IN FANOUT TREES
# repair_design takes sg13g2_dlygate4sd3_1 as its smallest buffer for fanout
# repair, and one such cell drove eight gates at 1.18 ns of slew and 1.45 ns
# of delay on the routed critical path of build/release2. Kept out of the
# repairs altogether, the delay cells made repair_design buffer with
# sg13g2_buf_8 throughout, and the array region rose from 45.5% to 53.0% at
# placement (build/release3). So the delay cells stay usable, and each one
# that a repair put in a fanout tree is swapped for REPAIR_DELAY_SWAP after it.
# Hold cells keep their names (hold*, eco_hold*, core_reset_delay).
proc swap_delay_buffers {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $::env(REPAIR_DELAY_CELLS) [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]
        || [string match "hold*" $name] || [string match "eco_hold*" $name] || [string match "core_reset_delay*" $name]} {
      continue
    }
    replace_cell [get_cells $name] $::env(REPAIR_DELAY_SWAP)
    incr swapped
  }
  puts "delay cells in fanout trees swapped for $::env(REPAIR_DELAY_SWAP): $swapped"
}

# ECO RESERVE
# The functional ECO changes the load select of the tracker loop register and
# may move or resize cells there, so the flow keeps 0.5 ns of the loop free. Sign-off times the loop at the full period.
set loop_registers [get_cells -quiet {tk_r*}]
if {[llength $loop_registers] == 0} {
  error "margins.tcl: no tracker loop registers tk_r*"
}
set_max_delay [expr {[get_property [get_clocks core_clk] period] - $::env(ECO_LOOP_RESERVE)}] -to $loop_registers

# CORE RESET INTO REG_CLK
# With test_mode free, every stage also sees core_rst_n reach the acknowledge
# synchronizers on reg_clk through the reset bypass, a crossing between
# unrelated periods that repair cannot meet (-4.4 ns after the tree, run
# build/rel13 at 3c66dfb). Only shift mode has that path, where shift.sdc
# times it against 40 ns clocks, so the flow bounds it like the core reset's
# own synchronizer.
set ack_reset_pins [get_pins {*u_reg_port?u_ack_reset_sync?stage*/RESET_B *u_reg_port?u_ack_sync?stage*/RESET_B *u_reg_port?ack_sync*/RESET_B}]
if {[llength $ack_reset_pins] != 4} {
  error "margins.tcl: [llength $ack_reset_pins] reset pins of the acknowledge synchronizers found, 4 expected"
}
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports core_rst_n] -to $ack_reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $ack_reset_pins
