#!/bin/sh
# Usage: proto/run.sh [build directory]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/proto}
threads=${MODEL_THREADS:-8}
limit=${MODEL_SECONDS:-300}
mkdir -p "$out"
status=0

if ! command -v rumur > /dev/null; then
    echo "FAIL: rumur is not installed (Debian package rumur)"
    exit 1
fi

# check NAME MODEL EXPECT [SED_EXPRESSION ...]
# EXPECT is "pass" or the message the checker must report.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3
    cp "$here/$model.m" "$out/$name.m"
    for expression in "$@"; do
        cp "$out/$name.m" "$out/$name.before"
        sed -i "$expression" "$out/$name.m"
        if cmp -s "$out/$name.before" "$out/$name.m"; then
            echo "FAIL $name: the edit $expression matched nothing"
            status=1
            return
        fi
    done
    rm -f "$out/$name.before"

    rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen" 2>&1
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2>> "$out/$name.gen"

    start=$(date +%s)
    result=0
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || result=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1 | cut -d' ' -f1)

    if [ "$result" -eq 124 ]; then
        echo "FAIL $name: timed out after $limit s"
        status=1
    elif [ "$expect" = pass ]; then
        if [ "$result" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "PASS $name: ${states:-?} states in $seconds s"
        else
            echo "FAIL $name: $(grep -m 1 -E 'failed|violated|read of|error' "$out/$name.log" || echo "exit $result")"
            status=1
        fi
    elif [ "$result" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
        echo "PASS $name: fails as it must ($expect) after ${states:-?} states"
    else
        echo "FAIL $name: expected \"$expect\", got exit $result"
        status=1
    fi
}

# PIPELINE SIZES
# The defaults of pipeline.m give ingress 0 two flits at two urgency levels,
# ingress 1 one flit at the top level and hold-off draws of 0 to 3. The other
# runs trade urgency and hold-off for depth, the full draw or the order tag.
one_level='s/^  LEVELS: 2;/  LEVELS: 1;/'
hold1='s/^  HOLD_LIMIT: 3;/  HOLD_LIMIT: 1;/'
hold7='s/^  HOLD_LIMIT: 3;/  HOLD_LIMIT: 7;/'
queue3='s/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 3;/'
other2='s/^  OTHER_DEPTH: 1;/  OTHER_DEPTH: 2;/'
tagging='s/^  TAGGING: 0;/  TAGGING: 1;/'

# Both send a flit behind the head when the head's egress did not grant.
skip_head_messages='      sent := taken[dest]; if !sent \& ingress[i].count > 1 then if taken[ingress[i].queue[1].dest] then position := 1; dest := ingress[i].queue[1].dest; sent := true; end; end;'
skip_head_pipeline='    sent := ingress[i].grant[dest]; if !sent \& ingress[i].count > 1 then if ingress[i].grant[ingress[i].queue[1].dest] then position := 1; dest := ingress[i].queue[1].dest; sent := true; end; end;'

# PROTOCOL AS SPECIFIED
check messages messages pass
check pipeline pipeline pass
check pipeline_queue3 pipeline pass "$queue3" "$one_level" "$hold1"
check pipeline_alternating pipeline pass "$other2" "$one_level" "$hold1"
check pipeline_hold7 pipeline pass "$one_level" "$hold7"
check pipeline_order pipeline pass "$one_level" "$tagging"

# RESET RULES LEFT OUT
check messages_no_overlap messages 'flit arrived at the ingress with no credit outstanding' \
    's/^  RESET_OVERLAP: 1;/  RESET_OVERLAP: 0;/'
check messages_no_overlap_drop messages 'credits conserved' \
    's/^  RESET_OVERLAP: 1;/  RESET_OVERLAP: 0;/' \
    's/^  UNCREDITED_DROP: 0;/  UNCREDITED_DROP: 1;/'
check messages_no_start_delay messages 'credits conserved' \
    's/^  START_DELAY: 1;/  START_DELAY: 0;/'
check messages_switch_alone messages 'downstream credits conserved' \
    's/^  PARTNER_RESET: 1;/  PARTNER_RESET: 0;/'

# FAULTS THE CHECKS MUST CATCH
check messages_overbook messages 'staging overflow' \
    's/partition\[j\].staged + in_flight(j) + 1 <= STAGE_DEPTH/partition[j].staged + in_flight(j) <= STAGE_DEPTH/'
check messages_starve messages 'liveness property "tagged flit delivered" violated' \
    's/^    \& partition\[j\].allowance\[i\].allow > partition\[j\].unseen\[i\]$/    \& i + j > 0 \& partition[j].allowance[i].allow > partition[j].unseen[i]/'
check messages_reorder messages 'flit overtook an older flit of its pair' \
    's/^    flit := partition\[j\].staging\[0\];/    flit := partition[j].staging[partition[j].staged - 1];/' \
    's/^        partition\[j\].staging\[k\] := partition\[j\].staging\[k+1\];/        partition[j].staging[k] := partition[j].staging[k];/'
check messages_out_of_order messages 'flit left its ingress out of queue order' \
    "s/^      sent := taken\[dest\];/$skip_head_messages/"
check messages_wrong_egress messages 'flit landed at another egress' \
    's/^      sent := taken\[dest\];/      sent := taken[0] | taken[1]; if sent \& !taken[dest] then dest := 1 - dest; end;/'
check messages_level_beyond_run messages 'flit sent on a grant won at a higher urgency' \
    's/^  LEVELS: 1;/  LEVELS: 2;/' \
    's/^    if partition\[j\].unseen\[i\] <= partition\[j\].allowance\[i\].run then/    if true then/'
check messages_unseen_ignored messages 'grants outstanding fit the flits queued' \
    's/^    \& partition\[j\].allowance\[i\].allow > partition\[j\].unseen\[i\]$/    \& partition[j].allowance[i].allow > 0/'
check messages_stale_resolved messages 'allowance reports a grant that was never made' \
    's/^    ingress\[i\].resolved\[j\] := 0;/    ingress[i].resolved[j] := ingress[i].resolved[j];/'
check messages_no_withdraw messages "a suspended ingress allows only the head's run" \
    's/^  if ingress\[i\].suspended | ingress\[i\].holding then/  if false then/'
check pipeline_overbook pipeline 'staging' \
    's/reserve := partition\[j\].staged + in_flight(j) + 1 <= STAGE_DEPTH;/reserve := partition[j].staged + in_flight(j) <= STAGE_DEPTH;/'
check pipeline_starve pipeline 'a draining switch stopped sending' \
    's/^    eligible\[i\] := reserve \& /    eligible[i] := i + j > 0 \& reserve \& /'
check pipeline_reorder pipeline 'flit overtook an older flit of its pair' \
    "$one_level" "$tagging" \
    's/^    if partition\[j\].staged > 0 then/    if partition[j].staged > 0 \& !landing_valid then/'
check pipeline_out_of_order pipeline 'flit left its ingress out of queue order' \
    "s/^    sent := ingress\[i\].grant\[dest\];/$skip_head_pipeline/"
check pipeline_wrong_egress pipeline 'grant used by a flit of another egress' \
    's/^    sent := ingress\[i\].grant\[dest\];/    sent := ingress[i].grant[0] | ingress[i].grant[1]; if sent \& !ingress[i].grant[dest] then dest := 1 - dest; end;/'
check pipeline_duplicate pipeline 'flits conserved' \
    's/^      if send\[i\].dest = j then/      if partition[j].line[2].valid \& partition[j].line[2].ingress = i then/'
check pipeline_level_beyond_run pipeline 'flit sent on a grant won at a higher urgency' \
    's/^    if eligible\[i\] \& unseen(j, i) <= partition\[j\].allowance\[i\].run then/    if eligible[i] then/'
check pipeline_late_grant pipeline 'grant two edges earlier' \
    's/:= partition\[j\].line\[0\].valid \& partition\[j\].line\[0\].ingress = i;/:= partition[j].line[1].valid \& partition[j].line[1].ingress = i;/'
check pipeline_no_credit pipeline 'flit sent without a credit' \
    's/^  if partition\[j\].credit > 0 then/  if true then/'
check pipeline_no_withdraw pipeline "a suspended ingress allows only the head's run" \
    's/^    if ingress\[i\].suspended then/    if false then/'

exit $status
