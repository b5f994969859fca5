#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${TEST_RTL:-$ROOT/rtl}
FILES=${TEST_FILES:-$RTL/files.f}

case ${1:-} in
--list)
    # The cases that simulate 2 ms or more come first, so that they start
    # together and the others fill the remaining jobs.
    echo gem_traffic gem_faults gem_full_wrap monitors resets readout_wrap readout eth_clocks eth_reset \
        traffic mask retrain reset drift cadence read_phase_earlier \
        eth_access eth_errors side_worst side_cut edge_start jtag_reset
    if [ "${2:-}" = --long ]; then
        echo rates
        for step in $(seq 0 11); do echo "phase_${step}_of_12"; done
    else
        echo phase_0_of_4 phase_1_of_4 phase_2_of_4 phase_3_of_4 phase_273_of_960
    fi
    ;;
--build)
    DIRECTORY=$2
    rm -rf "$DIRECTORY"
    mkdir -p "$DIRECTORY"
    for tool in verilator g++ make; do
        command -v $tool >/dev/null || { echo "missing tool $tool"; exit 1; }
    done
    [ -f "$FILES" ] || { echo "missing $FILES"; exit 1; }

    # The file list names sources relative to the repository root.
    SOURCES=$(sed -e 's/#.*//' "$FILES" | tr -s ' \t\n' '\n' | grep -v '^$' | grep -v '^[+-]' |
              sed -e "s|^rtl/|$RTL/|")
    for source in $SOURCES; do
        [ -f "$source" ] || [ -f "$ROOT/$source" ] || { echo "missing $source"; exit 1; }
    done

    cd "$ROOT"
    ulimit -v 14000000
    # TOP_VERILATOR_FLAGS adds options, for example line coverage.
    # --output-split 1000 keeps the small processes of the testbench (the lane
    # serializers among them) out of the file of the main sequence below.
    timeout 1800 verilator --cc --exe --main --timing --output-split 1000 -Wno-fatal -Wno-lint -Wno-style ${TOP_VERILATOR_FLAGS:-} \
        --top-module tb_top -Mdir "$DIRECTORY/obj" -I"$RTL" -Irtl/generated -Itests/top -y sim/ecp5 \
        -CFLAGS "-std=c++17 -I$ROOT/tests/common -I$ROOT/model" -o "$DIRECTORY/tb_top" \
        tests/top/tb_top.sv $SOURCES \
        tests/top/top_bench.cpp tests/top/gem_board.cpp tests/top/ethernet_host.cpp model/tmb_model.cpp model/event_generator.cpp \
        >"$DIRECTORY/build.log" 2>&1 || { echo "verilation failed, see $DIRECTORY/build.log"; exit 1; }

    # The main sequence of the testbench becomes one coroutine of about
    # 150,000 lines, which gcc took 10 minutes to compile at -O1 and 15 at
    # -O2. Its file is compiled without optimization, and so without the
    # precompiled header. It waits most of the time, while the design, the
    # C++ bench and the lane serializers, split into files of their own,
    # carry the simulation time: with the serializers in the same -O0 file
    # top.traffic ran at 3.1 us/s, with them split out at 5.8 us/s, and with
    # everything at -O2 at 6.8 us/s.
    {
        echo "include Vtb_top.mk"
        echo "OPT_FAST = -O2"
        for source in $(grep -l '_eval_initial__TOP__tb_top__Vtiming' "$DIRECTORY"/obj/Vtb_top_tb_top__*.cpp); do
            if [ "$(stat -c %s "$source")" -gt 2000000 ]; then
                echo "$(basename "${source%.cpp}").o: OPT_FAST = -O0"
                echo "$(basename "${source%.cpp}").o: VK_PCH_I_FAST = -include Vtb_top__pch.h"
            fi
        done
    } > "$DIRECTORY/obj/build.mk"
    timeout 1800 make -C "$DIRECTORY/obj" -f build.mk -j "${TOP_BUILD_JOBS:-8}" \
        >>"$DIRECTORY/build.log" 2>&1 || { echo "build failed, see $DIRECTORY/build.log"; exit 1; }
    echo "built"
    ;;
*)
    echo "run_top.sh: --list or --build DIRECTORY" >&2
    exit 2
    ;;
esac
