#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_slots.sh: five sign-off runs in two slots
# ----------------------------------------------------------------------

# Called by make signoff once every build is made. Slot A runs release
# 1.0, the 938 grade and then release 2.1, slot B the 1.1 ECO and then
# release 2.0; release 2.1 after release 2.0 in slot B would end the
# whole run past six hours.
# Each run is the release run of its configuration, judged against its
# committed record, and the build's own checks follow it in the same
# slot. A run starts at least STAGGER_S after the start of the run
# beside it, because the first part of a run (timing, routing and the
# RTL reader) takes most of its memory. Sign-off is called directly, so
# that no two make calls weigh the same build's stamps at once, and the
# own checks take turns.

set -u

: "${SIGNOFF_MAKE:=make}"
: "${SIGNOFF_JOBS:=4}"
: "${STAGGER_S:=2700}"
: "${MEMORY_FILE:=build/signoff_memory.txt}"
: "${MEMORY_MAX_MB:=40000}"
: "${TIMES_FILE:=build/signoff_times.txt}"

status_dir=build/signoff_status
rm -rf "$status_dir"
mkdir -p "$status_dir"
: > "$TIMES_FILE"

# ----------------------------------------------------------------------
# Used memory, every 15 s
# ----------------------------------------------------------------------

{
  while true; do
    echo "$(date +%s) $(free -m | awk '/^Mem:/ { print $3 }')"
    sleep 15
  done
} > "$MEMORY_FILE" &
sampler=$!

# ----------------------------------------------------------------------
# One configuration: wait for the stagger, run, then own checks
# ----------------------------------------------------------------------

last_start() {
  cat "$status_dir"/*.start 2>/dev/null | sort -n | tail -n 1
}

run_configuration() {
  local name=$1 config=$2 out=$3 checks_goal=$4
  local latest lock

  # The start stamps are written under a lock, so that two slots never
  # start within the stagger of each other.
  while true; do
    exec {lock}> "$status_dir/start.lock"
    flock "$lock"
    latest=$(last_start)
    if [ -z "$latest" ] || [ "$(date +%s)" -ge $((latest + STAGGER_S)) ]; then
      date +%s > "$status_dir/$name.start"
      exec {lock}>&-
      break
    fi
    exec {lock}>&-
    sleep 30
  done

  local start
  start=$(cat "$status_dir/$name.start")
  if ! signoff run "$config" -j "$SIGNOFF_JOBS" --release --out "$out" > "build/signoff_run_$name.log" 2>&1; then
    echo failed > "$status_dir/$name.failed"
  fi
  local end
  end=$(date +%s)
  echo "$name sign-off run: start +$((start - begin)) s, $((end - start)) s" >> "$TIMES_FILE"

  if ! flock "$status_dir/checks.lock" $SIGNOFF_MAKE --no-print-directory "$checks_goal" \
      > "build/own_checks_$name.log" 2>&1; then
    echo failed > "$status_dir/$name.checks_failed"
  fi
  echo "$name own checks: $(( $(date +%s) - end )) s" >> "$TIMES_FILE"
}

begin=$(date +%s)

( run_configuration release signoff/cdec_slice.toml build/signoff_release own-checks
  run_configuration g938 signoff/cdec_slice_938.toml build/signoff_938_release g938-own-checks
  run_configuration r21 signoff/cdec_slice_r21.toml build/signoff_r21_release r21-own-checks ) &
slot_a=$!

# Slot B waits for slot A's first start, so that the stagger counts
# from it.
until [ -e "$status_dir/release.start" ]; do sleep 5; done

( run_configuration eco signoff/cdec_slice_eco.toml build/signoff_eco_release eco-own-checks
  run_configuration r2 signoff/cdec_slice_r2.toml build/signoff_r2_release r2-own-checks ) &
slot_b=$!

wait "$slot_a" "$slot_b"
kill "$sampler"

# ----------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------

status=0
for name in release eco g938 r2 r21; do
  tail -n 1 "build/signoff_run_$name.log"
  if [ -e "$status_dir/$name.failed" ]; then
    echo "sign-off failed: $name"
    status=1
  fi
  if [ -e "$status_dir/$name.checks_failed" ]; then
    echo "own checks failed: $name (build/own_checks_$name.log)"
    status=1
  fi
done

cat "$TIMES_FILE"
peak=$(sort -n -k2 "$MEMORY_FILE" | tail -n 1 | cut -d' ' -f2)
echo "sign-off memory: peak ${peak:-none} MB used, limit $MEMORY_MAX_MB MB"
if [ -z "$peak" ] || [ "$peak" -ge "$MEMORY_MAX_MB" ]; then
  echo "sign-off memory: over the limit or not sampled"
  status=1
fi
exit $status
