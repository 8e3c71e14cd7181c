# hierarchical capacitance extraction of the kit's SRAM layout, run by make sram-extract in a copy of the
# kit's mag folder in which the replicated bit-cell array is an empty cell; couplings are kept (cthresh 0)
# and no resistance is extracted
crashbackups stop
drc off
set macro sky130_sram_2kbyte_1rw1r_32x512_8

# the array's parts, each extracted alone and written to a netlist of its own for the deck to assemble
set array_parts [list ${macro}_replica_column ${macro}_replica_column_0 ${macro}_dummy_array \
    ${macro}_col_cap_array ${macro}_col_cap_array_0 ${macro}_row_cap_array ${macro}_row_cap_array_0 \
    sky130_fd_bd_sram__openram_dp_cell]

proc netlist {cell file} {
    ext2spice lvs
    ext2spice cthresh 0
    ext2spice hierarchy on
    ext2spice subcircuit top on
    ext2spice subcircuit descend on
    ext2spice -o $file
}

if {[catch {
    extract do local
    extract no resistance
    extract do capacitance
    extract do coupling
    extract do aliases

    load $macro
    select top cell
    expand
    extract all
    netlist $macro $macro.spice

    file mkdir array
    foreach part $array_parts {
        load $part
        select top cell
        expand
        extract all
        netlist $part [file join array $part.spice]
    }
} problem]} {
    puts "sram_extract: $problem"
    quit -noprompt
    exit 1
}
puts "sram_extract: done"
quit -noprompt
