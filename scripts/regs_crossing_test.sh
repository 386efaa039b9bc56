#!/bin/bash
# Settings crossing test of the register block
set -uo pipefail
cd "$(dirname "$0")/.."

# Take --expect-fail, which passes only when the bench runs to its end and its bus checks fail
expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
rtl_file=${1:-rtl/bd_regs.sv}

# Refuse to run without the tools or the sources
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "regs_crossing: FAIL, $tool is not installed"
    exit 1
  fi
done
sources="tb/regs/bd_regs_crossing_tb.sv rtl/hutt_sync.sv rtl/hutt_clock_gate.sv tb/models/sg13g2_slgcp_1.v $rtl_file"
for source in $sources; do
  if [ ! -f "$source" ]; then
    echo "regs_crossing: FAIL, $source is missing"
    exit 1
  fi
done

# Compile into a folder named after the register block file
name=$(echo "${rtl_file%.sv}" | sed 's|^\./||; s|^/||; s|[/.]|_|g')
work=build/regs_crossing/$name
mkdir -p "$work"
echo "regs_crossing: compiling $rtl_file into $work with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$work/bench.vvp" -s bd_regs_crossing_tb $sources > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "regs_crossing: FAIL, the bench does not compile with $rtl_file"
  exit 1
fi

# Run the bench
echo "regs_crossing: running, log in $work/run.log"
start=$(date +%s)
timeout 600 vvp -n "$work/bench.vvp" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "regs_crossing: bench exit status $status after $(( $(date +%s) - start )) s"
verdict=$(grep -E '^regs crossing: (PASS|FAIL),' "$work/run.log" | tail -1)
bus_failures=$(sed -n 's/^regs crossing: check "bus stable while [^"]*": [0-9]* checks, \([0-9]*\) failures$/\1/p' \
  "$work/run.log" | awk '{ total += $1 } END { print total + 0 }')

if [ "$expect_fail" -eq 1 ]; then
  if [ "$status" -ne 0 ] && [[ "$verdict" == "regs crossing: FAIL, "* ]] && ! grep -q watchdog "$work/run.log" \
     && [ "$bus_failures" -gt 0 ]; then
    echo "regs_crossing: PASS, the bench fails $rtl_file as expected ($bus_failures bus failures)"
    exit 0
  fi
  echo "regs_crossing: FAIL, the bench was expected to fail $rtl_file on its bus checks (status $status, ${verdict:-no verdict})"
  exit 1
fi

if [ "$status" -eq 0 ] && [[ "$verdict" == "regs crossing: PASS, "* ]]; then
  echo "regs_crossing: PASS on $rtl_file"
  exit 0
fi
echo "regs_crossing: FAIL on $rtl_file (status $status, ${verdict:-no verdict})"
exit 1
