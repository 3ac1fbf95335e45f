#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

outcomes=$1
name=$2
build=$3
shift 3

: "${HELD_CLOCK_VERILATE:?the simulator build command is not set}"
threads=${HELD_CLOCK_THREADS:-4}
opt=${HELD_CLOCK_OPT:--O0}
limit=${HELD_CLOCK_TIMEOUT:-300}

# Lines that the strict first-edge checks print, one pattern a line. They are
# the first-edge behaviour of the transmit and packet-out FIFOs that the
# Interface (Resets, Held interface clock) allows. Each must appear, and no
# other failure.
declare -A listed=(
  [cell_clk]="round 2 (.*): transmit cell on VC [0-9]* started at edge 3, [0-9.]* ns after cell_clk resumed, is cell 1 of the [0-9]* left from before the core reset$"
  [pkt_clk]="round 1 (.*): pkt_out sent a word of the frame open before the core reset at edge 2 after pkt_clk resumed (last 0, error 0)$
round 2 (.*): pkt_out started frame [0-9]* of VC [0-9]*, queued before the core reset, after the reset and cut it (4 bytes, error 1)$
round 4 (.*): pkt_out sent a word of the frame open before the core reset at edge 2 after pkt_clk resumed (last 0, error 0)$
round 5 (.*): pkt_out started frame [0-9]* of VC [0-9]*, queued before the core reset, after the reset and cut it (4 bytes, error 1)$"
)

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
       tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
       tb/aal5_tb_pkg.sv tb/utopia_rx_phys.sv tb/utopia_tx_phys.sv
       tb/packet_source.sv tb/packet_sink.sv tb/register_host.sv
       tests/held_clock/held_clock_tb.sv"

# a netlist starts from random register values
build_options=()
run_options=()
if [ "${HELD_CLOCK_GATES:-0}" = 1 ]; then
  build_options=(--x-initial unique --x-assign unique)
  run_options=(+verilator+rand+reset+2)
fi

for file in "$@"; do
  if [ ! -s "$file" ]; then
    for clock in cell_clk pkt_clk; do
      echo "$clock on $name: FAIL, $file is missing"
    done
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s.%N)
if ! $HELD_CLOCK_VERILATE --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module held_clock_tb -Mdir "$build/obj" "${build_options[@]}" \
     -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=$opt OPT_GLOBAL=$opt" \
     -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
     "$@" $bench > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  for clock in cell_clk pkt_clk; do
    echo "$clock on $name: FAIL, the build failed ($build/build.log)"
  done
  exit 1
fi
build_seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

# pass and strict, each run on the one build
status=0
for outcome in ${outcomes//,/ }; do
  options=("${run_options[@]}")
  suffix=
  if [ "$outcome" = strict ]; then
    options+=(+strict_first_edge)
    suffix=_strict
  fi
  for clock in cell_clk pkt_clk; do
    log=$build/$clock$suffix.log
    start=$(date +%s.%N)
    timeout "$limit" "$build/obj/Vheld_clock_tb" +hold=$clock "${options[@]}" > "$log" 2>&1
    code=$?
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    times="build $build_seconds s, run $seconds s"
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    failures=$(grep 'BENCH FAIL' "$log" | grep -vc 'BENCH FAIL [0-9]* errors$')
    first=$(grep -m1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')

    # a run that is cut off, crashes or stops on the watchdog decides nothing
    ended=1
    if [ $code -eq 124 ]; then
      echo "$clock on $name ($outcome): FAIL, no end after $limit s ($log)"
      ended=0
    elif [ $code -ne 0 ]; then
      echo "$clock on $name ($outcome): FAIL, the run exited with $code ($log)"
      ended=0
    elif grep -q 'BENCH FAIL watchdog' "$log"; then
      echo "$clock on $name ($outcome): FAIL, the run stopped on its watchdog ($log)"
      ended=0
    elif ! [[ "$last" =~ ^BENCH\ (PASS|FAIL\ [0-9]+\ errors)$ ]]; then
      echo "$clock on $name ($outcome): FAIL, the run ended without its verdict line ($log)"
      ended=0
    fi
    if [ $ended -eq 0 ]; then
      status=1
      continue
    fi

    case $outcome in
      pass)
        if [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
          echo "$clock on $name: pass as expected ($times)"
        else
          echo "$clock on $name: FAIL, expected a pass, $failures failures, the first: $first ($log)"
          status=1
        fi
        ;;
      strict)
        lines=$(grep 'BENCH FAIL' "$log" | grep -v 'BENCH FAIL [0-9]* errors$' | sed 's/^BENCH FAIL [0-9.]* ns //')
        printf '%s\n' "${listed[$clock]}" > "$build/$clock.listed"
        unlisted=$(printf '%s\n' "$lines" | grep -v -e '^$' | grep -v -f "$build/$clock.listed" | head -1)
        missing=
        while read -r pattern; do
          if ! printf '%s\n' "$lines" | grep -q -e "$pattern"; then
            missing=$pattern
            break
          fi
        done <<< "${listed[$clock]}"
        count=$(printf '%s\n' "$lines" | grep -c -v '^$')
        if [ "$last" = "BENCH PASS" ]; then
          echo "$clock strict first-edge check on $name: FAIL, passed, so the listed first-edge behaviour has changed ($log)"
          status=1
        elif [ -n "$unlisted" ]; then
          echo "$clock strict first-edge check on $name: FAIL, a failure that is not listed: $unlisted ($log)"
          status=1
        elif [ -n "$missing" ]; then
          echo "$clock strict first-edge check on $name: FAIL, the listed line \"$missing\" is missing ($log)"
          status=1
        else
          more=
          if [ "$count" -gt 1 ]; then
            more="and $((count - 1)) more listed, "
          fi
          echo "$clock strict first-edge check on $name: fails as listed: $first ($more$times)"
        fi
        ;;
      *)
        echo "$clock on $name: FAIL, no outcome named $outcome"
        status=1
        ;;
    esac
  done
done
exit $status
