#!/bin/sh
# Trial top-route-28 (runs/2026-12-23-route-parasitics.rst): guides.tcl,
# then the flow's route and final stages without the ECO, in a build
# folder of its own (BUILD_DIR) that holds exp_setup.odb from repair.tcl.
set -e
cd "$(dirname "$0")/../../.."
export LEVEL=svendborg_wdb BUILD_DIR=${TRIAL_DIR:?set TRIAL_DIR to the trial build folder} PROJECT_ROOT=$(pwd) FLOW_HOME=$FLOW_HOME CORNERS="slow fast" ABSTRACT_DIR=abstract
L=$BUILD_DIR/logs
echo "grt start $(date +%H:%M)"
openroad -exit -no_init -threads 14 -log $L/5_1_grt.log flow/trials/route_parasitics/guides.tcl > /dev/null 2>&1
echo "route start $(date +%H:%M)"
openroad -exit -no_init -threads 14 -log $L/5_route.log flow/scripts/route.tcl > /dev/null 2>&1
cp $BUILD_DIR/5_route.odb $BUILD_DIR/5_eco.odb
echo "final start $(date +%H:%M)"
openroad -exit -no_init -threads 14 -log $L/6_final.log flow/scripts/final.tcl > /dev/null 2>&1
echo "done $(date +%H:%M)"
