#!/usr/bin/env bash
# Equivalence of one netlist to the RTL

# tools/equiv.mk passes the level's settings as EQUIV_* variables.

set -u
set -o pipefail
name=$EQUIV_NAME
expect=${EQUIV_EXPECT:-equal}
start=$SECONDS

fail() {
  echo "equiv: FAIL $name $*"
  exit 1
}

# Refuse a missing netlist
if [ ! -s "$EQUIV_NETLIST" ]; then
  fail "no netlist $EQUIV_NETLIST"
fi

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in/lib" "$work/out"
echo "equiv: $name in $work"

# Copy the libraries beside the job, unpacked
libs=()
lib_args=()
for lib in $EQUIV_LIBS; do
  [ -s "$lib" ] || fail "no library $lib"
  copy=in/lib/$(basename "${lib%.gz}")
  zcat -f "$lib" > "$work/$copy" || fail "cannot unpack $lib"
  libs+=("'$copy'")
  lib_args+=(--lib "$work/$copy")
done
echo "equiv: $name ${#libs[@]} libraries"

# Write the reference from the RTL
removed_args=()
for port in $EQUIV_REMOVED; do
  removed_args+=(--remove-port "$port")
done
define_args=()
for define in ${EQUIV_DEFINES:-}; do
  define_args+=(-D "$define")
done
echo "equiv: $name reference from $(wc -w <<< "$EQUIV_RTL") RTL files${EQUIV_DEFINES:+ with $EQUIV_DEFINES}"
$EQUIV_SYNTH ref --top "$EQUIV_TOP" "${lib_args[@]}" "${removed_args[@]}" "${define_args[@]}" \
  --threads "$EQUIV_THREADS" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_RTL \
  > "$work/out/ref.log" 2>&1 || { tail -n 20 "$work/out/ref.log"; fail "the reference was not written"; }
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  fail "the reference was refused"
fi
if [ ! -e "$work/in/ref.v.boxes" ]; then
  fail "the reference has no box file"
fi

# Take the removed outputs off a copy of the netlist
echo "equiv: $name netlist $EQUIV_NETLIST, without ${EQUIV_REMOVED:-no port}"
if [ -n "$EQUIV_REMOVED" ]; then
  python3 "$(dirname "$0")/drop_ports.py" "$EQUIV_NETLIST" "$work/in/net.v" "$EQUIV_TOP" $EQUIV_REMOVED \
    || fail "cannot take $EQUIV_REMOVED off the netlist"
else
  cp "$EQUIV_NETLIST" "$work/in/net.v"
fi

# Give instances of the copy the names of the registers that they stand for
# A spare flop that an ECO connected keeps its spare's name, which pairs it
# with no register of the reference. Names carry no logic, so the renamed
# copy is equal to the netlist.
if [ -n "${EQUIV_RENAMED:-}" ]; then
  python3 "$(dirname "$0")/rename_instances.py" "$work/in/net.v" "$work/in/net_renamed.v" $EQUIV_RENAMED \
    || fail "cannot rename $EQUIV_RENAMED in the netlist"
  mv "$work/in/net_renamed.v" "$work/in/net.v"
fi

# Copy the synthesis stages as hints, which the checker never takes on trust
hints=
if [ -d "$EQUIV_STAGES" ]; then
  cp -r "$EQUIV_STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
  echo "equiv: $name hints from $EQUIV_STAGES"
else
  echo "equiv: $name has no synthesis stages at $EQUIV_STAGES, so the search runs without hints"
fi

# Write the job
quote_list() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "[${words[*]}]"
}
constants=
for port in $EQUIV_CONSTANTS; do
  constants+="${constants:+, }$port: 0"
done
clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  if [ -n "$hints" ]; then
    echo "$hints"
  fi
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
  echo "trace_vcd: 'out/difference.vcd'"
} > "$work/job.yaml"

# Run the check
echo "equiv: $name checking, clocks ${EQUIV_CLOCKS}, held at 0: ${EQUIV_CONSTANTS:-none}, wall budget $EQUIV_WALL s"
(cd "$work" && $EQUIV_CHECKER --config job.yaml) > "$work/out/eqcheck.out" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/out/eqcheck.out" | tail -n 1)
seconds=$((SECONDS - start))
echo "equiv: $name ${verdict:-no verdict}"

# Judge the exit, where only 0 proves the netlist equal
if [ "$expect" = unequal ]; then
  if [ $status -eq 1 ]; then
    echo "equiv: pass $name the damaged netlist was found unequal ($seconds s)"
    exit 0
  fi
  tail -n 20 "$work/out/eqcheck.out"
  fail "the damaged netlist was not found unequal, exit $status ($seconds s)"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$work/out/eqcheck.out"
  fail "exit $status, see $work/out/eqcheck.out ($seconds s)"
fi
echo "equiv: pass $name $EQUIV_NETLIST equals the RTL ($seconds s)"
