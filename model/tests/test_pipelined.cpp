#include <map>
#include <stdexcept>
#include <utility>

#include "bench.hpp"

using namespace ngh;
namespace tcp = reference::tcp;

namespace {

EngineConfig pipe_config()
{
    EngineConfig config = test_config();
    config.pipelined = true;
    return config;
}

Handle arrive(Bench& bench, int port, const reference::Packet& packet, uint32_t tag = 0)
{
    ParsedFrame frame = parse_frame(packet.bytes(), port, bench.engine.config().release2);
    Handle handle = bench.engine.arrive(port, frame, tag);
    bench.port_of[handle] = port;
    return handle;
}

LookupResult decide(Bench& bench, Handle handle)
{
    LookupResult result = bench.engine.decide(handle, bench.now);
    if (result.immediate)
        bench.codes[handle].push_back(result.code);
    bench.collect();
    return result;
}

LookupResult look(Bench& bench, int port, const reference::Packet& packet)
{
    return decide(bench, arrive(bench, port, packet));
}

template <typename Call>
bool throws_logic_error(Call call)
{
    try {
        call();
    } catch (const std::logic_error&) {
        return true;
    }
    return false;
}

// a UDP flow opened from the inside and closed, so that its next frames hit
void open_udp(Bench& bench, const Conversation& talk)
{
    Handle first = bench.send(talk.port(0), talk.udp(0));
    bench.end(first, true);
    REQUIRE_EQ(bench.engine.resolve(talk.key(PROTO_UDP)), Resolution::Inserted);
    bench.engine.close(talk.key(PROTO_UDP));
    REQUIRE_EQ(bench.code(first), V_FWD_NEW);
}

}  // namespace

TEST(pipe_handover_takes_insert_verdict)
{
    Bench bench(pipe_config());
    Conversation talk;
    PackedKey key = talk.key(PROTO_TCP).pack();

    Handle syn = bench.send(talk.port(0), talk.tcp(0, tcp::SYN));
    bench.end(syn, true);
    CHECK_EQ(bench.verdicts(syn), 0u);
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.code(syn), V_FWD_NEW);
    CHECK(bench.engine.locked(key));

    // the answer meets the insert's lock and passes no miss rule
    bench.now = 104;
    LookupResult answer = look(bench, talk.port(1), talk.tcp(1, tcp::SYN | tcp::ACK));
    CHECK(answer.handover);
    CHECK(!answer.immediate);
    CHECK_EQ(bench.code(answer.handle), V_FWD_NEW);
    LookupResult ack = look(bench, talk.port(0), talk.tcp(0, tcp::ACK));
    CHECK(ack.handover);
    CHECK_EQ(bench.code(ack.handle), V_FWD_NEW);
    bench.end(answer.handle, true);
    bench.end(ack.handle, true);

    // handed-over frames make no state event and refresh nothing
    FlowRecord record;
    REQUIRE(bench.find(talk.key(PROTO_TCP), record));
    CHECK_EQ(record.state.tcp_state, ST_NEW);
    CHECK_EQ(record.state.last_seen, 100);
    CHECK_EQ(bench.engine.counters().drop_nostate, 0u);
    CHECK_EQ(bench.engine.counters().state_write, 0u);
    CHECK_EQ(bench.engine.unestablished(0), 1u);

    // once closed the answer hits and establishes the flow
    bench.engine.close(key);
    CHECK(!bench.engine.locked(key));
    CHECK_EQ(bench.frame(talk.port(1), talk.tcp(1, tcp::SYN | tcp::ACK)), V_FWD_HIT);
    REQUIRE(bench.find(talk.key(PROTO_TCP), record));
    CHECK_EQ(record.state.tcp_state, ST_EST);
    CHECK_EQ(record.state.last_seen, 104);
    CHECK_EQ(bench.engine.unestablished(0), 0u);
}

