#!/usr/bin/env bash
# Sign-off of both levels

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
build=${BUILD:-build}
jobs=${SIGNOFF_JOBS:-8}
skip_runs=${SIGNOFF_SKIP_RUNS:-0}
release=${SIGNOFF_RELEASE:-0}
record=${SIGNOFF_RECORD:-0}
make=${MAKE:-make}
export PRODUCT=${PRODUCT:-foremast_gmf}
logs=$build/signoff_logs
mkdir -p "$logs"
names=()
declare -A verdict

now() {
  date +%H:%M:%S
}

# Keep the verdict of one step
record() {
  names+=("$1")
  verdict[$1]=$2
}

# Record a step whose inputs are missing
missing() {
  record "$1" FAIL
  echo "signoff: FAIL  $1 not run: $2"
}

# Run one step with its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: start $name at $(now), log $logs/$name.log"
  if "$@" > "$logs/$name.log" 2>&1; then
    record "$name" PASS
    echo "signoff: pass  $name ($((SECONDS - start)) s)"
  else
    record "$name" FAIL
    echo "signoff: FAIL  $name ($((SECONDS - start)) s)"
    { grep -E 'FAIL|Error|ERROR' "$logs/$name.log" || tail -n 10 "$logs/$name.log"; } | tail -n 10 | sed 's/^/    /'
  fi
}

# Run sign-off on one level and write the word of its last line
signoff_run() {
  local level=$1
  local start=$SECONDS
  local log=$logs/signoff_$level.log
  echo "signoff: start sign-off of $level at $(now), log $log"
  local bars=()
  [ "$release" = 1 ] && bars+=(--release)
  [ "$record" = 1 ] && bars+=(--record)
  signoff run "$config/$level.toml" --out "$build/signoff/$level" -j "$jobs" "${bars[@]}" > "$log" 2>&1
  local last
  last=$(grep '^SIGNOFF ' "$log" | tail -n 1)
  local word
  word=$(awk '{print $2}' <<< "$last")
  case $word in
    PASS|OPEN|FAIL|PARTIAL|ERROR) ;;
    *) word=FAIL; last="no verdict line, see $log" ;;
  esac
  echo "$word" > "$logs/verdict_$level"
  echo "signoff: done  $level ($((SECONDS - start)) s): $last"
}

# Keep the verdict that a sign-off run wrote
signoff_collect() {
  local word=FAIL
  [ -s "$logs/verdict_$1" ] && word=$(cat "$logs/verdict_$1")
  record "$1" "$word"
}

# Sign off one level once its flow step has passed
signoff_level() {
  local level=$1 unbuilt=$2
  if [ "$skip_runs" = 1 ]; then
    missing "$level" "SIGNOFF_SKIP_RUNS=1 left its sign-off run out"
  elif [ "${verdict[flow-$level]}" != PASS ]; then
    missing "$level" "$unbuilt"
  else
    signoff_run "$level"
    signoff_collect "$level"
  fi
}

# Find the product's levels
# The ECO level is empty for a product without one.
read -r bank top eco < <("$make" --no-print-directory -s product-levels)
if [ -z "$top" ]; then
  echo "signoff: FAIL  make names no levels for product $PRODUCT"
  exit 1
fi

# Sign-off configurations
# The project's configurations name the files under build/. For another
# build folder a copy with that folder's paths is written into it. Sign-off
# keeps the digests of inputs inside the project alone, so the top's levels
# check finds the partition's run only for a build folder inside it.
if [ "$(realpath -m "$build")" = "$(realpath -m build)" ]; then
  config=signoff
