#!/usr/bin/env bash
# Bench probes with poppy

set -uo pipefail
cd "$(dirname "$0")/.."

probe_list=${PROBE_LIST:-tests/mutants/probes.txt}
work=${PROBE_WORK:-build/bench_probes}
period_ns=10

# A probe that cannot run fails.
if ! command -v poppy >/dev/null 2>&1; then
  echo "bench_probe: poppy is not installed"
  exit 2
fi
cells=("${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
if [[ ! -e ${cells[0]} ]]; then
  echo "bench_probe: no cell models in ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
  exit 2
fi
if [[ ! -f $probe_list ]]; then
  echo "bench_probe: no probe list $probe_list"
  exit 2
fi

# List the bench's files with the RTL below one folder. A macro's model stands in for the
# RTL stub of the same name, as in sign-off.
file_list() {
  python3 - "$1" "${cells[@]}" <<'EOF'
import glob, json, os, sys, tomllib
root, cells = sys.argv[1], sys.argv[2:]
design = json.load(open("designs/torus_router.json"))
config = tomllib.load(open("signoff/torus_router.toml", "rb"))
models = {macro["name"]: macro["model"] for macro in config.get("macro", []) if "model" in macro}
for name in models:
    for path in models[name]:
        print(path)
for path in cells:
    print(path)
for pattern in design["files"]:
    for path in sorted(glob.glob(os.path.join(root, pattern))):
        if os.path.splitext(os.path.basename(path))[0] not in models:
            print(path)
for pattern in design["bench"]["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
EOF
}

# Run one bench test. It passes as in sign-off: a clean exit, BENCH PASS last and no BENCH FAIL.
run_bench() {
  local files=$1 test=$2 log=$3
  timeout 900 poppy sim -f "$files" --top torus_router_tb --timescale 1ns/1ps --x-initial 0 -nospecify \
    -DFUNCTIONAL -DUNIT_DELAY= "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  local status=$?
  [[ $status -eq 0 && "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"
}

first_error() {
  grep -m 1 -E "^ERROR|Error|error:" "$1" | cut -c 1-160
}

rm -rf "$work"
mkdir -p "$work/clean"
file_list . > "$work/clean/files.f"
declare -A clean_result
probes=0
failures=0

while read -r name test; do
  [[ -z ${name:-} || $name == \#* ]] && continue
  if [[ $# -gt 0 && " $* " != *" $name "* ]]; then
    continue
  fi
  probes=$((probes + 1))
  patch_file=tests/mutants/$name.patch
  echo "bench_probe: $name on run $test"

  # mutate a copy of the RTL
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if ! patch -s -p1 -d "$work/$name" < "$patch_file" > "$work/$name/patch.log" 2>&1; then
    echo "probe $name: $patch_file does not apply to rtl/"
    failures=$((failures + 1))
    continue
  fi
  file_list "$work/$name" > "$work/$name/files.f"

  # the unmutated run, once per test
  if [[ -z ${clean_result[$test]:-} ]]; then
    if run_bench "$work/clean/files.f" "$test" "$work/clean/$test.log"; then
      clean_result[$test]=PASS
    else
      clean_result[$test]=FAIL
    fi
  fi

  if run_bench "$work/$name/files.f" "$test" "$work/$name/$test.log"; then
    mutant=PASS
  else
    mutant=FAIL
  fi

  if [[ $mutant == FAIL && ${clean_result[$test]} == PASS ]]; then
    echo "probe $name: run $test fails on the mutant and passes on the RTL ($(first_error "$work/$name/$test.log"))"
  else
    echo "probe $name: run $test gives $mutant on the mutant and ${clean_result[$test]} on the RTL, expected FAIL and PASS"
    failures=$((failures + 1))
  fi
done < "$probe_list"

if [[ $probes -eq 0 ]]; then
  echo "bench_probe: no probe ran"
  exit 2
fi
echo "bench_probe: $((probes - failures)) of $probes probes behave, logs in $work"
[[ $failures -eq 0 ]]