TEST(pipe_deny_other_side_waits_for_insert_lock)
{
    Bench bench(pipe_config());
    Conversation talk;
    PackedKey key = talk.key(PROTO_UDP).pack();

    // only inside to outside is permitted, so the outside opener makes a deny record
    Handle first = bench.send(talk.port(1), talk.udp(1));
    bench.end(first, true);
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.code(first), V_DROP_DENY);
    REQUIRE(bench.engine.locked(key));

    // the opener's side is handed over and takes the deny verdict
    LookupResult opener = look(bench, talk.port(1), talk.udp(1));
    CHECK(opener.handover);
    CHECK_EQ(bench.code(opener.handle), V_DROP_DENY);

    // the other side is a miss with replace, not a handover
    bench.now = 107;
    LookupResult inside = look(bench, talk.port(0), talk.udp(0));
    CHECK(!inside.handover);
    CHECK(!inside.immediate);
    CHECK_EQ(bench.verdicts(inside.handle), 0u);
    CHECK_EQ(bench.engine.pending(0), 1u);
    bench.end(inside.handle, true);
    CHECK(bench.engine.ready(key));

    // the replace waits for the lock of the insert that wrote the deny record
    CHECK_EQ(bench.engine.resolve(key), Resolution::Waits);
    CHECK_EQ(bench.verdicts(inside.handle), 0u);
    CHECK_EQ(bench.engine.pending(0), 1u);
    FlowRecord record;
    REQUIRE(bench.find(talk.key(PROTO_UDP), record));
    CHECK(!record.state.permit);
    CHECK_EQ(record.state.opener, 1);

    bench.end(opener.handle, true);
    bench.engine.close(key);
    CHECK_EQ(bench.engine.resolve(key), Resolution::Replaced);
    CHECK_EQ(bench.code(inside.handle), V_FWD_NEW);
    REQUIRE(bench.find(talk.key(PROTO_UDP), record));
    CHECK(record.state.permit);
    CHECK_EQ(record.state.opener, 0);
    CHECK_EQ(record.state.last_seen, 107);
    CHECK_EQ(bench.engine.unestablished(0), 1u);
    CHECK_EQ(bench.engine.unestablished(1), 0u);
    CHECK(bench.engine.locked(key));
}

namespace {

// two UDP conversations of pair 0 whose keys differ but share i1 and fp in a table of 256 buckets
std::pair<Conversation, Conversation> colliding_pair()
{
    reference::Hash hash;
    std::map<std::pair<uint32_t, uint16_t>, uint16_t> seen;
    Conversation first, second;
    for (uint32_t port = 1000; port < 65535; ++port) {
        Conversation talk;
        talk.inside_port = uint16_t(port);
        reference::Location at = hash.locate(talk.key(PROTO_UDP), 8);
        auto [found, fresh] = seen.emplace(std::make_pair(at.i1, at.fp), uint16_t(port));
        if (!fresh) {
            first.inside_port = found->second;
            second.inside_port = uint16_t(port);
            return {first, second};
        }
    }
    REQUIRE(false);
    return {first, second};
}

}  // namespace

TEST(pipe_pending_collision_is_cap_drop)
{
    auto [a, b] = colliding_pair();
    REQUIRE(a.key(PROTO_UDP) != b.key(PROTO_UDP));
    Bench bench(pipe_config());

    Handle first = bench.send(a.port(0), a.udp(0));
    CHECK_EQ(bench.verdicts(first), 0u);

    // another key at the same (i1, fp) finds the entry and is refused
    Handle other = bench.send(b.port(0), b.udp(0));
    CHECK_EQ(bench.code(other), V_DROP_CAP);
    CHECK_EQ(bench.engine.counters().pending_collide, 1u);
    CHECK_EQ(bench.engine.counters().cap_drop, 1u);
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    CHECK_EQ(bench.engine.pending(0), 1u);

    // the entry's own key still attaches
    Handle second = bench.send(a.port(0), a.udp(0));
    CHECK_EQ(bench.verdicts(second), 0u);
    CHECK_EQ(bench.engine.attached(), 2u);
    bench.end(other, true);
    bench.end(first, true);
    bench.end(second, true);
    CHECK_EQ(bench.engine.resolve(a.key(PROTO_UDP)), Resolution::Inserted);
    CHECK_EQ(bench.code(first), V_FWD_NEW);
    CHECK_EQ(bench.code(second), V_FWD_NEW);

    // with the entry freed the other key makes its own
    Handle later = bench.send(b.port(0), b.udp(0));
    CHECK_EQ(bench.verdicts(later), 0u);
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    CHECK_EQ(bench.engine.counters().pending_collide, 1u);
}

TEST(onecycle_pending_searched_by_key)
{
    auto [a, b] = colliding_pair();
    Bench bench(test_config());

    Handle first = bench.send(a.port(0), a.udp(0));
    Handle other = bench.send(b.port(0), b.udp(0));
    CHECK_EQ(bench.verdicts(other), 0u);
    CHECK_EQ(bench.engine.pending_entries(), 2u);
    bench.end(first, true);
    bench.end(other, true);
    CHECK_EQ(bench.code(first), V_FWD_NEW);
    CHECK_EQ(bench.code(other), V_FWD_NEW);
    CHECK_EQ(bench.engine.counters().pending_collide, 0u);
    CHECK_EQ(bench.engine.counters().cap_drop, 0u);
}

