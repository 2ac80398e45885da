#!/bin/sh
# =====================================================================
# synth.sh
# Synthesis of one level through the flow's Yosys scripts
# =====================================================================
set -eu

level=$1
sources=$2
dont_use=$3
root=$(pwd)
work=$root/build/flow/$level/orfs

# The flow runs from its own folder.
absolute=""
for file in $sources; do
  case $file in
    /*) absolute="$absolute $file" ;;
    *)  absolute="$absolute $root/$file" ;;
  esac
done

make -C "$FLOW_HOME" --no-print-directory \
  DESIGN_CONFIG="$root/flow/$level.mk" WORK_HOME="$work" FLOW_VARIANT=base \
  PROJECT_ROOT="$root" RTL_FILES="$absolute" DONT_USE_CELLS="$dont_use" \
  NUM_CORES=8 do-yosys-canonicalize do-yosys

# Yosys writes the black-box partition's parameters on its instances,
# which OpenSTA's netlist reader does not take; the hardened partition
# has them built in.
perl -0pe 's/\bwdb_subchannel #\((?:\s*\.\w+\([^()]*\),?)+\s*\)/wdb_subchannel/g' \
  "$work/results/asap7/$level/base/1_2_yosys.v" > "$root/build/flow/$level/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "$root/build/flow/$level/1_synth_stat.txt"
