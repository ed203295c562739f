#!/bin/bash
# The held route of the changed nets (eco/route_held.tcl), each scratch
# route followed by eco/corner_probe.py, which lists the new wires that
# came within the M2/M3 corner-to-corner spacing of a held corner.
#   eco/route_held.sh ECO_DIR "OPENROAD COMMAND" TECH_LEF
#
# HELD_PASSES (default 2) sets the number of scratch routes. Each later
# route adds a keepout at every corner the probe listed as offset by at
# most a few nanometres in one axis (the pairs that the scratch LEF's
# diagonal spacing does not catch), and the stage fails if such pairs are
# left after the last. With HELD_PASSES=1 the pairs are only listed
# (reports/corner_pairs.rpt), as for run17 and run18.
# Any marker the router leaves fails the stage.
set -uo pipefail
dir=$1
openroad_cmd=$2
tech_lef=$3
passes=${HELD_PASSES:-2}

rm -f $dir/6_1_keepouts
touch $dir/6_1_keepouts
for pass in $(seq 1 $passes); do
  log=$dir/logs/6_1_route_scratch_$pass.log
  if ! HELD_DIR=$dir HELD_STEP=scratch /usr/bin/time -a -o $dir/logs/resources.txt -f "eco_route_scratch_$pass %e s %M KB" \
      $openroad_cmd eco/route_held.tcl > $log 2>&1; then
    tail -20 $log
    echo "route_held: scratch route $pass failed"
    exit 1
  fi
  grep -E "^held:|^markers" $log
  keepouts=$dir/6_1_keepouts
  [ $pass -lt $passes ] || keepouts=/dev/null
  python3 eco/corner_probe.py $dir/6_1_scratch.def $dir/6_0_edit.changed $tech_lef $keepouts \
    > $dir/reports/corner_pairs.rpt 2>&1
  status=$?
  tail -1 $dir/reports/corner_pairs.rpt
  if [ $status -eq 0 ]; then
    echo "route_held: route $pass leaves no corner pair that needs a keepout"
    exit 0
  elif [ $status -ne 3 ]; then
    cat $dir/reports/corner_pairs.rpt
    echo "route_held: the corner probe failed"
    exit 1
  fi
done
if [ $passes -gt 1 ]; then
  echo "route_held: nearly aligned corner pairs are left after route $passes"
  exit 1
fi
echo "route_held: corner pairs listed in $dir/reports/corner_pairs.rpt, not cleared (one route only)"
exit 0
