#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

name=$1
build=$2
shift 2

: "${CORE_RESET_VERILATE:?the simulator build command is not set}"
threads=${CORE_RESET_THREADS:-4}
opt=${CORE_RESET_OPT:--O0}
limit=${CORE_RESET_TIMEOUT:-600}
runs=(reset_csr reset_select)

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
       tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
       tb/aal5_tb_pkg.sv tb/utopia_rx_phys.sv tb/utopia_tx_phys.sv
       tb/packet_source.sv tb/packet_sink.sv tb/register_host.sv
       tests/core_reset/core_reset_tb.sv"

# a netlist starts from random register values
build_options=()
run_options=()
if [ "${CORE_RESET_GATES:-0}" = 1 ]; then
  build_options=(--x-initial unique --x-assign unique)
  run_options=(+verilator+rand+reset+2)
fi

for file in "$@"; do
  if [ ! -s "$file" ]; then
    for run in "${runs[@]}"; do
      echo "$run on $name: FAIL, $file is missing"
    done
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s.%N)
if ! $CORE_RESET_VERILATE --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module core_reset_tb -Mdir "$build/obj" "${build_options[@]}" \
     -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=$opt OPT_GLOBAL=$opt" \
     -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
     "$@" $bench > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  for run in "${runs[@]}"; do
    echo "$run on $name: FAIL, the build failed ($build/build.log)"
  done
  exit 1
fi
build_seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

status=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  timeout "$limit" "$build/obj/Vcore_reset_tb" +test=$run +period_ns=12.86 "${run_options[@]}" > "$log" 2>&1
  code=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  times="build $build_seconds s, run $seconds s"
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  failures=$(grep 'BENCH FAIL' "$log" | grep -v -c -e 'BENCH FAIL [0-9]* errors$' -e 'BENCH FAIL stopped after')
  first=$(grep -m1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')

  # the run's own summary lines
  grep -E "^$run: ([0-9]+ (core resets|accesses)|access takes|utp_rx_enb_n fell)" "$log" | sed "s/^/  /"

  # a run that is cut off, crashes or stops on the watchdog decides nothing
  if [ $code -eq 124 ]; then
    echo "$run on $name: FAIL, no end after $limit s ($log)"
    status=1
  elif [ $code -ne 0 ]; then
    echo "$run on $name: FAIL, the run exited with $code ($log)"
    status=1
  elif grep -q 'BENCH FAIL watchdog' "$log"; then
    echo "$run on $name: FAIL, the run stopped on its watchdog ($log)"
    status=1
  elif ! [[ "$last" =~ ^BENCH\ (PASS|FAIL\ [0-9]+\ errors|FAIL\ stopped\ after\ [0-9]+\ errors)$ ]]; then
    echo "$run on $name: FAIL, the run ended without its verdict line ($log)"
    status=1
  elif [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
    echo "$run on $name: pass ($times)"
  else
    echo "$run on $name: FAIL, $failures failures, the first: $first ($log, $times)"
    status=1
  fi
done
exit $status
