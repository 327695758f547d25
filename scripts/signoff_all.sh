#!/bin/bash
# Runs the sign-off command on every configuration in turn, with the project's own checks
# beside it and each revision's drop runs once its top has run. Every step runs, and the
# last line says which failed.
set -u

# The make command comes in SIGNOFF_MAKE, not MAKE, because Verilator runs whatever MAKE names
# to build its model.
make_command=${SIGNOFF_MAKE:-make}
options=${SIGNOFF_OPTIONS:---record}
log_dir=${SIGNOFF_LOG_DIR:-build/signoff_logs}
revisions=" ${SIGNOFF_REVISIONS:-a0 b0 b1 c0} "
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  echo "$name: exit $status after $(( $(date +%s) - start )) s" | tee -a "$log_dir/steps.txt"
  if [ $status -ne 0 ]; then echo "$name" >> "$log_dir/failed.txt"; fi
}

# Steps of a revision that SIGNOFF_REVISIONS leaves out are skipped, and the last line names it.
wanted() {
  [[ $revisions == *" $1 "* ]]
}

# OWN CHECKS
# One chain, because several of its targets build the same cell models and Liberty copies.
(
  if wanted a0; then
    step checks $make_command -k checks
    step checks-bad $make_command -k checks-bad
  fi
  if wanted b0; then
    step equiv-b0 $make_command -k equiv-b0 equiv-b0-bad
    step checks-b0 $make_command -k checks-b0 checks-b0-bad
  fi
  if wanted b1; then
    step equiv-b1 $make_command -k equiv-b1 equiv-b1-bad
    step checks-b1 $make_command -k checks-b1 checks-b1-bad
    step b1-bench $make_command -k b1-bench b1-bench-bad
    step b1-gate-saturate $make_command -k b1-gate-saturate b1-gate-saturate-bad
  fi
  if wanted c0; then
    step checks-c0 $make_command -k checks-c0
    step checks-c0-bad $make_command -k checks-c0-bad
  fi
) &

# SIGN-OFF RUNS
# One whole run at a time. A revision's drop runs read its power reports, which the next
# configuration's run leaves in place.
if wanted a0; then
  step signoff-fle_slice signoff run signoff/fle_slice.toml $options
  step signoff-fle_top signoff run signoff/fle_top.toml $options
  ( step drop-routed-a0 $make_command -k top-ir-routed top-ir-routed-bad
    step drop-flat-a0 $make_command -k top-ir-flat top-ir-flat-bad ) &
fi
if wanted b0; then
  step signoff-fle_slice_b0 signoff run signoff/fle_slice_b0.toml $options
  step signoff-fle_top_b0 signoff run signoff/fle_top_b0.toml $options
  ( step drop-routed-b0 $make_command top-ir-routed-b0
    step drop-flat-b0 $make_command top-ir-flat-b0 ) &
fi
if wanted b1; then
  step signoff-fle_slice_b1 signoff run signoff/fle_slice_b1.toml $options
  step signoff-fle_top_b1 signoff run signoff/fle_top_b1.toml $options
  ( step drop-routed-b1 $make_command top-ir-routed-b1
    step drop-flat-b1 $make_command top-ir-flat-b1 ) &
fi
if wanted c0; then
  step signoff-fle_slice_c0 signoff run signoff/fle_slice_c0.toml $options
  step signoff-fle_top_c0 signoff run signoff/fle_top_c0.toml $options
  ( step drop-routed-c0 $make_command top-ir-routed-c0
    step drop-flat-c0 $make_command top-ir-flat-c0 ) &
fi
wait

skipped=""
for revision in a0 b0 b1 c0; do
  wanted $revision || skipped="$skipped $revision"
done
if [ -s "$log_dir/failed.txt" ]; then
  echo "signoff: failed: $(sort "$log_dir/failed.txt" | tr '\n' ' ')(logs in $log_dir)${skipped:+; not run:$skipped}"
  exit 1
fi
if [ -n "$skipped" ]; then
  echo "signoff: every level and check run passed; not run:$skipped"
  exit 1
fi
echo "signoff: every level and check passed"
