#!/bin/bash
# GDS of a level's final DEF, streamed with the platform's KLayout technology and layer map
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
level_dir=$(dirname "$DEF_IN")

# LEFs of the cells and of every kit macro that the DEF places
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in $(grep -o ' fake[a-z0-9_]* ' "$DEF_IN" | sort -u); do
  lefs="$lefs $platform/lef/$macro.lef"
done

# A top's partitions come from their own routed builds. They are the masters
# of its components; the level's own name (DESIGN) is not one, or the
# level's previous GDS would be merged into the new one.
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
# Streamed with the cells' GDS beside them, every cell that a partition
# shares with the top held its shapes two or three times (run 39), so the
# partitions are left empty here and put in whole afterwards.
partitions=$(awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $1 == "-" && $3 ~ /^acs_[a-z]+$/ {print $3}' "$DEF_IN" | sort -u)
partition_gds=""
for partition in $partitions; do
  lefs="$lefs $FLOW_BUILD/$partition/handoff/$partition.lef"
  partition_gds="$partition_gds $FLOW_BUILD/$partition/$partition.gds"
done

# The technology's LEF paths count from the DEF's folder. Written from
# elsewhere, the GDS would lose its vias with only a warning.
$FLOW_PYTHON $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $level_dir/klayout.lyt \
  --lef-files $lefs \
  --reference-dir $level_dir

# The kit's memories have no layout, so their cells stay empty, and so do
# the partitions until they are put in below.
export GDS_ALLOW_EMPTY='fake.*|acs_.*'
klayout -zz \
  -rd design_name=$LEVEL \
  -rd in_def=$DEF_IN \
  -rd in_files="$gds_files" \
  -rd seal_file= \
  -rd out_file=$GDS_OUT \
  -rd tech_file=$level_dir/klayout.lyt \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py

if [ -n "$partition_gds" ]; then
  $FLOW_PYTHON $(dirname "$0")/merge_gds.py --top "$GDS_OUT" --partitions $partition_gds --out "${GDS_OUT%.gds}_merged.gds"
  mv "${GDS_OUT%.gds}_merged.gds" "$GDS_OUT"
fi
