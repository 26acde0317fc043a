#!/bin/sh
set -u

fail() {
  echo "equivalence: FAIL, $1" >&2
  exit 3
}

# the golden is the RTL with the hints of its synthesis, or with GOLDEN_NETLIST a netlist without hints
GOLDEN_NETLIST=${GOLDEN_NETLIST:-}
required="GATESYN EQCHECK NETLIST RUN_DIR TOP MACROS CLOCKS CONSTANTS SCAN_OUTPUTS THREADS BUDGET_S"
test -n "$GOLDEN_NETLIST" || required="$required HINTS RTL_FILES"
for name in $required; do
  eval "test -n \"\${$name:-}\"" || fail "$name is not set"
done
test -f "$NETLIST" || fail "no netlist $NETLIST"
if test -n "$GOLDEN_NETLIST"; then
  test -f "$GOLDEN_NETLIST" || fail "no golden netlist $GOLDEN_NETLIST"
else
  test -f "$HINTS/hints.lec" || fail "no hints in $HINTS"
fi

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$RUN_DIR" || fail "cannot make $RUN_DIR"
run=$(realpath "$RUN_DIR")
rm -rf "$run/inputs" "$run/job.yaml" "$run/report.json" "$run/eqcheck.log" "$run/run.log"
mkdir -p "$run/inputs"

# libraries of the slow corner, macros last
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $MACROS; do
  libraries="$libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
for library in $libraries; do
  test -f "$library" || fail "no library $library"
done

# netlist copies with the scan outputs turned into inner wires
for port in $SCAN_OUTPUTS; do
  printf '/^module /,/);/{/^ *%s,$/d;s/ %s,$//;s/ %s, / /;}\n' "$port" "$port" "$port"
  printf 's/^ *output \\(\\[[0-9]*:[0-9]*\\] \\)\\{0,1\\}%s;$/ wire \\1%s;/\n' "$port" "$port"
done > "$run/inputs/scan_outputs.sed"
copy_netlist() {
  sed -f "$run/inputs/scan_outputs.sed" "$1" > "$2" || fail "cannot copy $1"
  for port in $SCAN_OUTPUTS; do
    grep -q "^ *wire .*[] ]$port;$" "$2" || fail "port $port not found in $1"
    ! sed -n '/^module /,/);/p' "$2" | grep -q "[ (]$port[,)]" || fail "port $port still in the port list of the copy of $1"
  done
}
copy_netlist "$NETLIST" "$run/inputs/netlist.v"

# reference without the scan outputs, which the source ties low
if test -n "$GOLDEN_NETLIST"; then
  copy_netlist "$GOLDEN_NETLIST" "$run/inputs/golden.v"
  golden="inputs/golden.v"
  candidate="inputs/netlist.v"
  golden_keys=""
else
  reference_options=""
  for library in $libraries; do
    reference_options="$reference_options --lib $library"
  done
  for port in $SCAN_OUTPUTS; do
    reference_options="$reference_options --remove-port $port"
  done
  "$GATESYN" ref --top "$TOP" $reference_options --findings "$run/inputs/reference.findings" \
    -o "$run/inputs/reference.v" $RTL_FILES > "$run/reference.log" 2>&1 || fail "gatesyn ref, see $run/reference.log"
  test -f "$run/inputs/reference.v.boxes" || fail "gatesyn ref wrote no boxes"
  ! grep -q "^stop" "$run/inputs/reference.findings" || fail "gatesyn ref stopped, see $run/inputs/reference.findings"
  cp -r "$HINTS" "$run/inputs/hints" || fail "cannot copy $HINTS"
  golden="['inputs/reference.v', 'inputs/reference.v.boxes']"
  candidate="['inputs/netlist.v', 'inputs/reference.v.boxes']"
  golden_keys="coarse_cells: true
hints: ['inputs/hints']
"
fi

# job
quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}
constants=$(printf '%s, ' $CONSTANTS | sed -e 's/=/: /g' -e 's/, $//')
cat > "$run/job.yaml" << EOF
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(quoted $libraries)]
mode: replace
golden_x: free
${golden_keys}clock: [$(quoted $CLOCKS)]
control_rule: off
clock_gates: as_enables
constants: {$constants}
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# Two asynchronous clocks need control_rule off, so glitches on clocks and resets and the crossings
# are not checked here. The scan enable and test mode are held at their functional values, and the
# synthesis hints ask for clock gates read as enables because synthesis adds gates of its own.
cd "$run" || fail "cannot enter $run"
start=$(date +%s)
"$EQCHECK" --config job.yaml > run.log 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep "Verdict:" run.log | sed 's/^.*Verdict: /eqcheck: /'
sed -n 's/^.*diagnosis: suspect: \([^ ]*\) .*$/equivalence: suspect instance \1/p' run.log

# Only a proof passes. A difference exits 1 and no answer within the budget 2, since eqcheck can end
# a real fault as no answer. A refused input or a tool that could not run exits 3.
case $status in
  0)
    echo "equivalence: pass in $seconds s ($run)"
    exit 0
    ;;
  1)
    echo "equivalence: FAIL, not equivalent in $seconds s, see $run/eqcheck.log and $run/report.json" >&2
    exit 1
    ;;
  2)
    echo "equivalence: FAIL, no answer within $BUDGET_S s, see $run/run.log" >&2
    exit 2
    ;;
  *)
    fail "eqcheck exit $status after $seconds s, see $run/run.log"
    ;;
esac
