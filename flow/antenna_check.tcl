# The layout is read from its DEF with the platform's LEFs and the run-time SRAM LEF, as sign-off reads it.
foreach lef [list $::env(PLATFORM_TECH_LEF) $::env(PLATFORM_CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
if {![string is integer -strict $violations]} {
    error "antenna check returned '$violations', not a count"
}
puts "antenna violations: $violations nets"
if {$::env(ANTENNA_CLEAN) && $violations > 0} {
    error "$violations nets break an antenna rule after the repair (see $::env(ANTENNA_REPORT))"
}
