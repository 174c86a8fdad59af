#!/bin/sh
# ============================================================================
# gds.sh : GDS of a level, from its final DEF and the cells' GDS
# ============================================================================
#
# Usage: gds.sh DESIGN BUILD_DIR "EXTRA_LEFS" "EXTRA_GDS"
# The platform's KLayout technology and the flow's def2stream.py are used
# where they lie; the technology file is written into the build folder,
# since its LEF paths count from the DEF's folder. The fakeram SRAMs have
# no GDS in the kit and stay empty cells.

set -eu

design=$1
build_dir=$2
extra_lefs=$3
extra_gds=$4

platform=$FLOW_HOME/platforms/asap7
tech_lef=$platform/lef/asap7_tech_1x_201209.lef
cell_lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
cell_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" \
  --lef-files $tech_lef $cell_lefs $extra_lefs \
  --reference-dir "$build_dir"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build_dir/final.def" \
  -rd in_files="$cell_gds $extra_gds" \
  -rd seal_file="" \
  -rd out_file="$build_dir/final.gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
