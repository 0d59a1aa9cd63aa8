#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : build and check the Murphi models
# ---------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
limit=300
threads=2
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found (apt package rumur, a C compiler, coreutils)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# check NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the message that the deliberately broken variant must raise.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  local log=$out/$name.log
  local options=(--threads "$threads")

  cp "$here/$model.m" "$source" || { verdict FAIL "$name" "no model"; return; }
  local setting const value
  for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $const: +[0-9]+;" "$source"; then
      verdict FAIL "$name" "constant $const not in $model.m"
      return
    fi
    sed -Ei "s/^(  $const:) +[0-9]+;/\1 $value;/" "$source"
  done

  # Broken variants run on one thread without symmetry reduction, so that
  # the same shortest trace comes back every time and names flows and IDs as
  # they were in every step.
  if [ "$expect" != pass ]; then
    options=(--threads 1 --symmetry-reduction off)
  fi
  if ! rumur "${options[@]}" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    verdict FAIL "$name" "rumur failed, see $out/$name.rumur.log"
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
    verdict FAIL "$name" "cc failed, see $out/$name.cc.log"
    return
  fi

  local start=$SECONDS rc
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc 0-9)

  if [ "$rc" -eq 124 ]; then
    verdict FAIL "$name" "timeout after ${limit} s"
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict PASS "$name" "${states:-?} states, $took s"
    else
      verdict FAIL "$name" "$(grep -m1 -A2 'error trace for\|violated\|not hit' "$log" | tail -1 | sed 's/^[[:space:]]*//') ($log)"
    fi
  else
    if [ "$rc" -eq 1 ] && grep -qF "$expect" "$log"; then
      verdict PASS "$name" "fails as expected: $expect, $took s"
    else
      verdict FAIL "$name" "expected failure \"$expect\" not raised ($log)"
    fi
  fi
}

verdict() {
  printf '%-5s %-24s %s\n' "$1" "$2" "$3"
  if [ "$1" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# ---------------------------------------------------------------------------
# Context loop
# ---------------------------------------------------------------------------
check context_loop         context_loop pass PROFILE_WRITES=0
check context_loop_final   context_loop pass STRIDE_WRITES=0
check context_loop_1slot   context_loop pass SLOTS=1

check context_loop_v1 context_loop "data: context written back by the previous packet" VARIANT=1
check context_loop_v2 context_loop "data: context written back by the previous packet" VARIANT=2
check context_loop_v3 context_loop "firmware rule"                                     VARIANT=3
check context_loop_v4 context_loop "data: TS stride as the decompressor knows it"      VARIANT=4
check context_loop_v5 context_loop "data: static words as the decompressor knows them" VARIANT=5
check context_loop_v6 context_loop "firmware rule"                                     VARIANT=6
check context_loop_v7 context_loop "ownership"                                         VARIANT=7
check context_loop_v8 context_loop "firmware rule"                                     VARIANT=8
check context_loop_v9 context_loop "firmware rule"                                     VARIANT=9

# ---------------------------------------------------------------------------
# Fragment IDs
# ---------------------------------------------------------------------------
check fragment_ids         fragment_ids pass
check fragment_ids_3ids    fragment_ids pass FRAG_IDS=3 FLOWS=4 QUEUE=1
check fragment_ids_4ids    fragment_ids pass FRAG_IDS=4 FLOWS=5 QUEUE=1

check fragment_ids_v1 fragment_ids "padding only when nothing waiting fits"   VARIANT=1
check fragment_ids_v2 fragment_ids "order: PDUs of a flow complete in arrival" VARIANT=2
check fragment_ids_v3 fragment_ids "buffer: a rest never exceeds"             VARIANT=3
check fragment_ids_v4 fragment_ids "start fragment on an ID that is still open" VARIANT=4
check fragment_ids_v5 fragment_ids "padding only when nothing waiting fits"   VARIANT=5
check fragment_ids_v6 fragment_ids "middle fragment leaves the end fragment"  VARIANT=6

if [ "$failures" -ne 0 ]; then
  echo "models: $failures check(s) failed"
  exit 1
fi
echo "models: all checks passed"
