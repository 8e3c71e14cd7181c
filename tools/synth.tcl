set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow/settings/common.tcl]
set out $::env(SYNTH_DIR)

set_thread_count $thread_count

# libraries, slow corner first for its units
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set_dont_use $dont_use_cells

# sources
read_rtl -top $design_top {*}$::env(RTL_FILES)

# registers stay as written, so that placement and sign-off can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [file join $root constraints/func.sdc]

# wires of a 5 mm die are not in the estimate, so the core clock is built with this much more setup margin
set_clock_uncertainty -setup [expr {0.4 + $::env(SYNTH_WIRE_MARGIN)}] [get_clocks core_clk]

synthesize -effort high -stages [file join $out stages]

report_results > [file join $out results.rpt]
report_cell_usage > [file join $out cells.rpt]
report_checks -path_count 5 > [file join $out checks.rpt]
write_netlist [file join $out $design_top.v]
write_reference -findings [file join $out reference.found] [file join $out reference.v]