else
  config=$build/signoff_config
  mkdir -p "$config"
  for file in $bank $top $eco foremast_gmf_common; do
    sed -e "s|\"build/|\"$build/|g" -e "s|\"signoff/foremast_gmf_common.toml\"|\"$config/foremast_gmf_common.toml\"|" \
      "signoff/$file.toml" > "$config/$file.toml"
  done
  case $build in
    /*) [[ $build/ == "$(pwd -P)"/* ]] || echo "signoff: note: $build lies outside the project, where the top's levels check cannot match the partition's run" ;;
  esac
fi
if [ "$release" = 1 ] && [ "$record" = 1 ]; then
  echo "signoff: FAIL  a release run compares with the record and cannot write it: record in a run of its own"
  exit 1
fi
echo "signoff: $PRODUCT, levels $bank and $top${eco:+ and the ECO level $eco}"
echo "signoff: build folder $build, sign-off with -j $jobs, configurations in $config"
[ "$release" = 1 ] && echo "signoff: every level runs with the release bars (--release)"
[ "$record" = 1 ] && echo "signoff: both levels write their figures to runs/signoff.csv (--record)"

# Build the partition, then sign it off while the top is built
rm -f "$logs"/verdict_*
step "flow-$bank" "$make" --no-print-directory BUILD="$build" "gds-$bank" "views-$bank"
partition_run=""
if [ "$skip_runs" = 1 ]; then
  missing "$bank" "SIGNOFF_SKIP_RUNS=1 left its sign-off run out"
elif [ "${verdict[flow-$bank]}" != PASS ]; then
  missing "$bank" "its layout was not built"
else
  signoff_run "$bank" &
  partition_run=$!
fi
step "flow-$top" "$make" --no-print-directory BUILD="$build" "gds-$top"
if [ -n "$partition_run" ]; then
  wait "$partition_run"
  signoff_collect "$bank"
fi

# Sign off the top, which reads the partition's run
signoff_level "$top" "its layout was not built"

# Run the project's checks on the routed layouts
checks=("$make" --no-print-directory BUILD="$build" CHECKS="$build/checks_signoff" CHECKS_STAGE=6_final
  "CHECKS_SPEF_$bank=$build/signoff/$bank/parasitics/CORNER.spef"
  "CHECKS_SPEF_$top=$build/signoff/$top/parasitics/CORNER.spef")
both_built=$([ "${verdict[flow-$bank]}" = PASS ] && [ "${verdict[flow-$top]}" = PASS ] && echo 1)
missing_parasitics=""
for level in "$bank" "$top"; do
  for corner in SS FF; do
    [ -s "$build/signoff/$level/parasitics/$corner.spef" ] || missing_parasitics="$missing_parasitics $level/$corner"
  done
done
if [ "$skip_runs" = 1 ] && [ -z "$missing_parasitics" ]; then
  echo "signoff: note: the flat checks read the parasitics of earlier sign-off runs in $build/signoff"
fi
for check in check-slvt check-insertion check-timing check-budgets check-scan check-reset check-latency; do
  if [ -z "$both_built" ]; then
    missing "$check" "a level's layout was not built"
  elif [[ $check =~ ^check-(insertion|timing|budgets)$ ]] && [ -n "$missing_parasitics" ]; then
    missing "$check" "no sign-off parasitics for$missing_parasitics"
  else
    step "$check" "${checks[@]}" "$check"
  fi
done
for level in "$bank" "$top"; do
  if [ "${verdict[flow-$level]}" != PASS ]; then
    missing "check-floorplan-$level" "its layout was not built"
  else
    step "check-floorplan-$level" "$make" --no-print-directory BUILD="$build" CHECK_STAGE=6_final "check-floorplan-$level"
  fi
done

# Make the change of eco/ on the top's final layout and sign it off
# The ECO stage first holds the rebuilt layouts to release 1.2's digests. A
# product without an ECO level leaves this out.
if [ -n "$eco" ]; then
  if [ "${verdict[flow-$top]}" != PASS ]; then
    missing "flow-$eco" "the top's layout was not built"
  else
    step "flow-$eco" "$make" --no-print-directory BUILD="$build" eco-source "synth-$eco" "gds-$eco"
  fi
  signoff_level "$eco" "its layout was not built"

  # Run the project's checks on the patched layout
  eco_checks=("$make" --no-print-directory BUILD="$build" CHECKS="$build/checks_eco" CHECKS_STAGE=6_final
    "CHECKS_DIR_$top=$build/$eco"
    "CHECKS_SPEF_$bank=$build/signoff/$bank/parasitics/CORNER.spef"
    "CHECKS_SPEF_$top=$build/signoff/$eco/parasitics/CORNER.spef")
  for check in check-insertion check-timing check-budgets check-scan check-reset check-latency; do
    if [ "${verdict[flow-$eco]}" != PASS ]; then
      missing "eco-$check" "the patched layout was not built"
    elif [[ $check =~ ^check-(insertion|timing|budgets)$ ]] && [ ! -s "$build/signoff/$eco/parasitics/SS.spef" ]; then
      missing "eco-$check" "no sign-off parasitics of the patched layout"
    else
      step "eco-$check" "${eco_checks[@]}" "$check"
    fi
  done
fi

# Write the hand-off views
if [ -z "$both_built" ]; then
  missing handoff "a level's layout was not built"
else
  step handoff "$make" --no-print-directory BUILD="$build" handoff
  grep -E '^[a-z_]+: SPEF' "$logs/handoff.log" | sed 's/^/    /'
  echo "signoff: hand-off views listed in $build/handoff/README.md"
fi

# Give the verdicts
failed=0
for name in "${names[@]}"; do
  echo "signoff: $name ${verdict[$name]}"
  [ "${verdict[$name]}" = PASS ] || failed=$((failed + 1))
done
echo "signoff: logs in $logs"
if [ "$failed" -eq 0 ]; then
  echo "signoff: PASS  every level and check at $(now)"
else
  echo "signoff: FAIL  $failed of ${#names[@]} levels and steps did not pass, at $(now)"
  exit 1
fi
