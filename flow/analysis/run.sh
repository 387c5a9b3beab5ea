#!/usr/bin/env bash
# Hold study of a signed-off build (flow/analysis/README.rst):
#   flow/analysis/run.sh BUILD SIGNOFF_TIMING OUT
# BUILD is the flow's build folder (build/che_node), SIGNOFF_TIMING the
# sign-off run's timing folder (build/signoff/che_node/timing), OUT a new
# folder for the tables and the sessions' logs.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
build=$1 timing=$2 out=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
jobs=${STUDY_JOBS:-3} threads=${STUDY_THREADS:-2}
for f in "$build/final/che_node.odb" "$build/final/che_node.spef" "$build/final/che_node.def" \
         "$build/results/5_1_grt.odb" "$build/results/5_1b_grt_shift.odb" "$timing/func/FF/sta.tsv"; do
  test -f "$f" || { echo "STUDY FAIL no $f"; exit 1; }
done
mkdir -p "$out"
session() { # log, script, environment...
  local log=$1 script=$2; shift 2
  env PLATFORM_DIR="$platform" "$@" openroad -no_init -no_splash -exit -threads "$threads" "$here/$script" > "$out/$log.log" 2>&1 \
    && grep -q "STUDY DONE" "$out/$log.log" || { echo "STUDY FAIL session $log, see $out/$log.log"; return 1; }
}
session flops flops.tcl STUDY_ODB="$build/final/che_node.odb" STUDY_OUT="$out/flops.tsv"
python3 "$here/study.py" endpoints "$timing" "$out/flops.tsv" "$out" > /dev/null
# every sampled path in three states: the route flow/grt.tcl left (A), the
# route the detailed router was given (B), and the extracted block (ext)
pids=()
for tag in hold_func:func:FF:min hold_shift:shift:FF:min setup_func:func:SS:max; do
  IFS=: read -r name mode corner side <<< "$tag"
  for state in A:5_1_grt.odb B:5_1b_grt_shift.odb ext:; do
    IFS=: read -r label odb <<< "$state"
    if [ "$label" = ext ]; then db=$build/final/che_node.odb spef=$build/final/che_node.spef
    else db=$build/results/$odb spef=; fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 5; done
    session "${label}_$name" paths.tcl STUDY_ODB="$db" STUDY_SPEF="$spef" STUDY_MODE="$mode" STUDY_CORNER="$corner" \
      STUDY_SIDE="$side" STUDY_ENDS="$out/ends_$name.txt" STUDY_OUT="$out/${label}_$name.json" &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do wait "$pid"; done
{
  for name in hold_func:min hold_shift:min setup_func:max; do
    IFS=: read -r tag side <<< "$name"
    for pair in A:B B:ext; do
      IFS=: read -r a b <<< "$pair"
      python3 "$here/study.py" split "$tag" "$side" "$out/${a}_$tag.json" "$out/${b}_$tag.json" \
        "$out/${a}_$tag.json.nets" "$out/${b}_$tag.json.nets"
      echo
    done
  done
  for label in A B ext; do grep -h "worst slack" "$out/${label}_hold_func.log" "$out/${label}_setup_func.log" | sed "s/^/$label: /"; done
} > "$out/loss_split.txt"
worst=$(sed -n 1p "$out/ends_hold_func.txt")
python3 "$here/study.py" path "$out/B_hold_func.json" "$out/ext_hold_func.json" "$worst" > "$out/worst_path.txt"
python3 "$here/study.py" rcfit "$build/final/che_node.def" "$build/final/che_node.spef" "$platform/setRC.tcl" > "$out/rc_fit.txt"
echo "STUDY DONE, tables in $out"
