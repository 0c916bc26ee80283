#!/usr/bin/env bash
set -euo pipefail

stage=$1
script=$2
shift 2
export BUILD_DIR=${BUILD_DIR:-build/indri_feq}
# Placement and routing results follow the thread count, so every stage runs on eight threads
# whatever NUM_CORES the caller gives; the digest below need not name it.
export NUM_CORES=8
build=$BUILD_DIR
mkdir -p "$build/logs"

# A stage is redone only when the content of its script or inputs has changed since its last good run.
digest=$(for file in "$script" "$@"; do
  printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$file"
done | sha256sum | cut -c1-64)
stamp=$build/$stage.sha256
output=$build/$stage.odb
# The GDS stages: 6_repair_gds streams the repair stage for the antenna stage, 6_gds the final one.
[[ $stage == 6_gds ]] && export GDS_STAGE=6_final
[[ $stage == 6_repair_gds ]] && export GDS_STAGE=6_repair
[[ $stage == *_gds ]] && output=$build/$GDS_STAGE.gds
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$stage: up to date"
  exit 0
fi
rm -f "$stamp"

fail() {
  tail -n 30 "$log"
  echo "$stage: failed, see $log"
  exit 1
}

start=$(date +%s)
log=$build/logs/$stage.log
if [[ $stage == 1_synth ]]; then
  orfs_home=$(realpath -m "${ORFS_HOME:-build/flow/orfs}")
  orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk"
        WORK_HOME="$orfs_home" NUM_CORES="$NUM_CORES" VERILOG_FILES="$(realpath $RTL | tr '\n' ' ')")
  "${orfs[@]}" clean_synth > "$log" 2>&1 || fail
  "${orfs[@]}" synth >> "$log" 2>&1 || fail
  results=$orfs_home/results/ihp-sg13g2/indri_feq/base
  cp "$results/1_synth.odb" "$build/1_synth.odb"
  cp "$results/1_2_yosys.v" "$build/1_synth.v"
elif [[ $stage == *_gds ]]; then
  # KLayout finds the kit's seal ring PCell through KLAYOUT_PATH.
  PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r "$script" > "$log" 2>&1 || fail
else
  openroad -no_init -threads "$NUM_CORES" -exit "$script" > "$log" 2>&1 || fail
fi

echo "$digest" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