TEST(pipe_insert_lock_held_until_close)
{
    Bench bench(pipe_config());
    Conversation talk;
    PackedKey key = talk.key(PROTO_UDP).pack();

    Handle one = bench.send(talk.port(0), talk.udp(0), 1);
    Handle two = bench.send(talk.port(0), talk.udp(0), 2);
    bench.end(one, true);
    bench.end(two, false);
    CHECK(throws_logic_error([&] { bench.engine.close(key); }));
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);

    // a frame after the release is handed over and answered behind the released ones
    bench.now = 140;
    LookupResult three = look(bench, talk.port(1), talk.udp(1));
    CHECK(three.handover);
    bench.end(three.handle, true);
    REQUIRE_EQ(bench.delivered.size(), 3u);
    CHECK_EQ(bench.delivered[0], one);
    CHECK_EQ(bench.delivered[1], two);
    CHECK_EQ(bench.delivered[2], three.handle);
    CHECK_EQ(bench.code(three.handle), V_FWD_NEW);

    // an age check meets the lock and is done again at the close
    bench.engine.age_sweep(140);
    CHECK_EQ(bench.engine.flows(), 1u);
    CHECK_EQ(bench.engine.counters().delete_age, 0u);
    bench.engine.close(key);
    CHECK_EQ(bench.engine.flows(), 0u);
    CHECK_EQ(bench.engine.counters().delete_age, 1u);
    CHECK(throws_logic_error([&] { bench.engine.close(key); }));
}

TEST(pipe_pending_freed_at_visible)
{
    EngineConfig config = pipe_config();
    config.pending_share = 1;
    Bench bench(config);
    Conversation talk;
    Conversation next;
    next.inside_port = 40001;
    PackedKey key = talk.key(PROTO_UDP).pack();

    // a good end alone inserts nothing and frees nothing
    Handle first = bench.send(talk.port(0), talk.udp(0));
    bench.end(first, true);
    CHECK_EQ(bench.engine.flows(), 0u);
    CHECK_EQ(bench.engine.pending(0), 1u);
    CHECK(bench.engine.ready(key));
    CHECK_EQ(bench.verdicts(first), 0u);

    // so a later frame still attaches, and the port's share is still taken
    Handle second = bench.send(talk.port(0), talk.udp(0));
    CHECK_EQ(bench.verdicts(second), 0u);
    CHECK_EQ(bench.engine.attached(), 2u);
    Handle refused = bench.send(next.port(0), next.udp(0));
    CHECK_EQ(bench.code(refused), V_DROP_CAP);

    // the entry and the share are freed where the insert is visible in match order
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.engine.pending(0), 0u);
    CHECK_EQ(bench.engine.pending_entries(), 0u);
    CHECK_EQ(bench.code(first), V_FWD_NEW);
    CHECK_EQ(bench.code(second), V_FWD_NEW);
    Handle fresh = bench.send(next.port(0), next.udp(0));
    CHECK_EQ(bench.verdicts(fresh), 0u);
    CHECK_EQ(bench.engine.pending(0), 1u);

    // an entry without a good frame is never made visible
    CHECK(!bench.engine.ready(next.key(PROTO_UDP).pack()));
    CHECK(throws_logic_error([&] { bench.engine.resolve(next.key(PROTO_UDP)); }));
}

TEST(pipe_two_places_per_lane)
{
    Bench bench(pipe_config());
    Conversation x;
    Conversation y;
    y.inside_port = 40001;
    open_udp(bench, x);
    open_udp(bench, y);

    Handle older = arrive(bench, x.port(0), x.udp(0), 1);
    Handle newer = arrive(bench, y.port(0), y.udp(0), 2);
    CHECK_EQ(bench.engine.places(0), 2u);
    CHECK(throws_logic_error([&] { arrive(bench, x.port(0), x.udp(0), 3); }));
    CHECK(throws_logic_error([&] { bench.engine.end_status(newer, true); }));

    // the newer hit is decided first and its verdict waits for the older lookup
    size_t before = bench.delivered.size();
    LookupResult second = decide(bench, newer);
    CHECK(!second.round);
    CHECK(!second.immediate);
    CHECK_EQ(bench.verdicts(newer), 0u);
    LookupResult first = decide(bench, older);
    CHECK(first.immediate);
    CHECK_EQ(first.code, V_FWD_HIT);
    CHECK_EQ(bench.code(newer), V_FWD_HIT);
    CHECK_EQ(bench.delivered.size(), before + 1);
    CHECK_EQ(bench.engine.places(0), 0u);
    bench.end(older, true);
    bench.end(newer, true);
}

