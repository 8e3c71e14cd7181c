#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${1:?usage: negative_checks.sh BUILD WORK}
work=${2:?usage: negative_checks.sh BUILD WORK}
python=${PYTHON:-python3}
threads=${THREADS:-2}
top=${TOP:-angora_trd}
cell_lef=${CELL_LEF:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef}
sram_lef=$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# the inner make runs take only the variables given here
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

rm -rf "$work" && mkdir -p "$work"
work=$(cd "$work" && pwd)
good=0
caught=0
problems=()

for input in "$build/place/$top.def" "$build/floorplan/$top.def" "$build/place/$top.v" "$build/scan/chains.rpt" \
    "$build/place/place.log" "$build/place/check_setup.rpt" "$build/place/flow_checks.rpt" \
    "$build/place/timing_summary.rpt" "$sram_lef" "$cell_lef"; do
    [ -s "$input" ] || problems+=("input $input is missing or empty")
done
if [ ${#problems[@]} -gt 0 ]; then
    printf 'FAIL %s\n' "${problems[@]}"
    echo "0 passed, ${#problems[@]} failed"
    exit 1
fi

# a case folder laid out like a build folder, its files linked to the good ones until a case replaces one
case_folder() {
    local folder=$work/$1
    mkdir -p "$folder/place" "$folder/floorplan" "$folder/views" "$folder/scan"
    ln -s "$(realpath "$build/place/$top.def")" "$folder/place/$top.def"
    ln -s "$(realpath "$build/place/$top.v")" "$folder/place/$top.v"
    for name in place.log check_setup.rpt flow_checks.rpt timing_summary.rpt; do
        ln -s "$(realpath "$build/place/$name")" "$folder/place/$name"
    done
    ln -s "$(realpath "$build/floorplan/$top.def")" "$folder/floorplan/$top.def"
    ln -s "$(realpath "$sram_lef")" "$folder/views/"
    ln -s "$(realpath "$build/scan/chains.rpt")" "$folder/scan/chains.rpt"
}

# replace a linked file by an edited copy; an edit that changes nothing is a fault of this script
broken_copy() {
    local link=$1; shift
    local source
    source=$(readlink -f "$link")
    rm -f "$link"
    if ! "$@" < "$source" > "$link" || cmp -s "$source" "$link"; then
        problems+=("could not make the broken copy $link")
        return 1
    fi
}

passes() {
    local name=$1; shift
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        good=$((good + 1))
        echo "good input passes   $name"
    else
        problems+=("$name: the good input failed (exit $status), log in $log")
        echo "GOOD INPUT FAILED   $name (exit $status)"
        tail -5 "$log" | sed 's/^/    /'
    fi
}

# A bad input counts as caught only when the check fails with the expected line, since a crash or a missing
# file would fail it too.
fails() {
    local name=$1 expected=$2; shift 2
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -Eq -- "$expected" "$log"; then
        caught=$((caught + 1))
        echo "bad input caught    $name (exit $status)"
        grep -E -- "$expected" "$log" | head -4 | sed 's/^/    /'
    elif [ $status -ne 0 ]; then
        problems+=("$name: failed (exit $status) without a line matching '$expected', log in $log")
        echo "FAILED FOR ANOTHER REASON  $name (exit $status)"
        tail -5 "$log" | sed 's/^/    /'
    else
        problems+=("$name: passed its bad input, log in $log")
        echo "BAD INPUT PASSED    $name"
        tail -3 "$log" | sed 's/^/    /'
    fi
}

floorplan_check() {
    make --no-print-directory check BUILD="$1" THREADS="$threads" -o "$1/place/$top.odb"
}

# floorplan and scan check
passes floorplan floorplan_check "$build"

case_folder macro_off_grid
broken_copy "$work/macro_off_grid/place/$top.def" \
    awk '$1 == "-" && $2 == "u_aln1.u_macro" && $5 == "FIXED" { $8 += 2720; done = 1 } { print } END { exit !done }' &&
    fails macro_off_grid 'FAIL u_aln1\.u_macro: top edge' floorplan_check "$work/macro_off_grid"

case_folder macro_rotated
broken_copy "$work/macro_rotated/place/$top.def" \
    awk '$1 == "-" && $2 == "u_aln1.u_macro" && $5 == "FIXED" { $10 = "N"; done = 1 } { print } END { exit !done }' &&
    fails macro_rotated 'FAIL u_aln1\.u_macro: orientation N' floorplan_check "$work/macro_rotated"

# a die grown by eight rows, as a floorplan sized from the cell area alone gives for larger RTL
case_folder die_grown
broken_copy "$work/die_grown/place/$top.def" \
    awk '/^DIEAREA/ { $8 += 21760; done = 1 } { print } END { exit !done }' &&
    fails die_grown "FAIL outline .* the RTL freeze's" floorplan_check "$work/die_grown"

case_folder pin_wrong_edge
broken_copy "$work/pin_wrong_edge/place/$top.def" \
    awk '/^DIEAREA/ { east = $7 }
         /^PINS / { pins = 1 }
         pins && $1 == "-" { moving = ($2 == "adc_i[0]") }
         moving && ($2 == "PLACED" || $2 == "FIXED") { $4 = east - $4; moving = 0; done = 1 }
         { print } END { exit !done }' &&
    fails pin_wrong_edge 'FAIL adc_ports: .*wrong: .*adc_i\[0\]' floorplan_check "$work/pin_wrong_edge"

# every scan flop swapped back for its plain flop, as when the scan swap did not run
case_folder scan_flops_gone
broken_copy "$work/scan_flops_gone/place/$top.def" \
    sed -E 's/^( +- \S+ sky130_fd_sc_hd__)s(e?df\w+ \+ PLACED)/\1\2/' &&
    fails scan_flops_gone 'FAIL scan chains' floorplan_check "$work/scan_flops_gone"

# The scan input of the middle flop of chain 3 is moved onto the net that feeds the middle flop of chain 5.
chain_flops=$("$python" - "$build/scan/chains.rpt" <<'EOF'
import re
import sys

flops, chain = {}, None
for line in open(sys.argv[1]):
    heading = re.fullmatch(r"chain (\d+)\n?", line)
    if heading:
        chain = int(heading.group(1))
        flops[chain] = []
    elif chain is not None and (entry := re.match(r"\s+\d+ (\S+)", line)):
        flops[chain].append(entry.group(1))
print(flops[3][len(flops[3]) // 2], flops[5][len(flops[5]) // 2])
EOF
)
read -r moved_flop other_flop <<< "$chain_flops"

move_scan_input() {
    "$python" -c '
import re
import sys

kind, moved, other = sys.argv[1:]
text = sys.stdin.read()
if kind == "def":
    def term(name):
        return re.compile(r"\(\s*" + re.escape(name.replace("[", "\\[").replace("]", "\\]")) + r"\s+SCD\s*\)")
    found = term(moved).search(text)
    text = text[:found.start()] + text[found.end():]
    target = term(other).search(text)
    text = text[:target.end()] + " " + found.group(0) + text[target.end():]
else:
    def cell(name):
        start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text).start()
        return start, text.index(");", start)
    start, end = cell(other)
    net = re.search(r"\.SCD\(([^()]*)\)", text[start:end]).group(1)
    start, end = cell(moved)
    text = text[:start] + re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", text[start:end]) + text[end:]
sys.stdout.write(text)
' "$@"
}

case_folder chain_crossed
broken_copy "$work/chain_crossed/place/$top.def" move_scan_input def "$moved_flop" "$other_flop" &&
    fails chain_crossed 'FAIL chain 3:' floorplan_check "$work/chain_crossed"

# scan shift simulation
scan_shift() {
    make --no-print-directory scan-shift BUILD="$1" CI_BUILD="$1" THREADS="$threads" -o "$1/place/$top.odb"
}

case_folder scan_shift_good
passes scan_shift scan_shift "$work/scan_shift_good"

case_folder scan_crossed
broken_copy "$work/scan_crossed/place/$top.v" move_scan_input netlist "$moved_flop" "$other_flop" &&
    fails scan_crossed 'FAIL chain 3: [1-9][0-9]* mismatches' scan_shift "$work/scan_crossed"

# four-state run; the copy of the configuration port loses the reset of the status valid
fourstate() {
    make --no-print-directory fourstate THREADS="$threads" FOURSTATE_DIR="$1" FOURSTATE_FILES="$2"
}

files=${FOURSTATE_FILES:?FOURSTATE_FILES comes from make negative}
passes fourstate fourstate "$work/fourstate_good" "$files"

mkdir -p "$work/status_reset"
ln -s "$(realpath rtl/cfg_port.sv)" "$work/status_reset/cfg_port.sv"
broken_files=${files/rtl\/cfg_port.sv/$work/status_reset/cfg_port.sv}
[ "$broken_files" != "$files" ] || problems+=("rtl/cfg_port.sv is not in the four-state file list")
broken_copy "$work/status_reset/cfg_port.sv" sed "/if (!rst_n) begin/,/end else/{/^ *busy_q <= 1'b0;/d}" &&
    [ "$broken_files" != "$files" ] &&
    fails status_reset 'unknown control output: .*sts_tvalid x' fourstate "$work/status_reset" "$broken_files"

# reset-domain crossings; the broken copy gives the drop counter its enable straight from the write side that the
# core reset clears, as release 1.2 did
reset_crossings() {
    make --no-print-directory reset-crossings CI_BUILD="$1" RTL_FILES="$2"
}

rtl_files=${RTL_FILES:?RTL_FILES comes from make negative}
passes reset_crossings reset_crossings "$work/reset_crossings_good" "$rtl_files"

mkdir -p "$work/release_fifo"
broken_rtl=${rtl_files/rtl\/adc_fifo.sv/$work/release_fifo/adc_fifo.sv}
[ "$broken_rtl" != "$rtl_files" ] || problems+=("rtl/adc_fifo.sv is not in the RTL file list")
if sed 's/end else if (drop_settled) begin/end else if (drop) begin/' rtl/adc_fifo.sv > "$work/release_fifo/adc_fifo.sv" &&
    ! cmp -s rtl/adc_fifo.sv "$work/release_fifo/adc_fifo.sv" && [ "$broken_rtl" != "$rtl_files" ]; then
    fails release_fifo 'FAIL u_adc_fifo\.drop_bin .* takes .*u_adc_fifo\.write_ready' reset_crossings "$work/release_fifo" \
        "$broken_rtl"
else
    problems+=("could not make the broken copy of adc_fifo.sv")
fi

# the broken copy loads the satellite index without waiting for req_hold_q, as release 1.3 did
mkdir -p "$work/release_sat_if"
broken_rtl=${rtl_files/rtl\/sat_if.sv/$work/release_sat_if/sat_if.sv}
[ "$broken_rtl" != "$rtl_files" ] || problems+=("rtl/sat_if.sv is not in the RTL file list")
if sed 's/if (frame_q \&\& valid_q \&\& idle \&\& !req_hold_q) begin/if (frame_q \&\& valid_q \&\& idle) begin/' rtl/sat_if.sv \
    > "$work/release_sat_if/sat_if.sv" && ! cmp -s rtl/sat_if.sv "$work/release_sat_if/sat_if.sv" &&
    [ "$broken_rtl" != "$rtl_files" ]; then
    fails release_sat_if 'FAIL kept register u_sat_if\.index_q can change at the edge of sat_rst_n' reset_crossings \
        "$work/release_sat_if" "$broken_rtl"
else
    problems+=("could not make the broken copy of sat_if.sv")
fi

# cell count
cell_count() {
    "$python" scripts/cell_count.py "$1" --lef "$cell_lef" --lef "$sram_lef"
}

passes cell_count cell_count "$build/place/$top.v"

mkdir -p "$work/cells"
: > "$work/cells/empty.v"
fails cell_count_empty 'no cell instances' cell_count "$work/cells/empty.v"

ln -s "$(realpath "$build/place/$top.v")" "$work/cells/unknown_master.v"
broken_copy "$work/cells/unknown_master.v" sed '0,/^ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nand2_7 /' &&
    fails cell_count_unknown_master 'nand2_7' cell_count "$work/cells/unknown_master.v"

ln -s "$(realpath "$build/place/$top.v")" "$work/cells/foreign_master.v"
broken_copy "$work/cells/foreign_master.v" sed '0,/^ sky130_fd_sc_hd__nand2_1 /s// spare_nand2 /' &&
    fails cell_count_foreign_master 'spare_nand2' cell_count "$work/cells/foreign_master.v"

# flow log check
flow_log() {
    "$python" scripts/check_flow_log.py "$1/place"
}

passes flow_log flow_log "$build"

case_folder unconstrained
broken_copy "$work/unconstrained/place/check_setup.rpt" \
    sh -c 'cat; echo "Warning: There are 3 unconstrained endpoints."' &&
    fails unconstrained 'FAIL 3 unconstrained endpoints' flow_log "$work/unconstrained"

case_folder unmatched_constraint
broken_copy "$work/unmatched_constraint/place/place.log" \
    sh -c 'cat; echo "[WARNING STA-0366] port '"'"'adc_data[0]'"'"' not found."' &&
    fails unmatched_constraint 'FAIL constraint matches nothing' flow_log "$work/unmatched_constraint"

case_folder error_line
broken_copy "$work/error_line/place/place.log" \
    sh -c 'cat; echo "[ERROR GRT-0118] Routing congestion too high. Check the congestion heatmap in the GUI."' &&
    fails error_line 'FAIL .*GRT-0118' flow_log "$work/error_line"

echo
for problem in ${problems[@]+"${problems[@]}"}; do
    echo "FAIL $problem"
done
echo "$good good inputs passed, $caught bad inputs caught"
echo "$((good + caught)) passed, ${#problems[@]} failed"
[ ${#problems[@]} -eq 0 ]
