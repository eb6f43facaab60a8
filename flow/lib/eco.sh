#!/bin/bash
# ECO stage with fresh attempts: a level's ECO script may list nets whose pins lost access
# (DRT-1231) in $build/eco_access_nets.txt and fail; the stage then runs again from the
# routed database with those nets' wires destroyed, up to five attempts in all. top-eco-11
# took four: three scan-input nets lost access one after another, one of them listed from
# top-eco-10's run after a second attempt that was stopped by hand.
# usage: flow/lib/eco.sh (DESIGN, DESIGN_JSON and the build folder as for any stage)
set -u
build=${BUILD_DIR:-build/$DESIGN}
access=$build/eco_access_nets.txt
rm -f "$access"
for attempt in 1 2 3 4 5; do
  echo "eco attempt $attempt"
  before=$(cat "$access" 2>/dev/null | wc -l)
  if CORNERS="SS FF" openroad -no_init -exit flow/lib/eco.tcl; then
    exit 0
  fi
  after=$(cat "$access" 2>/dev/null | wc -l)
  if [ "$after" -le "$before" ]; then
    echo "eco: attempt $attempt failed without a new net to route again"
    exit 1
  fi
done
echo "eco: five attempts failed"
exit 1
