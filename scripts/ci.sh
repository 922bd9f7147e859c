#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
passed=0
failed=0
jobs=${CI_JOBS:-8}

step() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "ci: FAIL  $name ($((SECONDS - start)) s)"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
  grep -E '^(SIGNOFF|floorplan: [0-9]+ checks|equiv: |FAIL|PASS  |BENCH)' "build/ci/$name.log" | tail -n 12 | sed 's/^/    /'
}

mkdir -p build/ci

# Check the locked limits, design descriptions and benches
for level in gmf_bank foremast_gmf; do
  step "bench_$level" signoff run "signoff/$level.toml" --only lock,design,bench -j "$jobs" --out "build/ci/signoff_bench_$level"
done

# Check coverage and mutants
for level in gmf_bank foremast_gmf; do
  step "mutants_$level" signoff run "signoff/$level.toml" --only coverage,mutants -j "$jobs" --out "build/ci/signoff_mutants_$level"
done

# Build both levels at full size through detailed routing to GDS
step flow_gmf_bank make gds-gmf_bank views-gmf_bank
step flow_foremast_gmf make gds-foremast_gmf

# Prove the final netlists equal to the RTL
step equiv make equiv
step equiv_selftest make equiv-selftest

# Hold the routed layouts to the floorplan targets
step floorplan_gmf_bank make check-floorplan-gmf_bank CHECK_STAGE=6_final
step floorplan_foremast_gmf make check-floorplan-foremast_gmf CHECK_STAGE=6_final
step floorplan_selftest make check-floorplan-selftest

# Judge constraints and taps before routing
step early_gmf_bank signoff run signoff/gmf_bank.toml --early build/gmf_bank/4_place.def -j "$jobs" --out build/ci/early_gmf_bank
step early_foremast_gmf signoff run signoff/foremast_gmf.toml --early build/foremast_gmf/4_place.def -j "$jobs" --out build/ci/early_foremast_gmf

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
