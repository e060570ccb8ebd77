#!/usr/bin/env bash
# ORFS synthesis of one level, netlist and area report copied to the level's folder
set -euo pipefail
level=$1
work=$FLOW_BUILD/$level/orfs
results=$work/results/asap7/$level/base

rm -rf "$work"
# The two synthesis steps must run in turn, even under a parallel make.
make -j1 --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$ACS_ROOT/flow/$level/config.mk" \
  WORK_HOME="$work" \
  NUM_CORES="$FLOW_THREADS" \
  DONT_USE_CELLS="$SYNTH_DONT_USE" \
  do-yosys-canonicalize do-yosys

# Slang hands the black-boxed partitions their localparams as parameters,
# which OpenROAD's netlist reader rejects, so the top's instances lose them.
perl -ne '
  if (/^(\s*)(acs_bank|acs_order) #\($/) { ($indent, $name, $skip) = ($1, $2, 1); next }
  if ($skip) { if (/^\s*\) (\S+) \($/) { print "$indent$name $1 (\n"; $skip = 0 } next }
  print' "$results/1_2_yosys.v" > "$FLOW_BUILD/$level/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "$FLOW_BUILD/$level/1_synth_stat.txt"
