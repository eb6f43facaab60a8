#!/bin/bash
# GDS of one level: the routed DEF merged with the cells' layouts (and the level below's GDS)
set -euo pipefail
design=$1
build=${BUILD_DIR:-build/$design}
platform=$FLOW_HOME/platforms/asap7
lef=$platform/lef

# Run-time copy of the kit's KLayout technology, pointed at the LEFs that the layout used
lefs="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $lef/fakeregfile_64x64.lef $lef/fakeregfile_128x64.lef"
gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
for block in ${BLOCKS:-}; do
  lefs="$lefs build/$block/$block.lef"
  gds="$gds build/$block/final.gds"
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build

# The register files have no layout in the kit, so they stay empty cells.
GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
  -rd in_files="$gds" -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map= -r $FLOW_HOME/util/def2stream.py