TEST(pipe_newer_miss_goes_round)
{
    Bench bench(pipe_config());
    Conversation x;
    Conversation z;
    z.inside_port = 40002;
    open_udp(bench, x);

    // a newer lookup that would send no verdict of its own waits for the older one
    Handle older = arrive(bench, x.port(0), x.udp(0), 1);
    Handle newer = arrive(bench, z.port(0), z.udp(0), 2);
    LookupResult early = decide(bench, newer);
    CHECK(early.round);
    CHECK_EQ(bench.engine.pending_entries(), 0u);
    CHECK_EQ(bench.engine.counters().miss, 1u);
    CHECK(throws_logic_error([&] { bench.engine.end_status(newer, true); }));

    CHECK_EQ(decide(bench, older).code, V_FWD_HIT);
    LookupResult late = decide(bench, newer);
    CHECK(!late.round);
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    CHECK_EQ(bench.engine.counters().miss, 2u);
    bench.end(older, true);
    bench.end(newer, true);
}

TEST(pipe_own_lane_hold_goes_round)
{
    Bench bench(pipe_config());
    Conversation talk;
    PackedKey key = talk.key(PROTO_TCP).pack();
    Handle syn = bench.send(talk.port(0), talk.tcp(0, tcp::SYN));
    bench.end(syn, true);
    REQUIRE_EQ(bench.engine.resolve(key), Resolution::Inserted);
    bench.engine.close(key);
    REQUIRE_EQ(bench.frame(talk.port(1), talk.tcp(1, tcp::SYN | tcp::ACK)), V_FWD_HIT);

    // an RST holds the slot until its end status
    LookupResult reset = look(bench, talk.port(0), talk.tcp(0, tcp::RST | tcp::ACK));
    CHECK_EQ(reset.code, V_FWD_HIT);

    // the lane's next lookup never passes that end status, the other lane is answered from the image
    Handle later = arrive(bench, talk.port(0), talk.tcp(0, tcp::ACK), 5);
    CHECK(decide(bench, later).round);
    LookupResult partner = look(bench, talk.port(1), talk.tcp(1, tcp::ACK));
    CHECK(partner.immediate);
    CHECK_EQ(partner.code, V_FWD_HIT);
    bench.end(partner.handle, true);

    bench.end(reset.handle, true);
    CHECK_EQ(bench.engine.flows(), 0u);
    LookupResult after = decide(bench, later);
    CHECK(after.immediate);
    CHECK_EQ(after.code, V_DROP_NOSTATE);
    bench.end(later, true);
}

TEST(pipe_own_lane_state_hold_goes_round)
{
    Bench bench(pipe_config());
    Conversation talk;
    open_udp(bench, talk);

    // the answerer's first frame holds the slot for NEW to EST, and the lane's next lookup waits
    LookupResult answer = look(bench, talk.port(1), talk.udp(1));
    CHECK_EQ(answer.code, V_FWD_HIT);
    Handle later = arrive(bench, talk.port(1), talk.udp(1), 7);
    CHECK(decide(bench, later).round);
    bench.end(answer.handle, true);
    LookupResult after = decide(bench, later);
    CHECK(!after.round);
    CHECK_EQ(after.code, V_FWD_HIT);
    bench.end(later, true);
}

TEST(pipe_newer_state_change_waits_for_older_lookup)
{
    Bench bench(pipe_config());
    Conversation talk;
    open_udp(bench, talk);
    FlowKey key = talk.key(PROTO_UDP);

    // both answering frames make the NEW to EST event, the newer is decided first
    Handle older = arrive(bench, talk.port(1), talk.udp(1), 1);
    Handle newer = arrive(bench, talk.port(1), talk.udp(1), 2);
    LookupResult second = decide(bench, newer);
    CHECK(!second.round);
    CHECK_EQ(bench.verdicts(newer), 0u);

    // the newer frame holds nothing, so the older lookup is not sent round by its own lane
    LookupResult first = decide(bench, older);
    CHECK(!first.round);
    CHECK(first.immediate);
    CHECK_EQ(first.code, V_FWD_HIT);
    CHECK_EQ(bench.code(newer), V_FWD_HIT);

    // the older frame's event comes first and the newer one no longer changes the state
    FlowRecord record;
    bench.end(older, false);
    REQUIRE(bench.find(key, record));
    CHECK_EQ(record.state.tcp_state, ST_NEW);
    bench.end(newer, true);
    REQUIRE(bench.find(key, record));
    CHECK_EQ(record.state.tcp_state, ST_EST);
    CHECK_EQ(bench.engine.counters().state_write, 1u);

    // a held-back change is dropped by a bad end
    Conversation other;
    other.inside_port = 40003;
    open_udp(bench, other);
    Handle slow = arrive(bench, talk.port(1), talk.udp(1), 3);
    Handle answer = arrive(bench, other.port(1), other.udp(1), 4);
    CHECK(!decide(bench, answer).round);
    CHECK(!decide(bench, slow).round);
    bench.end(slow, true);
    bench.end(answer, false);
    REQUIRE(bench.find(other.key(PROTO_UDP), record));
    CHECK_EQ(record.state.tcp_state, ST_NEW);
    REQUIRE_EQ(bench.frame(other.port(1), other.udp(1)), V_FWD_HIT);
    REQUIRE(bench.find(other.key(PROTO_UDP), record));
    CHECK_EQ(record.state.tcp_state, ST_EST);
}

