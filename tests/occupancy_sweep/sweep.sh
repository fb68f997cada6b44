#!/bin/bash
# ============================================================
# sweep.sh
# Every occupancy count bit faulted against bench runs
# ============================================================
# usage: sweep.sh BIN WORK TEST [TEST ...]
# One line per partition, entry and bit: the first run that fails, or
# "survives". A run that does not print the fault's line is an error.
set -u
bin=$1; work=$2; shift 2
mkdir -p $work/logs
for part in u_part0 u_part1 u_part2 u_part3; do
  for entry in $(seq 0 127); do
    for bit in 0 1 2; do
      verdict=survives
      for test in "$@"; do
        log=$work/logs/run.log
        $bin +test=$test +period_ns=8.333 +fault_part=$part +fault_entry=$entry +fault_bit=$bit > $log 2>&1
        grep -q "^- fault: clu_tb.dut.$part.u_ctrl entry $entry bit $bit" $log \
          || { echo "$part $entry $bit $test: fault not applied"; exit 1; }
        last=$(grep -v '^- ' $log | tail -n 1)
        if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $log; then
          verdict="killed by $test"; break
        fi
      done
      echo "$part $entry $bit $verdict"
    done
  done
done
