#!/bin/sh
# Streams the final DEF to GDS with the platform's cell layouts.
set -e
build=${BUILD:-build/dge}
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build/gds"

# TECHNOLOGY FILE
# The platform's file names its LEF relative to the DEF, so a run-time copy lists every LEF
# by its absolute path; without them the GDS would lose its vias with only a warning.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output "$build/gds/asap7.lyt" \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
  --reference-dir "$(cd "$build" && pwd)"

# MERGE
# The register file macro has an abstract only, so its cell stays empty in the stream.
GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz \
  -rd design_name=dge \
  -rd in_def="$build/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$build/gds/asap7.lyt" \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