TEST(pipe_newer_lookup_waits_for_older_reset)
{
    Bench bench(pipe_config());
    Conversation talk;
    PackedKey key = talk.key(PROTO_TCP).pack();
    Handle syn = bench.send(talk.port(0), talk.tcp(0, tcp::SYN));
    bench.end(syn, true);
    REQUIRE_EQ(bench.engine.resolve(key), Resolution::Inserted);
    bench.engine.close(key);

    // an RST whose lookup is undecided sends the lane's newer lookup round
    Handle reset = arrive(bench, talk.port(0), talk.tcp(0, tcp::RST | tcp::ACK), 1);
    Handle later = arrive(bench, talk.port(0), talk.tcp(0, tcp::ACK), 2);
    CHECK(decide(bench, later).round);
    CHECK_EQ(decide(bench, reset).code, V_FWD_HIT);
    bench.end(reset, true);
    CHECK_EQ(bench.engine.flows(), 0u);
    LookupResult after = decide(bench, later);
    CHECK(!after.round);
    CHECK_EQ(after.code, V_DROP_NOSTATE);
    bench.end(later, true);
}

TEST(pipe_newer_lookup_waits_for_delete_behind_hold)
{
    Bench bench(pipe_config());
    Conversation talk;
    PackedKey key = talk.key(PROTO_TCP).pack();
    Handle syn = bench.send(talk.port(0), talk.tcp(0, tcp::SYN));
    bench.end(syn, true);
    REQUIRE_EQ(bench.engine.resolve(key), Resolution::Inserted);
    bench.engine.close(key);

    // the answerer's first frame holds the slot, and the RST waits behind it after its good end
    LookupResult answer = look(bench, talk.port(1), talk.tcp(1, tcp::SYN | tcp::ACK));
    CHECK_EQ(answer.code, V_FWD_HIT);
    LookupResult reset = look(bench, talk.port(0), talk.tcp(0, tcp::RST | tcp::ACK));
    CHECK_EQ(reset.code, V_FWD_HIT);
    bench.end(reset.handle, true);
    CHECK_EQ(bench.engine.flows(), 1u);

    // the lane's next frame goes round until the delete is applied
    Handle later = arrive(bench, talk.port(0), talk.tcp(0, tcp::ACK), 5);
    CHECK(decide(bench, later).round);
    CHECK(decide(bench, later).round);

    bench.end(answer.handle, true);
    CHECK_EQ(bench.engine.flows(), 0u);
    LookupResult after = decide(bench, later);
    CHECK(!after.round);
    CHECK_EQ(after.code, V_DROP_NOSTATE);
    bench.end(later, true);

    // an RST decided with nothing to apply leaves the lane's next lookup alone
    LookupResult stray = look(bench, talk.port(0), talk.tcp(0, tcp::RST));
    CHECK_EQ(stray.code, V_DROP_NOSTATE);
    Handle next = arrive(bench, talk.port(0), talk.tcp(0, tcp::SYN), 6);
    CHECK(!decide(bench, next).round);
    bench.end(stray.handle, true);
    bench.end(next, false);
}

TEST(pipe_other_flow_passes_delete_behind_hold)
{
    Bench bench(pipe_config());
    Conversation talk;
    Conversation other;
    other.inside_port = 40001;
    for (Conversation* flow : {&talk, &other}) {
        Handle syn = bench.send(flow->port(0), flow->tcp(0, tcp::SYN));
        bench.end(syn, true);
        REQUIRE_EQ(bench.engine.resolve(flow->key(PROTO_TCP).pack()), Resolution::Inserted);
        bench.engine.close(flow->key(PROTO_TCP).pack());
    }

    // the RST's delete waits behind the answerer's hold
    LookupResult answer = look(bench, talk.port(1), talk.tcp(1, tcp::SYN | tcp::ACK));
    CHECK_EQ(answer.code, V_FWD_HIT);
    LookupResult reset = look(bench, talk.port(0), talk.tcp(0, tcp::RST | tcp::ACK));
    CHECK_EQ(reset.code, V_FWD_HIT);
    bench.end(reset.handle, true);

    // a lookup of another flow on the RST's lane is decided at once
    Handle later = arrive(bench, other.port(0), other.tcp(0, tcp::ACK), 5);
    LookupResult passed = decide(bench, later);
    CHECK(!passed.round);
    CHECK_EQ(passed.code, V_FWD_HIT);
    bench.end(later, true);
    bench.end(answer.handle, true);
    CHECK_EQ(bench.engine.flows(), 1u);
}

