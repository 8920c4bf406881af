#!/usr/bin/env bash
# usage: formal/murphi/run.sh [build folder], default build/model
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-build/model}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL $tool is not installed"
    exit 1
  fi
done

status=0

# check NAME MODEL EXPECT [sed expressions]
# EXPECT is pass, or a word of the error that the variant must stop on
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  if [ $# -gt 0 ]; then
    sed "$@" "$here/$model.m" > "$source"
  else
    cp "$here/$model.m" "$source"
  fi
  if [ $# -gt 0 ] && cmp -s "$source" "$here/$model.m"; then
    echo "FAIL $name: the variant changes nothing"
    status=1
    return
  fi

  if ! rumur --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not translate the model"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
    echo "FAIL $name: the verifier did not compile"
    status=1
    return
  fi

  local start=$SECONDS
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local took=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$out/$name.log" | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within five minutes"
    status=1
    return
  fi
  if [ "$expect" = pass ]; then
    if [ $rc -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
      echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | grep -v '^[[:space:]]*$' | tail -1 | sed 's/^[[:space:]]*//') (${took}s)"
      status=1
    elif grep -q 'not hit' "$out/$name.log"; then
      echo "FAIL $name: $(grep 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//' | head -1)"
      status=1
    else
      echo "PASS $name: $explored"
    fi
  else
    if [ $rc -ne 0 ] && grep -A2 'error trace for' "$out/$name.log" | grep -qF "$expect"; then
      echo "PASS $name: stopped as expected on '$expect', $explored"
    else
      echo "FAIL $name: expected an error '$expect', rc $rc (${took}s)"
      status=1
    fi
  fi
}

# slot protocol
check slot_protocol slot_protocol pass
check slot_protocol_step_1_5 slot_protocol "two rows of one slot in one input row" \
  -e 's/^  STEP_MIN : 8;/  STEP_MIN : 6;/'

# update pipeline, the full forwarding set and each source taken away
check update_pipeline update_pipeline pass
check update_pipeline_no_last_write update_pipeline stale \
  -e 's/^  MERGE_LAST_WRITE : true;/  MERGE_LAST_WRITE : false;/'
check update_pipeline_no_writeback_merge update_pipeline stale \
  -e 's/^  MERGE_WRITEBACK : true;/  MERGE_WRITEBACK : false;/'
check update_pipeline_no_writeback_select update_pipeline stale \
  -e 's/^  SELECT_WRITEBACK : true;/  SELECT_WRITEBACK : false;/'
check update_pipeline_oldest_first update_pipeline stale \
  -e 's/^  OLDEST_FIRST : false;/  OLDEST_FIRST : true;/'

# a bank that returned the new word would not need the last write
check update_pipeline_read_new update_pipeline pass \
  -e 's/^  MERGE_LAST_WRITE : true;/  MERGE_LAST_WRITE : false;/' \
  -e 's/^  READ_NEW : false;/  READ_NEW : true;/'

exit $status
