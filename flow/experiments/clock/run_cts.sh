#!/bin/bash
# usage: run_cts.sh NAME [ORFS variable=value ...]
# Builds the station's clock tree again from a copy of its placed database, in EXPERIMENT_DIR/NAME.
set -euo pipefail

name=$1
shift
project=$(cd "$(dirname "$0")/../../.." && pwd)
experiments=${EXPERIMENT_DIR:?set EXPERIMENT_DIR}
placed=${PLACED_DIR:-$experiments/source}
work=$experiments/runs/$name
results=$work/results/ihp-sg13g2/tas_station/base
core=${PIN_CORE:?set PIN_CORE}

rm -rf "$work"
mkdir -p "$results"
cp "$placed/3_place.odb" "$placed/3_place.sdc" "$results/"

taskset -c "$core" make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$project/flow/tas_station/config.mk" PROJECT_ROOT="$project" WORK_HOME="$work" \
  NUM_CORES=1 FLOW_SDC="$placed/flow.sdc" "$@" do-cts > "$work/make.log" 2>&1

export ODB=$results/4_cts.odb SDC=$results/4_cts.sdc PARASITICS=placement
cd "$project"
taskset -c "$core" openroad -exit -no_splash -threads 1 flow/reports/clock_arrivals.tcl > "$work/arrivals.log" 2>&1
taskset -c "$core" openroad -exit -no_splash -threads 1 flow/experiments/clock/tree_levels.tcl > "$work/levels.log" 2>&1
taskset -c "$core" openroad -exit -no_splash -threads 1 flow/experiments/clock/tree_timing.tcl > "$work/timing.log" 2>&1