TEST(pipe_takeover_answers_every_waiting_frame)
{
    Bench bench(pipe_config());
    Conversation x;
    Conversation y;
    y.inside_port = 40001;
    Conversation z;
    z.inside_port = 40002;
    open_udp(bench, x);

    // y is visible and locked, z pending, and lane 2 has an undecided lookup
    Handle inserted = bench.send(y.port(0), y.udp(0));
    bench.end(inserted, true);
    REQUIRE_EQ(bench.engine.resolve(y.key(PROTO_UDP)), Resolution::Inserted);
    Handle pending = bench.send(z.port(0), z.udp(0));
    Conversation far = x;
    far.pair = 1;
    open_udp(bench, far);
    Handle older = arrive(bench, far.port(0), far.udp(0), 1);

    bench.engine.sram_reset();
    bench.collect();
    CHECK_EQ(bench.code(pending), V_DROP_RST);
    CHECK_EQ(bench.code(older), V_DROP_RST);
    CHECK(!bench.engine.locked(y.key(PROTO_UDP).pack()));
    CHECK_EQ(bench.engine.places(2), 0u);
    CHECK_EQ(bench.engine.flows(), 0u);
    bench.end(older, true);
    bench.end(pending, true);
    CHECK_EQ(bench.engine.pending_entries(), 0u);
}

TEST(pipe_epoch_change_drops_the_lane_places)
{
    Bench bench(pipe_config());
    Conversation x;
    Conversation y;
    y.inside_port = 40001;
    open_udp(bench, x);
    open_udp(bench, y);

    // the older lookup stays undecided and the newer one's verdict waits in its place
    size_t before = bench.delivered.size();
    Handle older = arrive(bench, x.port(0), x.udp(0), 1);
    Handle newer = arrive(bench, y.port(0), y.udp(0), 2);
    LookupResult waiting = decide(bench, newer);
    CHECK(!waiting.immediate);
    bench.engine.lane_reset(x.port(0));
    bench.collect();
    CHECK_EQ(bench.verdicts(older), 0u);
    CHECK_EQ(bench.verdicts(newer), 0u);
    CHECK_EQ(bench.delivered.size(), before);
    CHECK_EQ(bench.engine.places(0), 0u);
    CHECK(throws_logic_error([&] { bench.engine.decide(older, bench.now); }));

    // the lane's next lookups take both places again
    LookupResult next = look(bench, x.port(0), x.udp(0));
    CHECK_EQ(next.code, V_FWD_HIT);
    bench.end(next.handle, true);
}

TEST(pipe_epoch_change_cancels_good_end)
{
    EngineConfig config = pipe_config();
    config.zone_pair_permit = zone_pair_bit(0, 1) | zone_pair_bit(1, 0);
    Bench bench(config);
    Conversation talk;
    talk.pair = 1;
    PackedKey key = talk.key(PROTO_UDP).pack();

    Handle maker = bench.send(talk.port(0), talk.udp(0), 15);
    bench.end(maker, true);
    REQUIRE(bench.engine.ready(key));

    // the good end was the entry's only one, so the entry waits dead for its abandon
    bench.engine.lane_reset(talk.port(0));
    CHECK(!bench.engine.ready(key));
    CHECK(bench.engine.dead(key));
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    bench.engine.abandon(key);
    CHECK_EQ(bench.engine.pending_entries(), 0u);
    CHECK_EQ(bench.engine.pending(talk.port(0)), 0u);
    CHECK_EQ(bench.verdicts(maker), 0u);
    CHECK(throws_logic_error([&] { bench.engine.resolve(key); }));

    // the partner's frame makes an entry of its own and opens the flow from its side
    Handle answer = bench.send(talk.port(1), talk.udp(1), 33);
    CHECK_EQ(bench.engine.pending(talk.port(1)), 1u);
    bench.end(answer, true);
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.code(answer), V_FWD_NEW);
    CHECK_EQ(bench.verdicts(maker), 0u);
    FlowRecord record;
    REQUIRE(bench.find(talk.key(PROTO_UDP), record));
    CHECK_EQ(record.state.opener, 1);
    CHECK_EQ(record.state.rule, 0x208);
    bench.engine.close(key);
}

