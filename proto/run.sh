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
# The defaults of pipeline.m give ingress 0 two flits and both ingresses two
# urgency levels. The other runs trade urgency for a deeper queue, a second
# queue of two flits or the order tag.
queue3_depth='s/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 3;/'
other2_depth='s/^  OTHER_DEPTH: 1;/  OTHER_DEPTH: 2;/'
one_level='s/^  LEVELS: 2;/  LEVELS: 1;/'
other_one_level='s/^  OTHER_LEVELS: 2;/  OTHER_LEVELS: 1;/'
staging5='s/^  STAGE_DEPTH: 4;/  STAGE_DEPTH: 5;/'
tagging='s/^  TAGGING: 0;/  TAGGING: 1;/'
recovery_removed='s/^  gated := refused | (ingress\[i\].recovering \& !send);/  gated := false;/'

# PROTOCOL AS SPECIFIED
check messages messages pass
check pipeline pipeline pass
check pipeline_queue3 pipeline pass "$queue3_depth" "$one_level" "$other_one_level" "$staging5"
check pipeline_alternating pipeline pass "$other2_depth" "$one_level" "$other_one_level"
check pipeline_order pipeline pass "$one_level" "$other_one_level" "$staging5" "$tagging"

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
check messages_keep_all messages 'live requests match the queue' \
    's/^              keep := false;/              keep := true;/'
check messages_overbook messages 'staging overflow' \
    's/partition\[j\].staged + in_flight(j) + 1 <= STAGE_DEPTH/partition[j].staged + in_flight(j) <= STAGE_DEPTH/'
check messages_starve messages 'liveness property "tagged flit delivered" violated' \
    's/^  HISTORY: 4;/  HISTORY: 2;/' \
    's/^    & (grant -> partition\[j\].staged/    \& (grant -> i + j > 0 \& partition[j].staged/'
check messages_reorder messages 'flit overtook an older flit of its pair' \
    's/^    flit := partition\[j\].staging\[0\];/    flit := partition[j].staging[partition[j].staged - 1];/' \
    's/^        partition\[j\].staging\[k\] := partition\[j\].staging\[k+1\];/        partition[j].staging[k] := partition[j].staging[k];/'
check messages_no_recovery messages "recovery requests only the head's egress" \
    's/^    \& (ingress\[i\].recovering -> in_run(i, live_count(i)))$/    \& true/'
check pipeline_keep_other_egress pipeline 'live requests match the queue' \
    's/if ingress\[i\].history\[m\].dest != oldest.dest then/if false then/'
check pipeline_prefix_any_urgency pipeline 'no request below the urgency of its flit' \
    's/if ingress\[i\].history\[m\].urgency != oldest.urgency then/if false then/'
check pipeline_head_urgency pipeline 'flit sent on a grant won at a higher urgency' \
    's/ingress\[i\].history\[0\].urgency := effective(i, position);/ingress[i].history[0].urgency := effective(i, 0);/'
check pipeline_no_recovery pipeline "recovery requests only the head's egress" \
    "$recovery_removed"
check pipeline_late_grant pipeline 'grant without a request four edges earlier' \
    's/partition\[j\].line\[0\].valid \& partition\[j\].line\[0\].ingress = i;/partition[j].line[1].valid \& partition[j].line[1].ingress = i;/'
check pipeline_overbook pipeline 'staging' \
    's/reserve := partition\[j\].staged + in_flight(j) + 1 <= STAGE_DEPTH;/reserve := partition[j].staged + in_flight(j) <= STAGE_DEPTH;/'
check pipeline_starve pipeline 'a draining switch stopped sending' \
    's/^      if partition\[j\].request\[i\] then/      if partition[j].request[i] \& i + j > 0 then/'
check pipeline_reorder pipeline 'flit overtook an older flit of its pair' \
    "$one_level" "$other_one_level" "$staging5" "$tagging" \
    's/^    if partition\[j\].staged > 0 then/    if partition[j].staged > 0 \& !landing_valid then/'

exit $status
