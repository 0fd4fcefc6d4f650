#!/bin/sh
# Unit testbenches
# usage: tests/units/run.sh [WORK_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
mkdir -p "$work"
rtl=$root/rtl
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
failed=0

# Build and run one bench, which must end with its PASS line
run_bench() {
    name=$1
    shift
    echo "units: $name: building"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --top-module "${name}_tb" -Mdir "$work/$name" -o sim "$@" \
        "$root/tests/units/${name}_tb.sv" > "$work/$name.build.log" 2>&1; then
        echo "units: $name: FAIL (build, see $work/$name.build.log)"
        failed=1
        return
    fi
    if "$work/$name/sim" > "$work/$name.log" 2>&1 && grep -q "^PASS" "$work/$name.log"; then
        echo "units: $name: PASS"
    else
        tail -n 5 "$work/$name.log"
        echo "units: $name: FAIL (see $work/$name.log)"
        failed=1
    fi
}

run_bench pix_rx "$rtl/ejs_pkg.sv" "$rtl/pix_rx.sv" "$rtl/sync_2ff.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench run_extract "$rtl/run_extract.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench clk_rst "$rtl/clk_rst.sv" "$rtl/clk_mux.sv" "$rtl/reset_mux.sv" "$rtl/sync_2ff.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench ring_if "$rtl/ejs_pkg.sv" "$rtl/ring_if.sv" "$rtl/reg_file.sv" "$rtl/sync_2ff.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"

u=$root/tests/units
run_bench labeler "$rtl/ejs_pkg.sv" "$rtl/label_encoder.sv" "$rtl/sram_256x16.sv" "$rtl/sram_256x32.sv" "$rtl/sram_256x64.sv" "$rtl/run_labeler.sv" "$rtl/obj_accum.sv" "$u/RM_IHPSG13_1P_256x16_c2_bm_bist.sv" "$u/RM_IHPSG13_1P_256x32_c2_bm_bist.sv" "$u/RM_IHPSG13_1P_256x64_c2_bm_bist.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench obj_accum "$rtl/ejs_pkg.sv" "$rtl/sram_256x64.sv" "$rtl/obj_accum.sv" "$u/RM_IHPSG13_1P_256x64_c2_bm_bist.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench obj_decide "$rtl/ejs_pkg.sv" "$rtl/obj_decide.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench win_queue "$rtl/ejs_pkg.sv" "$rtl/sram_256x64.sv" "$u/RM_IHPSG13_1P_256x64_c2_bm_bist.sv" "$rtl/win_queue.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench valve_scan "$rtl/sync_2ff.sv" "$rtl/valve_scan.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run_bench close_chain "$rtl/ejs_pkg.sv" "$rtl/sram_256x64.sv" "$u/RM_IHPSG13_1P_256x64_c2_bm_bist.sv" "$rtl/obj_decide.sv" "$rtl/win_queue.sv" "$rtl/clk_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"

exit $failed
