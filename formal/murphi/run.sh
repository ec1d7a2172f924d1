#!/bin/bash
# usage: formal/murphi/run.sh [PATCH]
# PATCH (for example tests/cases/murphi/drain_ends_on_empty_queue.patch) is
# applied to copies of the models, and only the checks of the models that it
# touches are run.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
threads=2
limit=300

for tool in rumur cc timeout patch; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool is not installed"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/work/formal/murphi"
cp "$here"/*.m "$out/work/formal/murphi/"

models="queue_messages issue_pipeline"
if [ $# -gt 0 ]; then
  case_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  if ! patch -p1 -d "$out/work" --quiet --no-backup-if-mismatch < "$case_file"; then
    echo "FAIL $1 does not apply"
    exit 1
  fi
  models=$(sed -n 's|^+++ b/formal/murphi/\(.*\)\.m.*|\1|p' "$case_file")
  if [ -z "$models" ]; then
    echo "FAIL $1 changes no model"
    exit 1
  fi
fi

failures=0

# check MODEL NAME EXPECTED [CONSTANT: VALUE ...]
# EXPECTED is pass, or the message of the counterexample that must be found
check() {
  local model=$1
  local name=$2
  local expected=$3
  shift 3
  case " $models " in
    *" $model "*) ;;
    *) return ;;
  esac

  local tag=${model}.${name}
  local source=$out/$tag.m
  cp "$out/work/formal/murphi/$model.m" "$source"
  local setting
  for setting in "$@"; do
    local constant=${setting%%:*}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $tag: no constant $constant in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*/  $setting;/" "$source"
  done

  if ! rumur --quiet --threads $threads --deadlock-detection stuck --output "$out/$tag.c" "$source" > "$out/$tag.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread > "$out/$tag.cc.log" 2>&1; then
    echo "FAIL $tag: the verifier does not build (see $out/$tag.rumur.log, $out/$tag.cc.log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout $limit "$out/$tag" > "$out/$tag.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$out/$tag.log" | tail -1)
  local found
  found=$(grep -A2 'error trace for the error' "$out/$tag.log" | sed -n '3s/^\s*//p')

  if [ $status -eq 124 ]; then
    echo "FAIL $tag: no result within $limit s"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^\s*No error found\.' "$out/$tag.log"; then
      echo "PASS $tag: $states states, $seconds s"
    else
      echo "FAIL $tag: ${found:-exit status $status, see $out/$tag.log}"
      grep 'not hit' "$out/$tag.log"
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && [[ "$found" == *"$expected" ]]; then
    echo "PASS $tag: counterexample found as expected ($expected), $states states, $seconds s"
  else
    echo "FAIL $tag: expected the counterexample \"$expected\", found ${found:-none} (exit status $status)"
    failures=$((failures + 1))
  fi
}

check queue_messages main pass
check queue_messages no_contract deadlock \
  "CONTRACT: 0"
check queue_messages whole_block_contract deadlock \
  "CONTRACT: 1"
check queue_messages nothing_filed_on_empty_free_list deadlock \
  "WRITE_RULE: 0"
check queue_messages end_when_active "a fill shot of a shot accepted after the strobe is drained" \
  "END_RULE: 0"
check queue_messages end_by_position deadlock \
  "END_RULE: 1"

check issue_pipeline main pass
check issue_pipeline tail_write_rule pass \
  "WRITE_RULE: 1" "CONTRACT: 2"
check issue_pipeline waiting_rule pass \
  "ECO: 1" "ECO_CONTRACT: 2" "CONTRACT: 0"
check issue_pipeline no_contract "the pipeline stops before the workload completes" \
  "CONTRACT: 0" "BLOCKS: 2"
check issue_pipeline whole_block_contract "the pipeline stops before the workload completes" \
  "CONTRACT: 1" "BLOCKS: 2"
check issue_pipeline end_when_active "a fill shot of a shot accepted after the strobe is drained" \
  "END_RULE: 0"
check issue_pipeline waiting_rule_base_contract "the pipeline stops before the workload completes" \
  "ECO: 1" "CONTRACT: 2"
check issue_pipeline waiting_rule_whole_blocks "the pipeline stops before the workload completes" \
  "ECO: 1" "ECO_CONTRACT: 1" "CONTRACT: 0"

if [ $failures -ne 0 ]; then
  echo "FAIL $failures check(s) of the protocol models"
  exit 1
fi
echo "PASS protocol models"
