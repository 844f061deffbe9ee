#!/bin/sh
set -e
build=${BUILD:-build/dge}
threads=${THREADS:-4}
views=$build/views
run=$build/views-run
openroad="openroad -no_init -no_splash -exit -threads $threads"
rm -rf "$views" "$run"
mkdir -p "$views" "$run"

step() {
  name=$1
  shift
  /usr/bin/time -o "$run/$name.time" -f "$name: %e s" "$@" > "$run/$name.log" 2>&1 \
    || { tail -n 30 "$run/$name.log"; exit 1; }
  cat "$run/$name.time"
}

# DATABASE AND GDS
step copy sh -c "cp '$build/final.odb' '$views/dge.odb' && cp '$build/final.gds' '$views/dge.gds'"

# ABSTRACT, NETLIST, PIN ORDER, SPEF AND FUNCTIONAL SDC
step layout env BUILD="$build" THREADS="$threads" PART=layout SDC=constraints/dge_func.sdc \
  $openroad flow/views.tcl
grep -E "^(ok|FAIL) |pins on the" "$run/layout.log"

# SHIFT SDC
step shift env BUILD="$build" THREADS="$threads" PART=shift SDC=constraints/dge_shift.sdc \
  $openroad flow/views.tcl

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc, so the models are
# timed with a run-time copy of the functional constraints that has no set_driving_cell.
grep -v '^set_driving_cell ' constraints/dge_func.sdc > "$run/dge_func_model.sdc"
test $(($(wc -l < constraints/dge_func.sdc) - $(wc -l < "$run/dge_func_model.sdc"))) -eq 1 \
  || { echo "constraints/dge_func.sdc must hold exactly one set_driving_cell line"; exit 1; }

# Each corner is written in a session of its own, since with several corners loaded every
# model takes the slow corner's clock-to-output.
for corner in ss tt ff; do
  step liberty_$corner env BUILD="$build" THREADS="$threads" PART=liberty CORNERS=$corner \
    SDC="$run/dge_func_model.sdc" $openroad flow/views.tcl
  grep -E "^insertion " "$run/liberty_$corner.log"
done

# CHECKS
status=0
env BUILD="$build" PART=check $openroad flow/views.tcl > "$run/check.log" 2>&1 || status=1
cat "$run/check.log"

# SIZES
for file in "$views"/*; do
  echo "view $(basename "$file") $(wc -c < "$file") bytes"
done
exit $status