TEST(pipe_epoch_change_leaves_entry_to_partner)
{
    EngineConfig config = pipe_config();
    config.zone_pair_permit = zone_pair_bit(0, 1) | zone_pair_bit(1, 0);
    Bench bench(config);
    Conversation talk;
    talk.pair = 1;
    PackedKey key = talk.key(PROTO_UDP).pack();

    Handle maker = bench.send(talk.port(0), talk.udp(0), 15);
    bench.end(maker, true);
    Handle partner = bench.send(talk.port(1), talk.udp(1), 33);

    // the partner's open frame keeps the entry, which waits for a good end again
    bench.engine.lane_reset(talk.port(0));
    CHECK(!bench.engine.ready(key));
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    CHECK_EQ(bench.verdicts(partner), 0u);

    bench.end(partner, true);
    REQUIRE(bench.engine.ready(key));
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.code(partner), V_FWD_NEW);
    CHECK_EQ(bench.verdicts(maker), 0u);
    FlowRecord record;
    REQUIRE(bench.find(talk.key(PROTO_UDP), record));
    CHECK_EQ(record.state.opener, 0);
    CHECK_EQ(record.state.rule, 0x201);
    bench.engine.close(key);
}

TEST(pipe_epoch_change_keeps_reserved_insert)
{
    Bench bench(pipe_config());
    Conversation talk;
    talk.pair = 1;
    PackedKey key = talk.key(PROTO_UDP).pack();

    Handle maker = bench.send(talk.port(0), talk.udp(0), 15);
    CHECK(throws_logic_error([&] { bench.engine.reserve(key); }));
    bench.end(maker, true);
    bench.engine.reserve(key);

    // a requested insert completes, and the old epoch's frame gets no verdict
    bench.engine.lane_reset(talk.port(0));
    REQUIRE(bench.engine.ready(key));
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.verdicts(maker), 0u);
    CHECK_EQ(bench.engine.pending_entries(), 0u);
    FlowRecord record;
    REQUIRE(bench.find(talk.key(PROTO_UDP), record));
    CHECK_EQ(record.state.opener, 0);
    bench.engine.close(key);

    CHECK(throws_logic_error([&] { Bench one_cycle(test_config()); one_cycle.engine.reserve(key); }));
}

TEST(pipe_dead_entry_waits_for_abandon)
{
    EngineConfig config = pipe_config();
    config.zone_pair_permit = zone_pair_bit(0, 1) | zone_pair_bit(1, 0);
    Bench bench(config);
    Conversation talk;
    talk.pair = 1;
    PackedKey key = talk.key(PROTO_UDP).pack();

    // a bad end alone abandons nothing, as the classifier may not have answered yet
    Handle maker = bench.send(talk.port(0), talk.udp(0), 15);
    bench.end(maker, false);
    CHECK(bench.engine.dead(key));
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    CHECK_EQ(bench.verdicts(maker), 0u);

    // the partner's frame joins the entry, which keeps the maker's side and rule
    Handle partner = bench.send(talk.port(1), talk.udp(1), 33);
    CHECK(!bench.engine.dead(key));
    CHECK(throws_logic_error([&] { bench.engine.abandon(key); }));
    bench.end(partner, true);
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.code(maker), V_FWD_NEW);
    CHECK_EQ(bench.code(partner), V_FWD_NEW);
    FlowRecord record;
    REQUIRE(bench.find(talk.key(PROTO_UDP), record));
    CHECK_EQ(record.state.opener, 0);
    CHECK_EQ(record.state.rule, 0x201);
    bench.engine.close(key);
    CHECK_EQ(bench.engine.counters().abandon, 0u);
}

