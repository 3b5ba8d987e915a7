#!/bin/bash
# Bogor-MDS GDS stream

set -euo pipefail
run_dir=$FLOW_RUN_DIR
platform=$FLOW_HOME/platforms/asap7

# Write the KLayout technology with the LEFs that the DEF was written with
# The LEF paths in the technology count from the DEF's folder.
echo "gds: writing $run_dir/klayout.lyt"
cp $platform/lef/asap7_tech_1x_201209.lef $run_dir/klayout_tech.lef
python3 $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $run_dir/klayout.lyt \
    --lef-files $run_dir/klayout_tech.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $VIEWS_DIR/fakeram7_256x32.lef \
        $VIEWS_DIR/fakeregfile_64x64.lef \
    --reference-dir $run_dir

# Stream the DEF and merge the cells' GDS
# The fake macros have no GDS, so their cells are allowed to stay empty.
echo "gds: streaming $run_dir/final.def"
rm -f $run_dir/final.gds
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=bogor_mds \
    -rd in_def=$run_dir/final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file=$run_dir/final.gds \
    -rd tech_file=$run_dir/klayout.lyt \
    -rd layer_map= \
    -r $FLOW_HOME/util/def2stream.py
test -s $run_dir/final.gds
echo "gds: wrote $run_dir/final.gds"
