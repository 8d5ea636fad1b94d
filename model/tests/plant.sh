#!/bin/bash
set -u

build=build/model_tests/planted
tests=build/model_tests/model_tests
flags="-std=c++17 -O1 -Wall -Wextra"
objects=$(ls build/model_tests/*.o)

# file|sed expression|what it breaks
plants=(
    "key.cpp|s/bits.set(106, 12, vlan)/bits.set(105, 12, vlan)/|vlan field one bit low"
    "hash.cpp|s/rotl32(b, 13)/rotl32(b, 12)/|mixer rotation"
    "parser.cpp|s/ihl < 5/ihl < 4/|IHL of four taken as IPv4"
    "classifier.cpp|s/length = 32;/length = 31;/|prefix above 32 taken as 31"
    "state.cpp|s/if (fin \&\& !answerer)/if (fin)/|FIN_ANSWER closed by the answerer"
    "state.cpp|s/) >= (timeout \& TIME_MASK)/) > (timeout \& TIME_MASK)/|aging one tick late"
    "table.cpp|s/uint32_t child = slot_index(target, p);/uint32_t child = slot_index(target, geometry_.slots_per_bucket - 1 - p);/|search children in reverse order"
    "table.cpp|s/if (slot_bucket(to) != alternate(slot_bucket(from), fingerprint_\[from\]))/if (false)/|followed move outside the alternate bucket"
    "table.cpp|s/if (slot_bucket(slot) != where.i1 \&\& slot_bucket(slot) != where.i2)/if (false)/|given slot outside both buckets"
    "engine.cpp|s/pending_count_\[port\] < config_.pending_share/pending_count_[port] <= config_.pending_share/|pending share one too large"
    "engine.cpp|s/bool reclassify = found.hit \&\& !state.permit \&\& frame.side != state.opener;/bool reclassify = false;/|deny record blocks both sides"
    "engine.cpp|s/deliver(handle, V_DROP_RST)/deliver(handle, V_DROP_ABANDON)/|reset drop code"
    "engine.cpp|s/space.attachment = attached() < ATTACHMENTS;/space.attachment = attached() <= ATTACHMENTS;/|attachment table one too large"
    "engine.cpp|s/space.attachment = space.attachment \&\& seen.attachment;/space.attachment = space.attachment;/|attachment room of the engine ignored"
    "engine.cpp|s/bool handover = config_.pipelined \&\&/bool handover = false \&\&/|pipelined: no handover under the insert lock"
    "engine.cpp|s/bool handover = config_.pipelined \&\& found.hit \&\& !reclassify \&\&/bool handover = config_.pipelined \&\& found.hit \&\&/|pipelined: deny record handed over from either side"
    "engine.cpp|s/waiting.result.permit \&\& locks_.count(waiting.key))/waiting.result.permit \&\& false)/|pipelined: replace does not wait for the lock"
    "engine.cpp|s/id = pending_match(located);/id = pending_by_key_.count(frame.key) ? pending_by_key_.at(frame.key) : -1;/|pipelined: pending table searched by key"
    "engine.cpp|s/counters_.pending_collide++;//|pipelined: collision not counted"
    "engine.cpp|s/if (held_.count(key) .. locks_.count(key)) {/if (held_.count(key)) {/|pipelined: age check ignores the insert lock"
    "engine.cpp|s/    locks_.erase(lock);//|pipelined: close keeps the lock"
    "engine.cpp|s/if (pending >= 0 \&\& !config_.pipelined) {/if (pending >= 0) {/|pipelined: insert or abandon at the end status"
    "engine.cpp|s/^    if (config_.pipelined)$/    if (false)/|pipelined: lane reset abandons before the engine chooses it"
    "engine.cpp|s/    if (!dead(key))/    if (false)/|pipelined: abandon of an entry with a frame that has not ended bad"
    "engine.cpp|s/if (lanes_\[port\].size() >= 2)/if (lanes_[port].size() >= 1)/|one verdict place per lane"
    "engine.cpp|s/if (!queued \&\& place == lane.begin()) {/if (!queued) {/|pipelined: newer verdict passes the older lookup"
    "engine.cpp|s/if (!own_verdict \&\& older_undecided(port, handle)) {/if (false) {/|pipelined: newer miss decided ahead of the older lookup"
    "engine.cpp|s/if (own_verdict \&\& state.permit \&\& held_by_lane(frame.key, port)) {/if (false) {/|pipelined: lookup passes its own lane's hold"
    "engine.cpp|s/            frame.good = false;//|epoch change keeps a good end"
    "engine.cpp|s/ \&\& !pendings_.at(frame.pending).reserved//|pipelined: epoch change stops a requested insert"
    "engine.cpp|s/if (config_.pipelined \&\& older_undecided(port, handle))/if (false)/|pipelined: newer lookup takes a hold while the older is undecided"
    "engine.cpp|s/if (rst_open(port, handle)) {/if (false) {/|pipelined: newer lookup passes the lane's older RST"
    "engine.cpp|s/if (frame.event \&\& reset_hash.i1/if (false \&\& reset_hash.i1/|pipelined: newer lookup passes an RST delete behind a hold"
    "engine.cpp|s/if (frame.event \&\& reset_hash.i1 == newer.i1 \&\& reset_hash.fp == newer.fp)/if (frame.event)/|pipelined: an RST delete behind a hold holds back every flow of the lane"
)

# baseline
"$tests" > build/model_tests/baseline.txt 2>&1
grep -q ' passed, ' build/model_tests/baseline.txt || { echo "the unchanged suite did not run"; exit 1; }
baseline=" $(grep '^FAIL' build/model_tests/baseline.txt | cut -d' ' -f2 | tr '\n' ' ')"

status=0
for plant in "${plants[@]}"; do
    IFS='|' read -r file expression name <<< "$plant"
    rm -rf "$build"
    mkdir -p "$build"
    cp -r model/src model/include "$build"/
    sed -i "$expression" "$build/src/$file"

    # a pattern that no longer matches fails the run rather than passing unnoticed
    if cmp -s "model/src/$file" "$build/src/$file"; then
        echo "STALE $name: pattern not found in model/src/$file"
        status=1
        continue
    fi
    for source in "$build"/src/*.cpp; do
        g++ $flags -I"$build/include" -c "$source" -o "${source%.cpp}.o" || status=1
    done
    ar rcs "$build/lib.a" "$build"/src/*.o
    g++ $objects "$build/lib.a" -o "$build/model_tests" || { echo "BUILD $name"; status=1; continue; }

    # only a test that passes on the unchanged model counts as catching the error
    "$build/model_tests" > "$build/output.txt" 2>&1
    caught=""
    for test in $(grep '^FAIL' "$build/output.txt" | cut -d' ' -f2); do
        [[ "$baseline" == *" $test "* ]] || caught+="$test "
    done
    if [ -z "$caught" ]; then
        echo "MISSED $name"
        status=1
    else
        echo "caught $name: $caught"
    fi
done
exit $status
