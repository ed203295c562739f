#!/bin/bash
# make signoff: the flow to GDS, the sign-off command and the own checks
set -uo pipefail

threads=${THREADS:-8}

make views THREADS=$threads || {
  echo "signoff: the flow stopped before GDS"
  exit 1
}

declare -A result
failed=0
check() {
  local name=$1
  shift
  if "$@" > $logs/$name.log 2>&1; then
    result[$name]=pass
  else
    result[$name]=FAIL
    failed=1
  fi
}

# The command runs beside the own checks, which are light. SIGNOFF_ARGS
# adds options, such as --record to write the figures to runs/signoff.csv;
# SIGNOFF_JOBS sets its cores (4).
logs=build/own_checks
mkdir -p $logs
/usr/bin/time -a -o build/aisle_demod/logs/resources.txt -f "8_signoff %e s %M KB" \
  signoff run signoff/aisle_demod.toml -j ${SIGNOFF_JOBS:-4} ${SIGNOFF_ARGS:-} --out build/signoff/aisle_demod > $logs/signoff.log 2>&1 &
signoff_pid=$!

check scan_shift scripts/scan_shift.sh build/aisle_demod/6_final.v
check four_state scripts/four_state.sh
check idle_power scripts/idle_power.sh 6_final
check slvt_share env STAGE=6_final openroad -exit -no_init -threads 2 scripts/slvt_share.tcl
check utilization env STAGE=6_final openroad -exit -no_init -threads 2 scripts/utilization.tcl
check clock_report env STAGE=6_final openroad -exit -no_init -threads 4 scripts/clock_report.tcl
check view_check env THREADS=4 scripts/view_check.sh
check hold_cells env STAGE=6_final HOLD_CELLS_MAX=3000 openroad -exit -no_init -threads 4 scripts/hold_cells.tcl
# The floorplan check reads the placed database: the final one also holds
# fill, tree and repair cells, which the starting utilization leaves out.
check floorplan env CHECK_DB=build/aisle_demod/3_place.odb openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

wait $signoff_pid
signoff_status=$?
tail -1 $logs/signoff.log

for name in scan_shift four_state idle_power slvt_share utilization clock_report view_check hold_cells floorplan; do
  printf "%-14s %s  (%s)\n" $name ${result[$name]} $logs/$name.log
done
if [ $signoff_status -ne 0 ] || [ $failed -ne 0 ]; then
  exit 1
fi
