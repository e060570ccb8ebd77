#!/usr/bin/env bash
# ORFS synthesis of one level, netlist and area report copied to the level's folder
set -euo pipefail
level=$1
work=$FLOW_BUILD/$level/orfs

rm -rf "$work"
make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$ACS_ROOT/flow/$level/config.mk" \
  WORK_HOME="$work" \
  NUM_CORES="$FLOW_THREADS" \
  DONT_USE_CELLS="$SYNTH_DONT_USE" \
  synth

cp "$work/results/asap7/$level/base/1_2_yosys.v" "$FLOW_BUILD/$level/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "$FLOW_BUILD/$level/1_synth_stat.txt"
