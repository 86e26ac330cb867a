#!/usr/bin/env bash
# ----------------------------------------------------------------------
# rtl_equiv.sh: release 2.0's RTL against release 1.1's, module by module
# ----------------------------------------------------------------------
#
# usage: rtl_equiv.sh GOLDEN_RTL_DIR CANDIDATE_RTL_DIR WORK_DIR "MODULES" "LIBERTY FILES" [EDIT.sed]
#
# Every RTL file that is not in MODULES must be the same in both folders.
# Each module of MODULES is synthesized from the candidate's RTL alone
# (with the clock gate's wrapper) and the netlist is proved equal twice:
#   - to the golden's RTL of the module, with each library clock gate of
#     the netlist read as an enable (clock_gates: as_enables), since the
#     golden loads those registers on the free-running clock with an
#     enable;
#   - to the candidate's own RTL of the module, with the gates as cells.
# Both proofs are in mode replace: each power-up state of the netlist
# acts as some power-up state of the reference. Only exit 0 of the
# checker passes; no answer (exit 2) fails as a difference does.
# An EDIT sed script, if given, edits the candidate's copy of every
# module of MODULES first, so that a known fault can be planted.

set -uo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
modules=$4
libraries=$5
edit=${6:-}

rm -rf "$work"
mkdir -p "$work/candidate"
work=$(realpath "$work")
status=0

# Files outside MODULES: the same in both.
for name in $(for file in "$golden"/*.sv "$candidate"/*.sv; do basename "$file" .sv; done | sort -u); do
  case " $modules " in *" $name "*) continue ;; esac
  if ! cmp -s "$golden/$name.sv" "$candidate/$name.sv"; then
    echo "FAIL  $name.sv differs between the two RTL folders and is not in the checked modules"
    status=1
  fi
done
for name in $modules; do
  if cmp -s "$golden/$name.sv" "$candidate/$name.sv"; then
    echo "NOTE  $name.sv is the same in both folders"
  fi
done

cp "$candidate"/*.sv "$work/candidate/"
if [ -n "$edit" ]; then
  for name in $modules; do
    sed -i -f "$edit" "$work/candidate/$name.sv"
  done
fi

lib_args=()
lib_list=""
for library in $libraries; do
  lib_args+=(--lib "$library")
  lib_list="$lib_list${lib_list:+, }'$library'"
done

# prove MODULE REFERENCE_DIR TAG NAME CLOCK_GATES
prove() {
  local module=$1 reference=$2 tag=$3 name=$4 gates=$5
  local dir="$work/$module/$tag"
  mkdir -p "$dir/in"
  cp -r "$work/$module/stages" "$dir/in/stages"
  cp "$work/$module/netlist.v" "$dir/in/netlist.v"
  if ! gatesyn ref --top "$module" "${lib_args[@]}" --threads 2 --findings "$dir/in/findings.txt" \
       -o "$dir/in/ref.v" "$reference/$module.sv" "$reference/cdec_clock_gate.sv" > "$dir/ref.log" 2>&1; then
    echo "FAIL  $module, $name: the reference was not written (see $dir/ref.log)"
    return 1
  fi
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/in/findings.txt"; then
    golden_x=dont_care
  fi
  cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
clock_gates: $gates
hints: ['in/stages']
threads: 2
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  local start=$SECONDS rc
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  rc=$?
  local verdict
  verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$dir/run.log" | tail -1)
  if [ $rc -eq 0 ] && [ "$verdict" = "Verdict: EQUIVALENT (exit 0)" ]; then
    echo "PASS  $module: netlist of release 2.0's RTL equal to $name (clock gates $gates, golden_x $golden_x) in $((SECONDS - start)) s"
    return 0
  fi
  echo "FAIL  $module: netlist of release 2.0's RTL against $name: exit $rc, ${verdict:-no verdict} (see $dir/run.log)"
  return 1
}

for module in $modules; do
  mkdir -p "$work/$module"
  if ! gatesyn --top "$module" "${lib_args[@]}" --threads 2 --same-polarity --stages "$work/$module/stages" \
       -o "$work/$module/netlist.v" "$work/candidate/$module.sv" "$work/candidate/cdec_clock_gate.sv" \
       > "$work/$module/synth.log" 2>&1; then
    echo "FAIL  $module: synthesis of release 2.0's RTL failed (see $work/$module/synth.log)"
    status=1
    continue
  fi
  prove "$module" "$golden" golden "release 1.1's RTL" as_enables || status=1
  prove "$module" "$work/candidate" own "release 2.0's RTL" as_cells || status=1
done

if [ $status -eq 0 ]; then
  echo "rtl equivalence: release 2.0's RTL equal to release 1.1's, module by module: PASS"
else
  echo "rtl equivalence: release 2.0's RTL against release 1.1's: FAIL"
fi
exit $status
