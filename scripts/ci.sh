#!/bin/bash
# The CI test: the model's cases and the function checks run beside the
# flow through placement, then early sign-off and the floorplan check run
# side by side.
set -uo pipefail

mkdir -p build/ci
config=signoff/aisle_demod.toml

# function checks
# The mutants get a run of their own. In a shared run their bench build
# waits for the bench and coverage builds, which take all of its cores.
signoff run $config --only lock,design,bench,coverage -j 2 --out build/signoff/ci_function \
  > build/ci/function.log 2>&1 &
function_pid=$!
signoff run $config --only mutants -j 3 --out build/signoff/ci_mutants \
  > build/ci/mutants.log 2>&1 &
mutants_pid=$!

# model cases against the committed ones
# The model writes into a scratch folder, so a stale case fails the job
# instead of being overwritten.
cases_status=0
rm -rf build/ci/cases
if python3 model/make_cases.py build/ci/cases > build/ci/cases.log 2>&1; then
  diff -r -x README.rst tests/cases build/ci/cases > build/ci/cases_diff.log 2>&1 || cases_status=1
else
  cases_status=1
fi
if [ $cases_status -eq 0 ]; then
  echo "cases: the model writes the committed cases"
else
  echo "cases: FAIL, the model's cases differ from tests/cases or it stopped"
  tail -n 20 build/ci/cases.log build/ci/cases_diff.log
fi

# flow through placement
flow_status=0
make place THREADS=8 || flow_status=1
echo "placement ended at $SECONDS s"

# early sign-off and floorplan check
floorplan_status=1
if [ $flow_status -eq 0 ]; then
  signoff run $config --early build/aisle_demod/3_place.odb -j 4 --out build/signoff/ci_early \
    > build/ci/early.log 2>&1 &
  early_pid=$!
  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > build/ci/floorplan.log 2>&1
  floorplan_status=$?
  grep -E "^(FAIL|pass)|CHECK" build/ci/floorplan.log || floorplan_status=1
  [ $floorplan_status -eq 0 ] || tail -20 build/ci/floorplan.log
  wait $early_pid || flow_status=1
  cat build/ci/early.log
  echo "early sign-off and floorplan check ended at $SECONDS s"
else
  echo "early sign-off and floorplan check not run: placement failed"
fi

wait $function_pid
function_status=$?
cat build/ci/function.log
wait $mutants_pid
mutants_status=$?
cat build/ci/mutants.log

passed=0
failed=0
for result in $function_status $mutants_status $cases_status $flow_status $floorplan_status; do
  if [ "$result" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