TEST(pipe_abandon_frees_entry)
{
    auto [a, b] = colliding_pair();
    Bench bench(pipe_config());
    PackedKey key = a.key(PROTO_UDP).pack();

    Handle first = bench.send(a.port(0), a.udp(0));
    Handle open = bench.send(a.port(1), a.udp(1));
    bench.end(first, false);
    CHECK(!bench.engine.dead(key));
    CHECK(throws_logic_error([&] { bench.engine.abandon(key); }));
    bench.end(open, false);
    REQUIRE(bench.engine.dead(key));
    bench.engine.abandon(key);
    CHECK_EQ(bench.code(first), V_DROP_ABANDON);
    CHECK_EQ(bench.code(open), V_DROP_ABANDON);
    CHECK_EQ(bench.engine.counters().abandon, 2u);
    CHECK_EQ(bench.engine.pending_entries(), 0u);
    CHECK_EQ(bench.engine.pending(a.port(0)), 0u);
    CHECK(throws_logic_error([&] { bench.engine.abandon(key); }));

    // the next miss of the key makes a new entry, and another key of the same (i1, fp) no longer collides
    Handle again = bench.send(a.port(0), a.udp(0));
    CHECK_EQ(bench.verdicts(again), 0u);
    CHECK_EQ(bench.engine.pending_entries(), 1u);
    bench.end(again, true);
    CHECK_EQ(bench.engine.resolve(key), Resolution::Inserted);
    CHECK_EQ(bench.code(again), V_FWD_NEW);
    Handle other = bench.send(b.port(0), b.udp(0));
    CHECK_EQ(bench.verdicts(other), 0u);
    CHECK_EQ(bench.engine.counters().pending_collide, 0u);

    CHECK(throws_logic_error([&] { Bench one_cycle(test_config()); one_cycle.engine.abandon(key); }));
}

TEST(pipe_placement_follows_engine)
{
    EngineConfig config = pipe_config();
    config.geometry.bucket_bits = 3;
    config.geometry.slots_per_bucket = 1;
    Bench bench(config);
    const FlowTable& table = bench.engine.table();

    // two flows whose buckets differ, the second kept out of the first one's buckets
    std::vector<Conversation> talks;
    for (uint16_t port = 41000; talks.size() < 2 && port < 42000; ++port) {
        Conversation talk;
        talk.inside_port = port;
        HashResult where = table.locate(talk.key(PROTO_UDP).pack());
        if (where.i1 == where.i2)
            continue;
        if (!talks.empty()) {
            HashResult first = table.locate(talks[0].key(PROTO_UDP).pack());
            if (where.i1 == first.i1 || where.i1 == first.i2 || where.i2 == first.i1 || where.i2 == first.i2)
                continue;
        }
        talks.push_back(talk);
    }
    REQUIRE_EQ(talks.size(), 2u);
    PackedKey key = talks[0].key(PROTO_UDP).pack();
    HashResult where = table.locate(key);
    uint32_t outside = 0;
    for (uint32_t bucket = 0; bucket < table.bucket_count(); ++bucket)
        if (bucket != where.i1 && bucket != where.i2)
            outside = slot_index(bucket, 0);

    // a slot outside both buckets is refused and leaves the entry pending
    Handle first = bench.send(talks[0].port(0), talks[0].udp(0));
    bench.end(first, true);
    Placement placement;
    placement.kind = Placement::Slot;
    placement.slot = outside;
    CHECK(throws_logic_error([&] { bench.engine.resolve(key, placement); }));
    CHECK(bench.engine.ready(key));

    // the alternate bucket, where the model's own insert would take the primary
    placement.slot = slot_index(where.i2, 0);
    CHECK_EQ(bench.engine.resolve(key, placement), Resolution::Inserted);
    CHECK_EQ(bench.code(first), V_FWD_NEW);
    CHECK(table.occupied(placement.slot));
    CHECK(!table.occupied(slot_index(where.i1, 0)));
    CHECK_EQ(table.lookup(key).slot, placement.slot);
    CHECK_EQ(bench.engine.counters().insert, 1u);

    // moves only from an occupied slot to an empty one in the entry's alternate bucket
    CHECK(throws_logic_error([&] { bench.engine.follow_move(slot_index(where.i1, 0), placement.slot); }));
    CHECK(throws_logic_error([&] { bench.engine.follow_move(placement.slot, outside); }));
    bench.engine.follow_move(placement.slot, slot_index(where.i1, 0));
    CHECK_EQ(table.lookup(key).slot, slot_index(where.i1, 0));
    CHECK(!table.occupied(placement.slot));
    CHECK_EQ(bench.engine.counters().move, 1u);
    bench.engine.close(key);

    // a failed path search releases with the verdict and places nothing
    PackedKey other = talks[1].key(PROTO_UDP).pack();
    CHECK(table.has_place(other));
    Handle second = bench.send(talks[1].port(0), talks[1].udp(0));
    bench.end(second, true);
    placement.kind = Placement::Failed;
    CHECK_EQ(bench.engine.resolve(other, placement), Resolution::Failed);
    CHECK_EQ(bench.code(second), V_FWD_NEW);
    CHECK_EQ(bench.engine.flows(), 1u);
    CHECK_EQ(bench.engine.counters().insert_fail, 1u);
    CHECK(!bench.engine.ready(other));

    CHECK(throws_logic_error([&] { Bench one_cycle(test_config()); one_cycle.engine.follow_move(0, 4); }));
}
