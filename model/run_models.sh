#!/usr/bin/env bash
# Build and run the Murphi models with rumur
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
time_limit=300
failures=0

mkdir -p "$build_dir"
if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found (apt package rumur)"
  exit 1
fi

# run NAME SOURCE EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the text of the error the run must report.
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local file=$build_dir/$name.m
  cp "$model_dir/$source.m" "$file"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: " "$file"; then
      echo "FAIL $name: no constant $constant in $source.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$file"
  done

  if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection stuck \
       --output "$build_dir/$name.c" "$file" \
     || ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "FAIL $name: does not build"
    failures=$((failures + 1))
    return
  fi

  local log=$build_dir/$name.log start=$SECONDS status
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -m1 -o '[0-9]* states, [0-9]* rules fired' "$log" | cut -d' ' -f1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: runs past $time_limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: $states states in $seconds s"
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|violated|deadlock' "$log" | sed 's/^[[:space:]]*//')"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS $name: finds \"$expect\" after $states states"
    else
      echo "FAIL $name: should find \"$expect\""
      failures=$((failures + 1))
    fi
  fi
}

# Messages
cascade="Stations=2 PortsPerStation=2 PostedOnly=true NumIds=1 ReqCredits=1"
run messages messages pass
run messages_credit_return messages pass CreditWithGrant=false MaxInFlight=2
run messages_np_withheld messages pass NpGrantsWithheld=true
run messages_cascade messages pass $cascade PoolHdr=1 PoolData=1 NumSlots=6 MaxInFlight=6

# Pipeline
run pipeline pipeline pass
run pipeline_two_queues pipeline pass NumQueues=2 CellsPerBank=3 CellLimit=3 MaxCells=3

# Rejected alternatives must fail
run bad_stamp_modulus messages "a TLP is held only while an older posted TLP waits" StampModulus=2
run bad_no_posted_data_reservation messages "the partner can come to send a TLP of every class" ResDataPosted=0
run bad_shared_request_credits messages "deadlock" $cascade PoolHdr=0 PoolData=0 NumSlots=4 MaxInFlight=4 OwnSlot=false
run bad_no_marks messages "no TLP is held once HoldBound posted grants have passed it" MarkStored=false
run bad_mark_interval messages "a TLP is held only while an older posted TLP waits" MarkInterval=5
run bad_skip_after messages "TLP leaves ahead of an older posted TLP" SkipAfter=0
run bad_grant_seen_late messages "arbiter holds a shared slot for every request credit taken" GrantSeenLater=true
run bad_cell_limit pipeline "ingress cell finds no offered cell outside the read bank" CellLimit=5
run bad_pick_ignores_read_bank pipeline "ingress write and egress read hit one bank" PickIgnoresReadBank=true
run bad_eligible_at_end_of_tlp pipeline "walker reads a last-cell entry before it is written" EligibleAtEndOfTlp=true
run bad_free_last_cell_at_read pipeline "walker reads a last-cell entry before it is written" FreeLastCellAtRead=true
run bad_enqueue_before_dequeue pipeline "queue counts ordered" EnqueueBeforeDequeue=true
run bad_two_cell_first_entry pipeline "walker reads a first-cell entry before it is written" TwoCellFirstEntry=false

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
