#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
passed=0
failed=0
jobs=${CI_JOBS:-8}

# Run one step into its log and count it. A step that must pass is 'pass';
# one that is 'miss' is listed in signoff/pending, so its failure counts as
# a listed miss, and a pass with the row left fails, since the row must go.
run_step() {
  local name=$1 want=$2
  shift 2
  local start=$SECONDS status=0
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  local took="($((SECONDS - start)) s)"
  if [ "$want" = miss ] && [ $status -ne 0 ]; then
    passed=$((passed + 1))
    echo "ci: miss  $name fails as listed in signoff/pending $took"
    tail -n 3 "build/ci/$name.log" | sed 's/^/    /'
  elif [ "$want" = miss ]; then
    failed=$((failed + 1))
    echo "ci: FAIL  $name passes, so its row in signoff/pending must go $took"
  elif [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: pass  $name $took"
  else
    failed=$((failed + 1))
    echo "ci: FAIL  $name $took"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
  grep -E '^(SIGNOFF|floorplan: [0-9]+ checks|slack: (pass|FAIL)|equiv: |FAIL|PASS  |BENCH)' "build/ci/$name.log" | tail -n 12 | sed 's/^/    /'
}

# Run a step that must pass
step() {
  echo "ci: start $1"
  run_step "$1" pass "${@:2}"
}

# Run a step whose failure is a listed miss, while its row stands in
# signoff/pending
listed_step() {
  local name=$1 key=$2
  shift 2
  if grep -q "^$key " signoff/pending; then
    echo "ci: start $name (listed in signoff/pending)"
    run_step "$name" miss "$@"
  else
    step "$name" "$@"
  fi
}

mkdir -p build/ci

# Check the locked limits, design descriptions and benches
step eco_source make eco-source
for level in gmf_bank foremast_gmf foremast_gmf_eco; do
  step "bench_$level" signoff run "signoff/$level.toml" --only lock,design,bench -j "$jobs" --out "build/ci/signoff_bench_$level"
done

# Check coverage and mutants
for level in gmf_bank foremast_gmf foremast_gmf_eco; do
  step "mutants_$level" signoff run "signoff/$level.toml" --only coverage,mutants -j "$jobs" --out "build/ci/signoff_mutants_$level"
done

# Build both levels at full size through detailed routing to GDS
step flow_gmf_bank make gds-gmf_bank views-gmf_bank
step flow_foremast_gmf make gds-foremast_gmf

# Make the change of eco/ on the top's final layout, which first holds the
# rebuilt layouts to release 1.2's digests
step flow_foremast_gmf_eco make eco-source synth-foremast_gmf_eco gds-foremast_gmf_eco

# Prove the final netlists equal to the RTL
step equiv make equiv
step equiv_selftest make equiv-selftest
listed_step equiv_foremast_gmf_eco equiv-foremast_gmf_eco make equiv-foremast_gmf_eco

# Judge the slack of every final layout at both corners
for level in gmf_bank foremast_gmf foremast_gmf_eco; do
  listed_step "slack_$level" "slack-$level" make "check-slack-$level"
done

# Hold the routed layouts to the floorplan targets
step floorplan_gmf_bank make check-floorplan-gmf_bank CHECK_STAGE=6_final
step floorplan_foremast_gmf make check-floorplan-foremast_gmf CHECK_STAGE=6_final
step floorplan_selftest make check-floorplan-selftest

# Judge constraints and taps before routing
step early_gmf_bank signoff run signoff/gmf_bank.toml --early build/gmf_bank/4_place.def -j "$jobs" --out build/ci/early_gmf_bank
step early_foremast_gmf signoff run signoff/foremast_gmf.toml --early build/foremast_gmf/4_place.def -j "$jobs" --out build/ci/early_foremast_gmf
# The ECO places nothing: its early check takes the top's placed layout,
# which is its own below the metal
step early_foremast_gmf_eco signoff run signoff/foremast_gmf_eco.toml --early build/foremast_gmf/4_place.def -j "$jobs" --out build/ci/early_foremast_gmf_eco

# Four-bank derivative
# Its levels come from make. Both are built to their final layouts, whose
# netlists the equivalence checker then proves equal to the RTL.
derivative=foremast_gmf_n4
read -r bank top _ < <(make -s --no-print-directory PRODUCT=$derivative product-levels)
echo "ci: derivative $derivative, levels $bank and $top"
for level in "$bank" "$top"; do
  step "bench_$level" signoff run "signoff/$level.toml" --only lock,design,bench -j "$jobs" \
    --out "build/ci/signoff_bench_$level"
  step "mutants_$level" signoff run "signoff/$level.toml" --only coverage,mutants -j "$jobs" \
    --out "build/ci/signoff_mutants_$level"
done
step "flow_$bank" make PRODUCT=$derivative "finish-$bank" "views-$bank"
step "flow_$top" make PRODUCT=$derivative "finish-$top"
step "equiv_$derivative" make PRODUCT=$derivative equiv
for level in "$bank" "$top"; do
  listed_step "slack_$level" "slack-$level" make PRODUCT=$derivative "check-slack-$level"
done
for level in "$bank" "$top"; do
  step "floorplan_$level" make PRODUCT=$derivative "check-floorplan-$level" CHECK_STAGE=6_final
done
for level in "$bank" "$top"; do
  step "early_$level" signoff run "signoff/$level.toml" --early "build/$level/4_place.def" -j "$jobs" --out "build/ci/early_$level"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
