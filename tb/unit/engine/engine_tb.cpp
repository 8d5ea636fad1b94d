#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <set>
#include <tuple>
#include <unordered_map>

#include "bench.hpp"
#include "scoreboard.hpp"

using namespace bench;

namespace {

constexpr int CLEAR_CYCLES = 16385;
constexpr int OP_LOOKUP = 0;
constexpr int OP_END = 1;
constexpr int OP_AGE = 5;

// element widths of the packed tables in match_stage
constexpr int KEY_BITS = 118;
constexpr int STEP_BITS = 45;

ngh::PackedKey random_key(Bench& b, int lane)
{
    ngh::FlowKey key;
    key.pair = uint8_t(lane / 2);
    static const uint8_t protocols[] = {ngh::PROTO_TCP, ngh::PROTO_UDP, ngh::PROTO_ICMP};
    key.protocol = protocols[b.between(0, 2)];
    key.inside_addr = uint32_t(b.random());
    key.outside_addr = uint32_t(b.random());
    key.inside_port = uint16_t(b.random());
    key.outside_port = uint16_t(b.random());
    return key.pack();
}

// lane traffic that keeps the link rules: one lookup per tag, then its end status
struct Traffic {
    std::array<std::vector<Message>, ngh::PORTS> sent;
    std::array<std::vector<uint64_t>, ngh::PORTS> sent_flit;   // flits_taken count after the message
    std::array<std::vector<uint64_t>, ngh::PORTS> sent_cycle;
    std::array<std::deque<uint8_t>, ngh::PORTS> open;
    std::array<uint8_t, ngh::PORTS> next_tag{};

    void offer(Bench& b, int lane)
    {
        if (b.flits[lane].size() > 12)
            return;
        Message message;
        message.epoch = b.epoch[lane];
        if (!open[lane].empty() && (open[lane].size() > 6 || b.uniform() < 0.5)) {
            message.lookup = false;
            message.tag = open[lane].front();
            message.side = b.uniform() < 0.8;
            open[lane].pop_front();
        } else {
            message.lookup = true;
            message.tag = next_tag[lane]++ & 0x7f;
            message.side = uint8_t(lane & 1);
            message.key = random_key(b, lane);
            ngh::FlowKey key = ngh::FlowKey::unpack(message.key);
            if (key.protocol == ngh::PROTO_TCP)
                message.tcp_flags = uint8_t(b.between(0, 15));
            if (key.protocol == ngh::PROTO_ICMP)
                message.icmp_type = uint8_t(b.between(0, 18));
            open[lane].push_back(message.tag);
        }
        b.send(lane, message);
        sent[lane].push_back(message);
        sent_flit[lane].push_back(b.flits_taken[lane] + b.flits[lane].size());
        sent_cycle[lane].push_back(b.cycle);
    }

    void truncate(int lane, size_t count)
    {
        sent[lane].resize(count);
        sent_flit[lane].resize(count);
        sent_cycle[lane].resize(count);
    }
};

// operations seen at the match stage, per lane
struct Observer {
    std::array<std::vector<Message>, ngh::PORTS> seen;
    std::array<std::vector<uint64_t>, ngh::PORTS> seen_cycle;
    uint64_t last_match = 0;
    uint64_t matches = 0;
    ngh::FlowHash hash;
    std::vector<uint32_t> ages;

    static uint64_t bucket_image(Bench& b, uint32_t bucket)
    {
        uint64_t image = 0;
        for (int p = 0; p < 4; p++)
            image |= uint64_t(b.shadow[bucket * 4 + p]) << (12 * p);
        return image;
    }

    void look(Bench& b)
    {
        if (!b.match_valid)
            return;
        checks.check(matches == 0 || b.cycle - last_match >= 2, "spacing",
                     "operations at the match stage in cycles %llu and %llu",
                     (unsigned long long)last_match, (unsigned long long)b.cycle);
        last_match = b.cycle;
        matches++;
        const Op& op = b.match_op;
        if (op.kind == OP_AGE) {
            ages.push_back(op.bucket_1 << 2 | uint32_t(op.position));
            checks.check(op.bucket_2 == op.bucket_1 && op.fp == b.shadow[ages.back()], "age-op",
                         "age check of slot %05x with fingerprint %03x, filter holds %03x", ages.back(), op.fp,
                         b.shadow[ages.back()]);
        }
        if (op.kind != OP_END) {
            uint64_t expect_1 = bucket_image(b, op.bucket_1), expect_2 = bucket_image(b, op.bucket_2);
            checks.check(b.match_image_1 == expect_1 && b.match_image_2 == expect_2, "image",
                         "bucket images %012llx %012llx, filter holds %012llx %012llx",
                         (unsigned long long)b.match_image_1, (unsigned long long)b.match_image_2,
                         (unsigned long long)expect_1, (unsigned long long)expect_2);
        }
        if (op.kind != OP_LOOKUP && op.kind != OP_END)
            return;
        checks.check(op.request.lookup == (op.kind == OP_LOOKUP), "message", "kind %d against lookup bit %d",
                     op.kind, int(op.request.lookup));
        seen[op.lane].push_back(op.request);
        seen_cycle[op.lane].push_back(b.cycle);
        if (op.kind == OP_LOOKUP) {
            ngh::HashResult expect = hash.hash(op.request.key);
            checks.check(op.bucket_1 == expect.i1 && op.bucket_2 == expect.i2 && op.fp == expect.fp, "hash",
                         "lane %d tag %d: i1 %04x i2 %04x f %03x, model %04x %04x %03x", op.lane,
                         op.request.tag, op.bucket_1, op.bucket_2, op.fp, expect.i1, expect.i2, expect.fp);
        }
    }
};

void compare_lane_streams(const Traffic& traffic, const Observer& observer, const char* name)
{
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        const auto& sent = traffic.sent[lane];
        const auto& seen = observer.seen[lane];
        bool same = sent.size() == seen.size();
        size_t first = 0;
        while (first < std::min(sent.size(), seen.size()) && sent[first] == seen[first])
            first++;
        same = same && first == sent.size();
        checks.check(same, name, "lane %d: %zu messages sent, %zu seen, first difference at %zu", lane,
                     sent.size(), seen.size(), first);
    }
}

// run until every offered flit is taken and the engine has nothing left of the lanes' requests
void drain(Bench& b, uint64_t limit = 200000)
{
    for (auto& lane : b.flits)
        lane.clear();
    uint64_t quiet = 0;
    for (uint64_t i = 0; i < limit && quiet < 400; i++) {
        b.step();
        bool busy = b.root()->flow_engine__DOT__protocol__DOT__ctx_placed != 0 || b.top->link_valid != 0;
        quiet = busy ? 0 : quiet + 1;
    }
}

// port A belongs to the operations in their two read cycles
void check_port_a(Bench& b)
{
    if (!b.running())
        return;
    auto* r = b.root();
    bool op_cycle = r->flow_engine__DOT__op_read_1 || r->flow_engine__DOT__op_read_2;
    bool shared = r->flow_engine__DOT__search_rd_grant || r->flow_engine__DOT__sweep_rd_grant;
    checks.check(!(op_cycle && shared), "port-a", "idle-cycle grant in an operation's read cycle %llu",
                 (unsigned long long)b.cycle);
}

void case_reset(uint64_t seed)
{
    Bench b(seed);
    b.reset();
    Message message;
    message.key = random_key(b, 3);
    message.side = 1;
    b.send(3, message);

    uint64_t start = b.cycle;
    bool early = false;
    while (!b.running() && b.cycle - start < 40000) {
        early |= b.top->link_ready != 0 || b.top->filter_ready;
        b.step();
    }
    uint64_t taken = b.cycle - start;
    checks.check(!early, "reset", "link_ready or filter_ready high during the clear");
    checks.check(taken >= CLEAR_CYCLES && taken <= CLEAR_CYCLES + 16, "reset",
                 "running %llu cycles after reset, the clear takes %d", (unsigned long long)taken, CLEAR_CYCLES);

    // the flit offered since reset moves in the first running cycle
    b.step();
    checks.check(b.flits_taken[3] == 1, "reset", "first flit not taken in the first running cycle");

    Observer observer;
    Traffic traffic;
    traffic.sent[3].push_back(message);
    b.after_edge = [&] { observer.look(b); };
    b.run(40);
    compare_lane_streams(traffic, observer, "reset");
}

void case_traffic(uint64_t seed, uint64_t cycles, bool saturate)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.reset();
    checks.check(b.wait_ready(CLEAR_CYCLES + 100), "reset", "engine not running after the clear");
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };
    b.before_edge = [&] { check_port_a(b); };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = saturate ? 1.0 : 0.3 + 0.7 * b.uniform();

    std::array<uint64_t, ngh::PORTS> window{};
    for (uint64_t i = 0; i < cycles; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            traffic.offer(b, lane);
        b.step();
        if (saturate && i >= 2000 && b.match_valid && b.match_op.kind <= OP_END)
            window[b.match_op.lane]++;
    }
    drain(b);
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        // flits of a message cut off above were never offered whole
        while (!traffic.sent[lane].empty() && traffic.sent_flit[lane].back() > b.flits_taken[lane])
            traffic.truncate(lane, traffic.sent[lane].size() - 1);
    }
    compare_lane_streams(traffic, observer, "order");

    if (saturate) {
        auto [low, high] = std::minmax_element(window.begin(), window.end());
        checks.check(*low > 0 && (*high - *low) * 10 <= *low, "fairness", "lane grants range from %llu to %llu",
                     (unsigned long long)*low, (unsigned long long)*high);
    }
}

void case_epoch(uint64_t seed)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };
    b.before_edge = [&] { check_port_a(b); };

    // epoch history per lane, to judge each message by the epoch at its last flit
    std::array<std::vector<std::pair<uint64_t, uint8_t>>, ngh::PORTS> history;
    std::array<uint64_t, ngh::PORTS> last_change{};
    std::vector<std::tuple<int, Message, uint64_t>> issued;

    for (uint64_t i = 0; i < 60000; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            traffic.offer(b, lane);
            if (b.uniform() < 0.001) {
                b.epoch[lane] = (b.epoch[lane] + 1) & 3;
                last_change[lane] = b.cycle;
                history[lane].emplace_back(b.cycle, b.epoch[lane]);
                // the lane drops its queued messages at its reset and finishes only the one started
                size_t keep = 0;
                uint64_t taken = b.flits_taken[lane];
                while (keep < traffic.sent[lane].size() &&
                       traffic.sent_flit[lane][keep] <= taken)
                    keep++;
                uint64_t start = keep == 0 ? 0 : traffic.sent_flit[lane][keep - 1];
                if (keep < traffic.sent[lane].size() && taken > start) {
                    b.flits[lane].resize(size_t(traffic.sent_flit[lane][keep] - taken));
                    traffic.truncate(lane, keep + 1);
                } else {
                    b.flits[lane].clear();
                    traffic.truncate(lane, keep);
                }
                traffic.open[lane].clear();
            }
        }
        uint8_t before[ngh::PORTS];
        for (int lane = 0; lane < ngh::PORTS; lane++)
            before[lane] = b.epoch[lane];
        b.step();

        // an operation is issued the cycle after its grant, with the lane epoch of the grant cycle
        auto* r = b.root();
        if (r->flow_engine__DOT__issue_valid) {
            Op op = decode_op(r->flow_engine__DOT__issue_op.data());
            if (op.kind <= OP_END)
                checks.check(op.request.epoch == before[op.lane] || b.cycle - last_change[op.lane] <= 1,
                             "epoch", "lane %d: message of epoch %d issued in epoch %d", op.lane,
                             op.request.epoch, before[op.lane]);
        }
    }
    drain(b);

    // every message seen carries the epoch of its lane, and a message whose epoch stayed current
    // long after it was sent is seen, lookups in order and end statuses in order, since a lookup may
    // pass the end status of an earlier frame
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        std::vector<Message> expect;
        for (size_t k = 0; k < traffic.sent[lane].size(); k++) {
            const Message& message = traffic.sent[lane][k];
            if (traffic.sent_flit[lane][k] > b.flits_taken[lane])
                continue;
            uint64_t sent_at = traffic.sent_cycle[lane][k];
            bool settled = true;
            for (auto& [when, value] : history[lane])
                if (when >= sent_at && when - sent_at < 1000)
                    settled = false;
            if (settled)
                expect.push_back(message);
        }
        const auto& seen = observer.seen[lane];
        size_t match = 0;
        for (bool lookup : {true, false}) {
            std::vector<Message> kind;
            for (const Message& message : expect)
                if (message.lookup == lookup)
                    kind.push_back(message);
            size_t found = 0;
            for (const Message& message : seen)
                if (message.lookup == lookup && found < kind.size() && kind[found] == message)
                    found++;
            match += found;
        }
        checks.check(match == expect.size(), "epoch", "lane %d: %zu of %zu current messages seen in order", lane,
                     match, expect.size());
    }
}

void case_sweep(uint64_t seed)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };
    b.before_edge = [&] { check_port_a(b); };
    std::set<uint32_t> buckets;
    uint64_t reads = 0;
    uint64_t age_ops = 0;

    b.before_edge = [&] {
        check_port_a(b);
        auto* r = b.root();
        if (r->flow_engine__DOT__sweep_rd_grant) {
            buckets.insert(r->flow_engine__DOT__sweep_rd_bucket);
            reads++;
        }
    };
    b.tick = true;
    b.step();
    b.tick = false;
    uint64_t start = b.cycle;
    uint64_t finished = 0;
    for (uint64_t i = 0; i < 300000 && !finished; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            traffic.offer(b, lane);
        auto* r = b.root();
        b.step();
        if (b.match_valid && b.match_op.kind == OP_AGE)
            age_ops++;
        if (!r->flow_engine__DOT__sweep__DOT__busy && b.cycle > start + 4)
            finished = b.cycle;
    }
    checks.check(finished != 0, "sweep", "sweep still busy after 300,000 cycles");
    checks.check(reads == ngh::BUCKETS && buckets.size() == ngh::BUCKETS, "sweep",
                 "%llu reads covering %zu buckets", (unsigned long long)reads, buckets.size());
    checks.check(age_ops == 0, "sweep", "%llu age checks in an empty table", (unsigned long long)age_ops);
    std::printf("sweep of 16,384 buckets under full lane load took %llu cycles\n",
                (unsigned long long)(finished - start));
}

// a preloaded filter: bucket images of lookups and age checks of every occupied slot in index order
void case_preload(uint64_t seed)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    std::vector<uint32_t> occupied;
    for (uint32_t slot = 0; slot < b.shadow.size(); slot++) {
        if (b.uniform() < 0.03) {
            b.shadow[slot] = uint16_t(b.between(1, 4095));
            b.set_filter_fp(slot, b.shadow[slot]);
            occupied.push_back(slot);
        }
    }
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };
    b.before_edge = [&] { check_port_a(b); };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = 0.2;

    b.tick = true;
    b.step();
    b.tick = false;
    uint64_t start = b.cycle;
    while ((b.root()->flow_engine__DOT__sweep__DOT__busy || observer.ages.size() < occupied.size()) &&
           b.cycle - start < 400000) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            traffic.offer(b, lane);
        b.step();
    }
    b.run(50);
    checks.check(observer.ages == occupied, "age-op", "%zu age checks for %zu occupied slots",
                 observer.ages.size(), occupied.size());
    std::printf("%zu age checks under 20 %% lane load took %llu cycles\n", observer.ages.size(),
                (unsigned long long)(b.cycle - start));
}

void case_takeover(uint64_t seed, bool use_flush)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };
    b.before_edge = [&] { check_port_a(b); };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = 0.5;

    uint64_t event = 3000 + b.between(0, 500);
    uint64_t event_cycle = 0;
    uint64_t stopped = 0, resumed = 0;
    bool active_seen = false, ready_during = false;
    uint64_t new_seed = b.random();
    for (uint64_t i = 0; i < 50000; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            traffic.offer(b, lane);
        if (i == event) {
            event_cycle = b.cycle;
            if (use_flush) {
                b.config.hash_seed = new_seed;
                b.flush = true;
            } else {
                b.sram_clk_reset(40);
            }
        }
        b.step();
        b.flush = false;
        if (i >= event && !stopped && !b.running())
            stopped = b.cycle;
        if (stopped && !resumed) {
            active_seen |= b.top->sram_reset_active;
            if (!b.running())
                ready_during |= b.top->link_ready != 0;
            else {
                resumed = b.cycle;
                if (use_flush)
                    observer.hash.set_seed(new_seed);
            }
        }
    }
    checks.check(stopped != 0 && stopped - event_cycle <= 2, "takeover", "arbitration stopped %lld cycles late",
                 (long long)(stopped - event_cycle));
    checks.check(resumed != 0 && resumed - stopped >= CLEAR_CYCLES && resumed - stopped <= CLEAR_CYCLES + 200,
                 "takeover", "running again %lld cycles after the stop", (long long)(resumed - stopped));
    checks.check(!ready_during, "takeover", "link_ready high during the takeover");
    checks.check(b.flush_pulses == 1, "takeover", "%d SRAM FIFO resets", b.flush_pulses);
    checks.check(active_seen == !use_flush && !b.top->sram_reset_active, "takeover",
                 "sram_reset_active %d during, %d after", int(active_seen), int(b.top->sram_reset_active));

    // no message waiting in a lane is lost across the takeover, and the new seed hashes after a flush
    drain(b);
    for (int lane = 0; lane < ngh::PORTS; lane++)
        while (!traffic.sent[lane].empty() && traffic.sent_flit[lane].back() > b.flits_taken[lane])
            traffic.truncate(lane, traffic.sent[lane].size() - 1);
    compare_lane_streams(traffic, observer, use_flush ? "flush" : "takeover");
}

// Lane traffic over a small set of flows, judged by the model in the engine's match order. A lane's
// lookups and end statuses alternate, as the lane sends them, because with several frames open a
// lookup that goes round behind its lane's hold keeps the holder's end status behind it on the link.
struct FlowTraffic {
    std::vector<ngh::FlowKey> flows;
    std::array<std::deque<Message>, ngh::PORTS> open;
    std::array<uint8_t, ngh::PORTS> next_tag{};
    double good = 0.92;
    double end_chance = 0.5;
    bool resets = false;

    void offer(Bench& b, int lane)
    {
        if (b.flits[lane].size() > 10)
            return;
        if (!open[lane].empty() && b.uniform() >= end_chance)
            return;
        Message message;
        message.epoch = b.epoch[lane];
        if (!open[lane].empty()) {
            message.lookup = false;
            message.tag = open[lane].front().tag;
            message.side = b.uniform() < good;
            open[lane].pop_front();
        } else {
            std::vector<int> mine;
            for (int f = 0; f < int(flows.size()); f++)
                if (flows[f].pair == lane / 2)
                    mine.push_back(f);
            const ngh::FlowKey& key = flows[mine[b.between(0, int(mine.size()) - 1)]];
            message.lookup = true;
            message.tag = next_tag[lane]++ & 0x7f;
            message.side = uint8_t(lane & 1);
            message.key = key.pack();
            if (key.protocol == ngh::PROTO_TCP) {
                static const uint8_t kinds[] = {2, 2, 3, 1, 1, 1, 1, 5, 5, 8};
                message.tcp_flags = kinds[b.between(0, resets ? 9 : 8)];
            }
            if (key.protocol == ngh::PROTO_ICMP)
                message.icmp_type = 8;
            open[lane].push_back(message);
        }
        b.send(lane, message);
    }
};

// the engine drains: no lock, hold, write, pending entry, attachment or context is left
void check_drained(Bench& b, const char* name)
{
    auto* r = b.root();
    int contexts = 0;
    for (int c = 0; c < 16; c++)
        contexts += (r->flow_engine__DOT__protocol__DOT__ctx_stage >> (2 * c) & 3) != 0;
    bool empty = r->flow_engine__DOT__protocol__DOT__fl_valid == 0 && r->flow_engine__DOT__protocol__DOT__pv_valid == 0 &&
                 r->flow_engine__DOT__protocol__DOT__at_valid == 0 && contexts == 0 &&
                 r->flow_engine__DOT__protocol__DOT__ctx_placed == 0 && r->flow_engine__DOT__protocol__DOT__mt_state == 0;
    checks.check(empty, "drains", "%s: in-flight %04x, pending %016llx, attached %016llx, contexts %d, places %04x", name,
                 r->flow_engine__DOT__protocol__DOT__fl_valid,
                 (unsigned long long)r->flow_engine__DOT__protocol__DOT__pv_valid,
                 (unsigned long long)r->flow_engine__DOT__protocol__DOT__at_valid, contexts,
                 r->flow_engine__DOT__protocol__DOT__ctx_placed);
}

// no key is visible in two slots
void check_unique(Bench& b, const char* name)
{
    std::map<ngh::PackedKey, uint32_t> seen;
    for (uint32_t slot = 0; slot < b.shadow.size(); slot++) {
        if (!b.shadow[slot])
            continue;
        ngh::PackedKey key = ngh::FlowRecord::from_words(b.sram.memory[slot]).key.pack();
        auto [it, fresh] = seen.emplace(key, slot);
        checks.check(fresh, "unique", "%s: one key in slots %05x and %05x", name, it->second, slot);
    }
}

// the lane of the lookup that the match stage decided at the last edge, or -1
int decided_lane(Bench& b)
{
    auto* r = b.root();
    if (!r->flow_engine__DOT__protocol__DOT__decided)
        return -1;
    int context = r->flow_engine__DOT__protocol__DOT__decided_context;
    return int(r->flow_engine__DOT__protocol__DOT__ctx_lane >> (3 * context) & 7);
}

// A lookup enters the model when the engine decides it, which a lane's newer lookup can do before its
// older one. An end status enters the model in the cycle the match stage takes it. The room of the
// pending and attachment tables and of each port's share is sampled before the edge of the decision,
// since the engine frees an entry at its insert and an attachment when the release walk reaches it,
// both later than the model.
struct MatchOrder {
    std::array<bool, 16> undecided{};
    std::array<Message, 16> lookup;
    bool held = false;
    bool running = false;
    Op op;
};

void attach_scoreboard(Bench& b, Scoreboard& board, MatchOrder& order)
{
    b.after_edge = [&b, &board, &order] {
        auto* r = b.root();
        if (order.held && order.op.kind == OP_END && order.op.request.epoch == b.epoch[order.op.lane])
            board.end_status(order.op.lane, order.op.request);
        order.held = false;

        // a decision is registered at the edge after it, so it counts if the engine was running before that
        // edge, even where the same edge stops the engine for a takeover
        bool was_running = order.running;
        order.running = r->flow_engine__DOT__control == 2;
        int lane = decided_lane(b);
        if (lane >= 0) {
            int context = r->flow_engine__DOT__protocol__DOT__decided_context;
            if (order.undecided[context] && order.lookup[context].epoch == b.epoch[lane] && was_running)
                board.lookup(lane, order.lookup[context]);
            order.undecided[context] = false;
        }

        if (b.match_valid && b.match_op.kind != OP_END) {
            uint64_t expect_1 = Observer::bucket_image(b, b.match_op.bucket_1);
            uint64_t expect_2 = Observer::bucket_image(b, b.match_op.bucket_2);
            checks.check(b.match_image_1 == expect_1 && b.match_image_2 == expect_2, "image",
                         "bucket images %012llx %012llx, filter holds %012llx %012llx",
                         (unsigned long long)b.match_image_1, (unsigned long long)b.match_image_2,
                         (unsigned long long)expect_1, (unsigned long long)expect_2);
        }
        if (b.match_valid && !b.match_op.replay) {
            order.held = true;
            order.op = b.match_op;
            if (b.match_op.kind == OP_LOOKUP) {
                order.undecided[b.match_op.entry & 15] = true;
                order.lookup[b.match_op.entry & 15] = b.match_op.request;
            }
        }
        for (int lane = 0; lane < ngh::PORTS; lane++)
            if (b.verdict_valid[lane])
                board.verdict(lane, b.verdict[lane]);
    };
    b.before_edge = [&b, &board] {
        check_port_a(b);
        auto* r = b.root();
        // a miss takes its room from the tables as they stand in its decision cycle
        board.room_pending = r->flow_engine__DOT__protocol__DOT__pv_room;
        board.room_attachment = r->flow_engine__DOT__protocol__DOT__at_room;
        uint64_t owned = r->flow_engine__DOT__protocol__DOT__port_pending;
        for (int lane = 0; lane < ngh::PORTS; lane++)
            board.room_share[lane] = (owned >> (8 * lane) & 0xff) < b.config.pending_share;
        // a permitted reclassification has rewritten its deny record
        if (r->flow_engine__DOT__protocol__DOT__ret_valid && (r->flow_engine__DOT__protocol__DOT__ret_tag >> 24) == 3) {
            const uint32_t* words =
                r->flow_engine__DOT__protocol__DOT__pv_key[r->flow_engine__DOT__protocol__DOT__mt_pending].data();
            ngh::PackedKey key;
            key.lo = get_bits(words, 0, 64);
            key.hi = get_bits(words, 64, 54);
            board.inserted(key);
        }
        // an insert's fingerprint becomes visible: step kind 0 at the head of the step queue
        if (r->flow_engine__DOT__filter_write_valid) {
            uint64_t step = get_bits(r->flow_engine__DOT__protocol__DOT__step_queue.data(),
                                     (r->flow_engine__DOT__protocol__DOT__step_head & 7) * STEP_BITS, STEP_BITS);
            int kind = int(step >> 42);
            int pending = int(step & 63);
            if (kind == 0) {
                const uint32_t* words = r->flow_engine__DOT__protocol__DOT__pv_key[pending].data();
                ngh::PackedKey key;
                key.lo = get_bits(words, 0, 64);
                key.hi = get_bits(words, 64, 54);
                board.inserted(key);
            }
        }
    };
}

void case_flows(uint64_t seed, int flow_count, uint64_t cycles, uint64_t zone_permit, const char* name,
                double epoch_rate = 0.0, uint64_t takeover_at = 0)
{
    Bench b(seed);
    b.config.zone_pair_permit = zone_permit;
    b.classifier.rules.set_zone_pair_permit(zone_permit);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Scoreboard board(b);
    MatchOrder order;
    attach_scoreboard(b, board, order);

    FlowTraffic traffic;
    for (int f = 0; f < flow_count; f++) {
        ngh::FlowKey key;
        key.pair = uint8_t(f % ngh::PAIRS);
        static const uint8_t protocols[] = {ngh::PROTO_TCP, ngh::PROTO_TCP, ngh::PROTO_UDP, ngh::PROTO_ICMP};
        key.protocol = protocols[b.between(0, 3)];
        key.inside_addr = uint32_t(b.random());
        key.outside_addr = uint32_t(b.random());
        key.inside_port = key.protocol == ngh::PROTO_ICMP ? uint16_t(b.random()) : uint16_t(b.random());
        key.outside_port = key.protocol == ngh::PROTO_ICMP ? 1 : uint16_t(b.random());
        traffic.flows.push_back(key);
    }
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = 0.3;
    uint64_t resumed = 0;
    bool model_reset = false;
    for (uint64_t i = 0; i < cycles; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            if (b.uniform() < 0.05)
                traffic.offer(b, lane);
            if (b.uniform() < epoch_rate) {
                // lane reset: queued messages are dropped, a started one is finished
                size_t started = b.flits[lane].size() % 5;
                while (b.flits[lane].size() > started)
                    b.flits[lane].pop_back();
                if (started && (b.flits[lane].front() >> 30) == 2)
                    b.flits[lane].clear();
                b.epoch[lane] = (b.epoch[lane] + 1) & 3;
                traffic.open[lane].clear();
                board.lane_reset(lane);
            }
        }
        if (takeover_at && i == takeover_at) {
            b.sram_clk_reset(50);
            board.takeover = true;
            model_reset = true;
        }
        b.step();
        // the model loses the table once the engine has stopped, after the last decision made on it
        if (model_reset && b.root()->flow_engine__DOT__control != 2) {
            board.sram_reset();
            model_reset = false;
        }
        if (board.takeover && b.running() && !resumed)
            resumed = b.cycle;
        if (resumed && b.cycle > resumed + 100)
            board.takeover = false;
    }
    // end every open frame, then let the engine finish
    traffic.end_chance = 1.0;
    for (uint64_t i = 0; i < 100000; i++) {
        bool open = false;
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            if (!traffic.open[lane].empty())
                traffic.offer(b, lane);
            open |= !traffic.open[lane].empty();
        }
        if (!open)
            break;
        b.step();
    }
    for (uint64_t i = 0; i < 200000 && (b.top->link_valid || i < 5000); i++)
        b.step();
    b.run(5000);
    board.finish(name);
    std::printf("%s: %llu lookups, %llu verdicts (", name, (unsigned long long)board.lookups,
                (unsigned long long)board.verdicts);
    for (auto& [code, count] : board.codes)
        std::printf(" %s %llu", ngh::verdict_name(code), (unsigned long long)count);
    std::printf(" ), %llu flows in the table, model %zu\n", (unsigned long long)b.top->flows_in_use,
                board.model.flows());
    checks.check(b.top->flows_in_use == board.model.flows(), "flows", "%s: engine holds %u flows, model %zu", name,
                 b.top->flows_in_use, board.model.flows());

    // unestablished counts, packed per port in 16 bits
    const auto& unest = b.root()->flow_engine__DOT__protocol__DOT__unest;
    int unest_wrong = 0;
    for (int port = 0; port < ngh::PORTS; port++) {
        uint32_t count = (unest[port / 2] >> (16 * (port % 2))) & 0xffff;
        unest_wrong += count != board.model.unestablished(port);
    }
    checks.check(unest_wrong == 0, "unest", "%s: %d ports with an unestablished count other than the model's", name,
                 unest_wrong);
    check_drained(b, name);
    check_unique(b, name);
}

// directed lane traffic for one flow, each message sent whole and the engine given time to act
struct Directed {
    Bench& b;
    Scoreboard& board;
    std::array<uint8_t, ngh::PORTS> tag{};

    Message lookup(int lane, const ngh::FlowKey& key, uint8_t flags)
    {
        Message message;
        message.epoch = b.epoch[lane];
        message.tag = tag[lane]++ & 0x7f;
        message.side = uint8_t(lane & 1);
        message.tcp_flags = flags;
        message.key = key.pack();
        b.send(lane, message);
        b.run(120);
        return message;
    }

    void end(int lane, const Message& looked, bool good)
    {
        Message message = looked;
        message.lookup = false;
        message.side = good;
        b.send(lane, message);
        b.run(400);
    }
};

ngh::FlowKey tcp_flow(Bench& b)
{
    ngh::FlowKey key;
    key.pair = 0;
    key.protocol = ngh::PROTO_TCP;
    key.inside_addr = uint32_t(b.random());
    key.outside_addr = uint32_t(b.random());
    key.inside_port = uint16_t(b.random());
    key.outside_port = 80;
    return key;
}

// counterexample 3: a lane epoch change while the lane's frame holds a slot
void case_epoch_hold(uint64_t seed)
{
    Bench b(seed);
    b.config.zone_pair_permit = ~0ull;
    b.classifier.rules.set_zone_pair_permit(~0ull);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Scoreboard board(b);
    MatchOrder order;
    attach_scoreboard(b, board, order);
    Directed run{b, board};
    ngh::FlowKey flow = tcp_flow(b);

    Message syn = run.lookup(1, flow, ngh::TCP_SYN);
    run.end(1, syn, true);
    Message ack = run.lookup(0, flow, ngh::TCP_ACK);
    auto* r = b.root();
    int holds = 0;
    for (int e = 0; e < 16; e++)
        holds += (r->flow_engine__DOT__protocol__DOT__fl_valid >> e & 1) && (r->flow_engine__DOT__protocol__DOT__fl_lock >> (3 * e) & 7) == 5;
    checks.check(holds == 1, "epoch-hold", "%d holds after the answerer's ACK", holds);

    b.epoch[0] = (b.epoch[0] + 1) & 3;
    board.lane_reset(0);
    b.run(200);
    holds = 0;
    for (int e = 0; e < 16; e++)
        holds += (r->flow_engine__DOT__protocol__DOT__fl_valid >> e & 1) && (r->flow_engine__DOT__protocol__DOT__fl_lock >> (3 * e) & 7) == 5;
    checks.check(holds == 0, "epoch-hold", "%d holds left after the epoch change", holds);
    (void)ack;

    Message ack_1 = run.lookup(1, flow, ngh::TCP_ACK);
    run.end(1, ack_1, true);
    Message reset = run.lookup(1, flow, ngh::TCP_RST | ngh::TCP_ACK);
    run.end(1, reset, true);
    b.run(2000);
    board.finish("epoch-hold");
    checks.check(b.top->flows_in_use == 0 && board.model.flows() == 0, "epoch-hold",
                 "engine holds %u flows after the RST, model %zu", b.top->flows_in_use, board.model.flows());
    check_drained(b, "epoch-hold");
}

// aging: flows of each timeout class expire after their own number of ticks, and are exported
void case_aging(uint64_t seed)
{
    Bench b(seed);
    b.config.zone_pair_permit = ~0ull;
    b.config.timeout_unest = 3;
    b.config.timeout_est = 5;
    b.config.timeout_tcp = 8;
    b.config.timeout_closing = 2;
    b.classifier.rules.set_zone_pair_permit(~0ull);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Scoreboard board(b);
    MatchOrder order;
    attach_scoreboard(b, board, order);
    Directed run{b, board};
    uint64_t exports = 0;
    auto after = b.after_edge;
    b.after_edge = [&] {
        after();
        exports += b.top->export_valid;
    };

    // 12 flows: NEW only, established, and established TCP
    for (int f = 0; f < 12; f++) {
        ngh::FlowKey flow = tcp_flow(b);
        if (f % 3 == 1)
            flow.protocol = ngh::PROTO_UDP;
        Message open = run.lookup(0, flow, flow.protocol == ngh::PROTO_TCP ? ngh::TCP_SYN : 0);
        run.end(0, open, true);
        if (f % 3 != 0) {
            Message answer = run.lookup(1, flow, flow.protocol == ngh::PROTO_TCP ? (ngh::TCP_SYN | ngh::TCP_ACK) : 0);
            run.end(1, answer, true);
        }
    }
    checks.check(b.top->flows_in_use == 12, "aging", "%u flows before aging", b.top->flows_in_use);

    for (int tick = 1; tick <= 10; tick++) {
        b.now = uint16_t(tick);
        b.tick = true;
        b.step();
        b.tick = false;
        for (int i = 0; i < 200000 && (b.root()->flow_engine__DOT__sweep__DOT__busy || i < 10); i++)
            b.step();
        b.run(200);
        board.model.age_sweep(uint16_t(tick));
        checks.check(b.top->flows_in_use == board.model.flows(), "aging", "tick %d: engine holds %u flows, model %zu",
                     tick, b.top->flows_in_use, board.model.flows());
    }
    checks.check(b.top->flows_in_use == 0 && exports == 12, "aging", "%u flows left, %llu exported",
                 b.top->flows_in_use, (unsigned long long)exports);
    check_drained(b, "aging");
}

// an insert whose buckets are full: the path search moves an entry and the insert follows it, while
// the moving flow is looked up throughout (counterexample 1)
void case_move(uint64_t seed)
{
    Bench b(seed);
    b.config.zone_pair_permit = ~0ull;
    b.classifier.rules.set_zone_pair_permit(~0ull);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);

    ngh::FlowKey fresh = tcp_flow(b);
    ngh::HashResult target = hash.hash(fresh);

    // fill both buckets of the new flow with established flows whose primary bucket it is
    std::vector<ngh::FlowKey> residents;
    std::vector<uint32_t> slots;
    for (int bucket = 0; bucket < 2; bucket++) {
        uint32_t wanted = bucket ? target.i2 : target.i1;
        for (int position = 0; position < 4; position++) {
            ngh::FlowKey key;
            ngh::HashResult result;
            do {
                key = tcp_flow(b);
                result = hash.hash(key);
            } while (result.i1 != wanted);
            ngh::FlowRecord record;
            record.key = key;
            record.state.permit = true;
            record.state.tcp_state = ngh::ST_EST;
            uint32_t slot = ngh::slot_index(wanted, position);
            b.sram.memory[slot] = record.to_words();
            b.shadow[slot] = result.fp;
            b.set_filter_fp(slot, result.fp);
            residents.push_back(key);
            slots.push_back(slot);
        }
    }

    std::map<std::pair<int, int>, int> verdicts;
    uint64_t moves = 0;
    b.after_edge = [&] {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            if (b.verdict_valid[lane])
                verdicts[{lane, b.verdict[lane] >> 5}] = b.verdict[lane] & 7;
        moves += (b.top->events >> 6) & 1;   // engine_events_t.move
    };
    b.before_edge = [&] { check_port_a(b); };

    auto send = [&](int lane, int tag, const ngh::FlowKey& key, uint8_t flags, bool end) {
        Message message;
        message.epoch = b.epoch[lane];
        message.tag = uint8_t(tag);
        message.side = uint8_t(lane & 1);
        message.tcp_flags = flags;
        message.key = key.pack();
        b.send(lane, message);
        if (end) {
            message.lookup = false;
            message.side = 1;
            b.send(lane, message);
        }
    };

    // the new flow's SYN from port 0, and lookups of the first resident from port 1 meanwhile
    send(0, 1, fresh, ngh::TCP_SYN, true);
    for (int k = 0; k < 40; k++) {
        send(1, 10 + k, residents[0], ngh::TCP_ACK, true);
        b.run(25);
    }
    b.run(3000);

    checks.check(verdicts[{0, 1}] == ngh::V_FWD_NEW, "move", "new flow got %d", verdicts[{0, 1}]);
    int hits = 0;
    for (int k = 0; k < 40; k++)
        hits += verdicts[{1, 10 + k}] == ngh::V_FWD_HIT;
    checks.check(hits == 40, "move", "%d of 40 lookups of the moving flow hit", hits);
    checks.check(moves >= 1 && b.top->flows_in_use == 1, "move", "%llu moves, %u flows inserted",
                 (unsigned long long)moves, b.top->flows_in_use);

    // every flow is still found, once
    for (size_t k = 0; k < residents.size(); k++)
        send(2, 60 + int(k), residents[k], ngh::TCP_ACK, true);
    send(0, 70, fresh, ngh::TCP_ACK, true);
    b.run(4000);
    int found = 0;
    for (size_t k = 0; k < residents.size(); k++)
        found += verdicts[{2, 60 + int(k)}] == ngh::V_FWD_HIT;
    checks.check(found == 8 && verdicts[{0, 70}] == ngh::V_FWD_HIT, "move",
                 "%d of 8 residents and the new flow (%d) found afterwards", found, verdicts[{0, 70}]);
    check_unique(b, "move");
    check_drained(b, "move");
    std::printf("move: %llu moves\n", (unsigned long long)moves);
}

// counterexample 5: a lookup that meets a false positive goes round, and the lane's next lookup of
// the same flow is not decided before it
void case_lane_order(uint64_t seed)
{
    Bench b(seed);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    std::vector<ngh::PackedKey> pair = colliding_keys(hash, b.random, 0, ngh::PROTO_TCP, 2);
    ngh::HashResult place = hash.hash(pair[0]);

    // G at position 0 of the primary bucket, F at position 1, so F's lookup reads G first
    for (int k = 0; k < 2; k++) {
        ngh::FlowRecord record;
        record.key = ngh::FlowKey::unpack(pair[k]);
        record.state.permit = true;
        record.state.tcp_state = ngh::ST_EST;
        uint32_t slot = ngh::slot_index(place.i1, k);
        b.sram.memory[slot] = record.to_words();
        b.shadow[slot] = place.fp;
        b.set_filter_fp(slot, place.fp);
    }

    std::vector<std::pair<int, int>> order;
    uint64_t false_positives = 0;
    b.after_edge = [&] {
        if (b.verdict_valid[0])
            order.emplace_back(b.verdict[0] >> 5, b.verdict[0] & 7);
        false_positives += (b.top->events >> 9) & 1;   // engine_events_t.false_positive
    };
    for (int tag = 0; tag < 2; tag++) {
        Message message;
        message.tag = uint8_t(tag);
        message.tcp_flags = ngh::TCP_ACK;
        message.key = pair[1];
        b.send(0, message);
    }
    b.run(400);
    bool in_order = order.size() == 2 && order[0].first == 0 && order[1].first == 1 &&
                    order[0].second == ngh::V_FWD_HIT && order[1].second == ngh::V_FWD_HIT;
    checks.check(in_order && false_positives >= 1, "lane-order",
                 "%zu verdicts on lane 0, first for tag %d, %llu false positives", order.size(),
                 order.empty() ? -1 : order[0].first, (unsigned long long)false_positives);
}


// a lookup granted just before an sram_clk reset is still in the hash or filter stages when
// arbitration stops, and must get its V_DROP_RST from the takeover walk like any other
void case_takeover_window(uint64_t seed)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);

    std::map<int, std::vector<int>> verdicts;
    b.after_edge = [&] {
        if (b.verdict_valid[0])
            verdicts[b.verdict[0] >> 5].push_back(b.verdict[0] & 7);
    };

    std::set<int> sent;
    std::map<int, int> late_codes;
    for (int offset = 0; offset < 12; offset++) {
        // an earlier lookup leaves its fields behind in the context table
        Message earlier;
        earlier.tag = uint8_t(2 * offset);
        earlier.key = random_key(b, 0);
        b.send(0, earlier);
        sent.insert(earlier.tag);
        for (int i = 0; i < 4000 && verdicts[earlier.tag].empty(); i++)
            b.step();

        Message late;
        late.tag = uint8_t(2 * offset + 1);
        late.key = random_key(b, 0);
        b.send(0, late);
        sent.insert(late.tag);
        for (int i = 0; i < 200 && !b.root()->flow_engine__DOT__issue_valid; i++)
            b.step();
        b.run(uint64_t(offset));
        b.sram_clk_reset(40);
        b.step();
        b.wait_ready(CLEAR_CYCLES + 2000);
        b.run(500);
        late_codes[late.tag] = verdicts[late.tag].empty() ? -1 : verdicts[late.tag].back();
    }

    int missing = 0, repeated = 0, unknown = 0;
    for (int tag : sent) {
        missing += verdicts[tag].empty();
        repeated += verdicts[tag].size() > 1;
    }
    for (auto& [tag, codes] : verdicts)
        unknown += !codes.empty() && !sent.count(tag);
    checks.check(missing == 0 && repeated == 0 && unknown == 0, "takeover-win",
                 "%d lookups without a verdict, %d with more than one, %d verdicts for unsent tags", missing,
                 repeated, unknown);
    std::printf("takeover window: verdict codes of the late lookups by offset:");
    for (auto& [tag, code] : late_codes)
        std::printf(" %d", code);
    std::printf("\n");
}

// fixed latencies for the release and walk cases, so that an offset sweep meets every cycle
void fixed_latencies(Bench& b, int classifier_latency)
{
    b.sram.command_ready = 1.0;
    b.sram.latency_min = b.sram.latency_max = 16;
    b.classifier.ready = 1.0;
    b.classifier.latency_min = b.classifier.latency_max = classifier_latency;
    b.config.zone_pair_permit = ~0ull;
    b.classifier.rules.set_zone_pair_permit(~0ull);
}

ngh::FlowKey udp_flow(Bench& b, int pair)
{
    ngh::FlowKey key;
    key.pair = uint8_t(pair);
    key.protocol = ngh::PROTO_UDP;
    key.inside_addr = uint32_t(b.random());
    key.outside_addr = uint32_t(b.random());
    key.inside_port = uint16_t(b.random());
    key.outside_port = 53;
    return key;
}

Message lookup_of(int lane, uint8_t tag, const ngh::FlowKey& key)
{
    Message m;
    m.epoch = 0;
    m.tag = tag;
    m.side = uint8_t(lane & 1);
    m.key = key.pack();
    return m;
}

Message end_of(const Message& looked, bool good)
{
    Message m = looked;
    m.lookup = false;
    m.side = good;
    return m;
}

// A second frame of a new flow reaches the match stage at every offset around the release of its
// pending entry, by the insert or by the unestablished cap. It must get exactly one verdict and
// leave no attachment behind.
void case_release_attach(uint64_t seed, bool capped)
{
    const char* name = capped ? "cap-attach" : "release-attach";
    int failures = 0;
    for (int offset = 0; offset < 140; offset++) {
        Bench b(seed);
        fixed_latencies(b, capped ? 90 : 20);
        if (capped)
            b.config.unest_cap = 0;
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        std::array<int, ngh::PORTS> verdicts{};
        b.after_edge = [&] {
            for (int lane = 0; lane < ngh::PORTS; lane++)
                if (b.verdict_valid[lane])
                    verdicts[lane]++;
        };
        ngh::FlowKey flow = udp_flow(b, 0);
        Message first = lookup_of(0, 0, flow);
        b.send(0, first);
        b.run(capped ? 30 : 60);
        b.send(0, end_of(first, true));
        b.run(offset);
        Message second = lookup_of(1, 0, flow);
        b.send(1, second);
        b.run(600);
        b.send(1, end_of(second, true));
        b.run(2000);
        auto* r = b.root();
        bool left = r->flow_engine__DOT__protocol__DOT__at_valid != 0 || r->flow_engine__DOT__protocol__DOT__pv_valid != 0;
        if (left || verdicts[0] != 1 || verdicts[1] != 1) {
            if (failures == 0)
                std::printf("%s: offset %d gives %d and %d verdicts, attachments %016llx, pending %016llx\n", name,
                            offset, verdicts[0], verdicts[1],
                            (unsigned long long)r->flow_engine__DOT__protocol__DOT__at_valid,
                            (unsigned long long)r->flow_engine__DOT__protocol__DOT__pv_valid);
            failures++;
        }
    }
    checks.check(failures == 0, name, "%d of 140 offsets without one verdict a frame or with entries left", failures);
}

// A lane whose epoch changes while the epoch walk for another lane has passed its attachment. The
// attachment must still be removed, so that its pending entry is abandoned and freed.
void case_partial_walk(uint64_t seed)
{
    for (int delay : {0, 2, 5, 20, 40, 300}) {
        Bench b(seed);
        fixed_latencies(b, 20);
        b.reset();
        b.wait_ready(CLEAR_CYCLES + 100);
        auto* r = b.root();
        // lane 2 first, so that its attachment takes place 0
        b.send(2, lookup_of(2, 0, udp_flow(b, 1)));
        b.run(80);
        b.send(0, lookup_of(0, 0, udp_flow(b, 0)));
        b.run(80);
        b.epoch[0] = 1;
        b.run(delay);
        b.epoch[2] = 1;
        b.run(3000);
        bool left = r->flow_engine__DOT__protocol__DOT__pv_valid != 0 || r->flow_engine__DOT__protocol__DOT__at_valid != 0;
        checks.check(!left, "partial-walk", "epoch changes %d cycles apart leave pending %016llx, attachments %016llx",
                     delay, (unsigned long long)r->flow_engine__DOT__protocol__DOT__pv_valid,
                     (unsigned long long)r->flow_engine__DOT__protocol__DOT__at_valid);
    }
}


// engine_events_t, bit 0 is pending_collide
enum EventBit {
    EV_PENDING_COLLIDE, EV_CAP_DROP, EV_EXPORT_LOST, EV_RESET_DROP, EV_DELETE_RST, EV_DELETE_AGE, EV_MOVE, EV_INSERT_FAIL, EV_INSERT,
    EV_FALSE_POSITIVE, EV_MISS, EV_HIT, EV_LOOKUP, EV_COUNT
};

constexpr int OP_MOVE = 3;
constexpr int LOCK_MOVE = 2;
constexpr int LOCK_HOLD = 5;
constexpr int ATTACHMENTS = 64;

// Keys with a chosen bucket and fingerprint. The hash is the XOR of one table entry per key nibble,
// so seven nibbles of inside_addr (key bits 12 to 39) are solved meet-in-the-middle: four from a
// table of all their values, three by search.
class KeySolver {
public:
    explicit KeySolver(const ngh::FlowHash& hash) : hash_(hash)
    {
        for (uint32_t low = 0; low < 65536; low++)
            low_.emplace(part(low, 3, 4), uint16_t(low));
        for (uint32_t high = 0; high < 4096; high++)
            high_[high] = part(high, 7, 3);
    }

    ngh::FlowKey solve(std::mt19937_64& random, int pair, uint8_t protocol, uint32_t bucket, uint16_t fp) const
    {
        uint32_t target = uint32_t(fp) << ngh::BUCKET_W | bucket;
        for (;;) {
            ngh::FlowKey key;
            key.pair = uint8_t(pair);
            key.protocol = protocol;
            key.inside_addr = uint32_t(random()) & ~(0x0fffffffu << 2);
            key.outside_addr = uint32_t(random());
            key.inside_port = uint16_t(random());
            key.outside_port = protocol == ngh::PROTO_TCP ? 80 : uint16_t(random());
            uint32_t rest = hash_.hash(key).h ^ part(0, 3, 7);
            for (uint32_t high = 0; high < 4096; high++) {
                auto found = low_.find(target ^ rest ^ high_[high]);
                if (found == low_.end())
                    continue;
                key.inside_addr |= (uint32_t(found->second) | high << 16) << 2;
                ngh::HashResult result = hash_.hash(key);
                checks.check(result.i1 == bucket && result.fp == fp, "key-solver",
                             "key solved for bucket %04x fingerprint %03x hashes to %04x %03x", bucket, fp, result.i1,
                             result.fp);
                return key;
            }
        }
    }

private:
    const ngh::FlowHash& hash_;
    std::unordered_map<uint32_t, uint16_t> low_;
    std::array<uint32_t, 4096> high_{};

    uint32_t part(uint32_t value, int first, int count) const
    {
        uint32_t h = 0;
        for (int n = 0; n < count; n++)
            h ^= hash_.table(first + n, (value >> (4 * n)) & 15);
        return h;
    }
};

struct Resident {
    ngh::FlowKey key;
    uint32_t slot = 0;
    uint16_t fp = 0;
};

// table contents written straight into the SRAM model and the filter blocks
struct Layout {
    Bench& b;
    ngh::FlowHash hash;
    KeySolver solver;
    std::vector<Resident> residents;
    std::set<uint16_t> fingerprints;
    std::set<uint32_t> buckets;   // every bucket this layout fills or expects to use

    explicit Layout(Bench& bench) : b(bench), hash(bench.config.hash_seed), solver(hash) {}

    // fingerprints are kept distinct, so that no lookup of the layout meets a false positive
    uint16_t fresh_fp()
    {
        for (;;) {
            uint16_t fp = uint16_t(b.between(1, 4095));
            if (fingerprints.insert(fp).second)
                return fp;
        }
    }

    uint32_t fresh_bucket()
    {
        for (;;) {
            uint32_t bucket = uint32_t(b.between(0, ngh::BUCKETS - 1));
            if (bucket_empty(bucket) && !buckets.count(bucket))
                return bucket;
        }
    }

    bool bucket_empty(uint32_t bucket) const
    {
        for (int p = 0; p < 4; p++)
            if (b.shadow[bucket * 4 + p])
                return false;
        return true;
    }

    void place(const ngh::FlowKey& key, uint32_t slot)
    {
        ngh::HashResult result = hash.hash(key);
        ngh::FlowRecord record;
        record.key = key;
        record.state.permit = true;
        record.state.tcp_state = ngh::ST_EST;
        b.sram.memory[slot] = record.to_words();
        b.shadow[slot] = result.fp;
        b.set_filter_fp(slot, result.fp);
        residents.push_back({key, slot, result.fp});
        buckets.insert(slot >> 2);
    }

    // all four positions, each with a key whose primary bucket this is
    void fill(uint32_t bucket, int pair)
    {
        for (uint32_t p = 0; p < 4; p++)
            place(solver.solve(b.random, pair, ngh::PROTO_TCP, bucket, fresh_fp()), ngh::slot_index(bucket, p));
    }

    const Resident* at(uint32_t slot) const
    {
        for (const Resident& resident : residents)
            if (resident.slot == slot)
                return &resident;
        return nullptr;
    }

    // the slot that holds the key's fingerprint and record, or -1; -2 if more than one does
    int where(const ngh::FlowKey& key) const
    {
        ngh::HashResult result = hash.hash(key);
        int found = -1;
        for (uint32_t bucket : {result.i1, result.i2})
            for (uint32_t p = 0; p < 4; p++) {
                uint32_t slot = ngh::slot_index(bucket, p);
                if (b.shadow[slot] != result.fp || !b.sram.memory.count(slot))
                    continue;
                if (ngh::FlowRecord::from_words(b.sram.memory.at(slot)).key != key)
                    continue;
                found = found == -1 ? int(slot) : -2;
            }
        return found;
    }
};

// The specification's path search over the filter: breadth first from the eight entries of both
// buckets, primary positions first, each visited entry reading its alternate bucket. The first
// alternate bucket with a free position ends the search at the lowest such position.
struct Path {
    int depth = -1;               // moves, 0 when a bucket has room, -1 without a path
    std::vector<uint32_t> slots;  // the moving entries, from the insert's bucket outwards
    uint32_t free_slot = 0;
    int reads = 0;
};

Path reference_path(const std::vector<uint16_t>& filter, uint32_t i1, uint32_t i2)
{
    auto free_position = [&](uint32_t bucket) {
        for (int p = 0; p < 4; p++)
            if (!filter[bucket * 4 + p])
                return p;
        return -1;
    };
    Path path;
    path.reads = 2;
    if (free_position(i1) >= 0 || free_position(i2) >= 0) {
        path.depth = 0;
        return path;
    }
    struct Node {
        uint32_t slot;
        int parent;
    };
    std::vector<Node> nodes;
    std::vector<std::pair<uint32_t, int>> level{{i1, -1}, {i2, -1}};
    for (int depth = 1; depth <= ngh::MAX_PATH_DEPTH; depth++) {
        std::vector<std::pair<uint32_t, int>> next;
        for (auto [bucket, parent] : level)
            for (uint32_t p = 0; p < 4; p++) {
                uint32_t slot = ngh::slot_index(bucket, p);
                nodes.push_back({slot, parent});
                int id = int(nodes.size()) - 1;
                uint32_t alternate = bucket ^ ngh::hash_g(filter[slot]);
                path.reads++;
                int free = free_position(alternate);
                if (free >= 0) {
                    path.depth = depth;
                    path.free_slot = ngh::slot_index(alternate, uint32_t(free));
                    for (int n = id; n >= 0; n = nodes[n].parent)
                        path.slots.insert(path.slots.begin(), nodes[n].slot);
                    return path;
                }
                next.emplace_back(alternate, id);
            }
        level = next;
    }
    return path;
}

// verdicts by frame and event strobes
struct Tally {
    std::map<std::tuple<int, int, int>, std::vector<int>> verdicts;   // lane, epoch, tag
    std::map<std::tuple<int, int, int>, std::vector<uint64_t>> cycles;
    std::array<uint64_t, EV_COUNT> events{};

    void sample(Bench& b)
    {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            if (b.verdict_valid[lane]) {
                uint16_t word = b.verdict[lane];
                verdicts[{lane, (word >> 3) & 3, word >> 5}].push_back(word & 7);
                cycles[{lane, (word >> 3) & 3, word >> 5}].push_back(b.cycle);
            }
        for (int bit = 0; bit < EV_COUNT; bit++)
            events[bit] += (b.top->events >> bit) & 1;
    }

    const std::vector<int>& of(int lane, const Message& message) { return verdicts[{lane, message.epoch, message.tag}]; }

    // the single verdict of a frame, or -1 for none and -2 for more than one
    int single(int lane, const Message& message)
    {
        const std::vector<int>& codes = of(lane, message);
        return codes.empty() ? -1 : codes.size() > 1 ? -2 : codes[0];
    }

    void clear()
    {
        verdicts.clear();
        cycles.clear();
        events.fill(0);
    }
};

// lane messages of directed cases, each lane with its own tags
struct Lanes {
    Bench& b;
    std::array<uint8_t, ngh::PORTS> next_tag{};

    Message lookup(int lane, const ngh::FlowKey& key, uint8_t flags = 0)
    {
        Message message;
        message.epoch = b.epoch[lane];
        message.tag = next_tag[lane]++ & 0x7f;
        message.side = uint8_t(lane & 1);
        message.tcp_flags = flags;
        message.key = key.pack();
        b.send(lane, message);
        return message;
    }

    void end(int lane, const Message& looked, bool good)
    {
        Message message = looked;
        message.lookup = false;
        message.side = good;
        b.send(lane, message);
    }
};

bool lanes_idle(Bench& b)
{
    bool queued = false;
    for (auto& lane : b.flits)
        queued |= !lane.empty();
    return !queued && b.root()->flow_engine__DOT__protocol__DOT__ctx_placed == 0 && b.top->link_valid == 0;
}

void settle(Bench& b, uint64_t quiet = 200, uint64_t limit = 100000)
{
    uint64_t still = 0;
    for (uint64_t i = 0; i < limit && still < quiet; i++) {
        b.step();
        still = lanes_idle(b) ? still + 1 : 0;
    }
}

bool bit_of(uint64_t word, int bit) { return (word >> bit) & 1; }

int lock_of(Bench& b, int entry) { return int(b.root()->flow_engine__DOT__protocol__DOT__fl_lock >> (3 * entry) & 7); }

uint32_t slot_of(Bench& b, int entry)
{
    return uint32_t(get_bits(b.root()->flow_engine__DOT__protocol__DOT__fl_slot.data(), 16 * entry, 16));
}

// the in-flight lock of a slot, 0 when the slot is not busy
int slot_lock(Bench& b, uint32_t slot)
{
    for (int e = 0; e < 16; e++)
        if (bit_of(b.root()->flow_engine__DOT__protocol__DOT__fl_valid, e) && slot_of(b, e) == slot)
            return lock_of(b, e);
    return 0;
}

int unest_count(Bench& b, int port)
{
    return int(get_bits(b.root()->flow_engine__DOT__protocol__DOT__unest.data(), 16 * port, 16));
}

int port_pending(Bench& b, int port)
{
    return int(b.root()->flow_engine__DOT__protocol__DOT__port_pending >> (8 * port) & 0xff);
}

int attachments_in_use(Bench& b) { return __builtin_popcountll(b.root()->flow_engine__DOT__protocol__DOT__at_valid); }

// frame_t of an attachment: lane, tag, epoch, pending entry, generation
struct AttachedFrame {
    int lane, tag, epoch, pending, generation;
};

AttachedFrame attached_frame(Bench& b, int index)
{
    uint32_t bits = b.root()->flow_engine__DOT__protocol__DOT__at_frame[index];
    return {int(bits >> 17 & 7), int(bits >> 10 & 0x7f), int(bits >> 8 & 3), int(bits >> 2 & 63), int(bits & 3)};
}

// Review row 24: the attachment table is filled with frames of pending flows while the classifier
// takes no request, and more misses that need an attachment follow. A miss decided while all 64
// attachments are in use gets V_DROP_CAP, and every other frame keeps its attachment and gets
// exactly one verdict. Eight of the misses meet a false positive first, so they are granted while
// the table still has room and decided after it is full, whatever the grant gate holds back. Each
// lane then opens one more flow, which is decided when the gate lets it through.
void case_attach_full(uint64_t seed)
{
    const char* name = "attach-full";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.classifier.ready = 0.0;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Layout layout(b);
    Tally tally;
    Lanes lanes{b};

    // every lookup in lane order, with the attachments in use when it was decided
    struct Frame {
        int lane;
        Message message;
        int in_use = -1;
    };
    std::vector<Frame> frames;
    std::array<std::deque<size_t>, ngh::PORTS> undecided;
    int peak = 0, before = 0;
    b.before_edge = [&] {
        check_port_a(b);
        before = attachments_in_use(b);
    };
    b.after_edge = [&] {
        tally.sample(b);
        peak = std::max(peak, attachments_in_use(b));
        // every frame here misses, and a lane's misses are decided in lane order
        int lane = decided_lane(b);
        if (lane >= 0 && !undecided[size_t(lane)].empty()) {
            frames[undecided[size_t(lane)].front()].in_use = before;
            undecided[size_t(lane)].pop_front();
        }
    };
    auto open = [&](int lane, const ngh::FlowKey& key) {
        Message message = lanes.lookup(lane, key);
        lanes.end(lane, message, true);
        undecided[size_t(lane)].push_back(frames.size());
        frames.push_back({lane, message});
    };

    // 60 frames of eight pending flows, one flow a lane
    std::array<ngh::FlowKey, ngh::PORTS> flows;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        flows[size_t(lane)] = udp_flow(b, lane / 2);
    for (int round = 0; round < 8; round++)
        for (int lane = 0; lane < ngh::PORTS; lane++)
            if (round < (lane < 4 ? 8 : 7))
                open(lane, flows[size_t(lane)]);
    settle(b);
    checks.check(attachments_in_use(b) == 60, name, "%d attachments after 60 frames", attachments_in_use(b));

    // eight new flows, each sharing bucket and fingerprint with a resident that it reads first
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        uint32_t bucket = layout.fresh_bucket();
        uint16_t fp = layout.fresh_fp();
        layout.place(layout.solver.solve(b.random, lane / 2, ngh::PROTO_UDP, bucket, fp), ngh::slot_index(bucket, 0));
        open(lane, layout.solver.solve(b.random, lane / 2, ngh::PROTO_UDP, bucket, fp));
    }
    settle(b);
    uint64_t false_positives = tally.events[EV_FALSE_POSITIVE];

    // one more new flow a lane, then the classifier answers and the table drains
    for (int lane = 0; lane < ngh::PORTS; lane++)
        open(lane, udp_flow(b, lane / 2));
    b.run(500);
    b.classifier.ready = 1.0;
    settle(b, 2000);

    int wrong = 0, full = 0, capped = 0, attached = 0;
    for (const Frame& frame : frames) {
        int code = tally.single(frame.lane, frame.message);
        bool no_room = frame.in_use == ATTACHMENTS;
        full += no_room;
        capped += code == ngh::V_DROP_CAP;
        attached += !no_room;
        int expect = no_room ? ngh::V_DROP_CAP : ngh::V_FWD_NEW;
        if (frame.in_use < 0 || code != expect) {
            if (wrong++ < 5)
                std::printf("%s: lane %d tag %d decided with %d attachments in use got %d\n", name, frame.lane,
                            frame.message.tag, frame.in_use, code);
        }
    }
    int inserted = 0;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        inserted += layout.where(flows[size_t(lane)]) >= 0;
    checks.check(wrong == 0, name, "%d of %zu frames without exactly their one verdict", wrong, frames.size());
    checks.check(peak == ATTACHMENTS && full >= 4, name, "%d attachments at most, %d misses decided with all in use",
                 peak, full);
    checks.check(inserted == ngh::PORTS && b.top->flows_in_use == uint32_t(ngh::PORTS + attached - 60), name,
                 "%d of 8 first flows and %u flows in all inserted, %d expected", inserted, b.top->flows_in_use,
                 ngh::PORTS + attached - 60);
    check_drained(b, name);
    check_unique(b, name);
    std::printf("%s: %d attachments at most, %d of %zu frames decided with all in use, %d V_DROP_CAP, %llu false "
                "positives\n",
                name, peak, full, frames.size(), capped, (unsigned long long)false_positives);
}

// Review row 30: an entry released by its insert is taken by a new flow Y while the release walk
// has not yet reached the old attachments. An end status of an old attachment (good or bad) or its
// removal by the epoch walk must not change Y's frame counts: Y gets no verdict before its own end,
// is inserted only if that end is good and is abandoned otherwise. The old attachments are laid out
// so that the walk reaches them last, and Y's lookup is swept over the release.
void case_entry_reuse(uint64_t seed)
{
    const char* name = "entry-reuse";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Tally tally;
    Lanes lanes{b};
    uint32_t expected_flows = 0;

    for (int variant = 0; variant < 3; variant++) {
        const char* variant_name = variant == 0 ? "bad end" : variant == 1 ? "good end" : "epoch removal";
        int hits = 0, reused = 0, runs = 0;
        for (int offset = 0; offset <= 63; offset += 3) {
            runs++;
            tally.clear();
            int entry_x = -1, entry_y = -1;
            bool y_seen = false, window = false;
            Message stale, y;
            int y_lane = variant == 2 ? 1 : 0;
            b.before_edge = [&] {
                check_port_a(b);
                if (entry_y < 0 || entry_y != entry_x || !bit_of(r->flow_engine__DOT__protocol__DOT__pv_valid, entry_y))
                    return;
                if (variant < 2 && r->flow_engine__DOT__match_valid) {
                    Op op = decode_op(r->flow_engine__DOT__match_op.data());
                    if (op.kind == OP_END && op.lane == 0 && op.request.tag == stale.tag &&
                        op.request.epoch == stale.epoch && r->flow_engine__DOT__protocol__DOT__end_attach &&
                        attached_frame(b, r->flow_engine__DOT__protocol__DOT__end_attachment).pending == entry_x)
                        window = true;
                }
                if (variant == 2) {
                    int a = r->flow_engine__DOT__protocol__DOT__epoch_index & 63;
                    AttachedFrame frame = attached_frame(b, a);
                    if (bit_of(r->flow_engine__DOT__protocol__DOT__at_valid, a) &&
                        !bit_of(r->flow_engine__DOT__protocol__DOT__at_removed, a) && frame.lane == 0 &&
                        frame.epoch != b.epoch[0] && frame.pending == entry_x)
                        window = true;
                }
            };
            b.after_edge = [&] {
                tally.sample(b);
                if (r->flow_engine__DOT__protocol__DOT__create_valid && y_seen && entry_y < 0)
                    entry_y = r->flow_engine__DOT__protocol__DOT__create_id;
                if (b.match_valid && b.match_op.kind == OP_LOOKUP && !b.match_op.replay && b.match_op.lane == y_lane &&
                    b.match_op.request.tag == y.tag && b.match_op.request.key == y.key && !y_seen) {
                    y_seen = true;
                    if (variant == 2)
                        b.epoch[0] = (b.epoch[0] + 1) & 3;
                }
            };

            // Z takes entry 0 and attachments 0 to 12
            ngh::FlowKey z_key = udp_flow(b, 1);
            std::vector<Message> z;
            for (int k = 0; k < 13; k++)
                z.push_back(lanes.lookup(2, z_key));
            settle(b);

            // X takes entry 1 and attachments 13 to 24 from lane 1
            ngh::FlowKey x_key = udp_flow(b, 0);
            std::vector<Message> x_1, x_0;
            x_1.push_back(lanes.lookup(1, x_key));
            settle(b);
            entry_x = r->flow_engine__DOT__protocol__DOT__create_id;
            for (int k = 1; k < 12; k++)
                x_1.push_back(lanes.lookup(1, x_key));
            settle(b);

            // Z is abandoned, W takes entry 0 again and attachment 0, and X's frames from lane 0
            // take attachments 1 to 12 at the tail of its list
            for (const Message& message : z)
                lanes.end(2, message, false);
            settle(b, 400);
            Message w = lanes.lookup(3, udp_flow(b, 1));
            settle(b);
            for (int k = 0; k < 12; k++)
                x_0.push_back(lanes.lookup(0, x_key));
            settle(b);
            stale = x_0.back();

            // X's first frame ends good and X is inserted and released; Y follows at the offset
            lanes.end(1, x_1[0], true);
            b.run(uint64_t(offset));
            ngh::FlowKey y_key = udp_flow(b, 0);
            y = lanes.lookup(y_lane, y_key);
            if (variant < 2)
                lanes.end(0, stale, variant == 1);
            settle(b, 100);
            b.run(600);
            reused += entry_y == entry_x;
            hits += window;
            int y_early = tally.single(y_lane, y);

            // Y's own frame ends good only in the first variant
            lanes.end(y_lane, y, variant == 0);
            lanes.end(3, w, false);
            for (size_t k = 1; k < x_1.size(); k++)
                lanes.end(1, x_1[k], true);
            settle(b, 1000);

            expected_flows += 1 + (variant == 0);
            int wrong = 0;
            for (const Message& message : z)
                wrong += tally.single(2, message) != ngh::V_DROP_ABANDON;
            wrong += tally.single(3, w) != ngh::V_DROP_ABANDON;
            for (const Message& message : x_1)
                wrong += tally.single(1, message) != ngh::V_FWD_NEW;
            for (const Message& message : x_0) {
                int code = tally.single(0, message);
                wrong += variant == 2 ? code != ngh::V_FWD_NEW && code != -1 : code != ngh::V_FWD_NEW;
            }
            int y_code = tally.single(y_lane, y);
            int y_expect = variant == 0 ? ngh::V_FWD_NEW : ngh::V_DROP_ABANDON;
            checks.check(wrong == 0 && y_code == y_expect && y_early == -1, name,
                         "%s, offset %d: Y got %d (%d before its end), expected %d, %d other frames wrong (entry of "
                         "X %d, of Y %d, window %s)",
                         variant_name, offset, y_code, y_early, y_expect, wrong, entry_x, entry_y,
                         window ? "hit" : "missed");
            bool left = r->flow_engine__DOT__protocol__DOT__pv_valid != 0 || r->flow_engine__DOT__protocol__DOT__at_valid != 0;
            checks.check(!left && b.top->flows_in_use == expected_flows, name,
                         "%s, offset %d: pending %016llx, attachments %016llx, %u flows of %u", variant_name, offset,
                         (unsigned long long)r->flow_engine__DOT__protocol__DOT__pv_valid,
                         (unsigned long long)r->flow_engine__DOT__protocol__DOT__at_valid, b.top->flows_in_use,
                         expected_flows);
        }
        checks.check(hits >= 1, name, "%s: the reuse window was hit at none of %d offsets", variant_name, runs);
        std::printf("%s, %s: Y took X's entry at %d of %d offsets, a stale %s met Y's entry at %d\n", name,
                    variant_name, reused, runs, variant == 2 ? "removal" : "end status", hits);
    }
    check_drained(b, name);
}

// the lanes of a pair look up one flow back to back, each frame ending good
struct Prober {
    Bench& b;
    Lanes& lanes;
    std::vector<std::pair<int, Message>> sent;
    std::map<std::pair<int, int>, ngh::FlowKey> flows;   // lane pair to the flow it probes
    bool on = true;

    void probe(int pair, const ngh::FlowKey& key) { flows[{2 * pair, 2 * pair + 1}] = key; }

    void offer()
    {
        if (!on)
            return;
        for (auto& [lanes_of, key] : flows)
            for (int lane : {lanes_of.first, lanes_of.second})
                if (b.flits[lane].empty() && lanes.next_tag[lane] < 120) {
                    Message message = lanes.lookup(lane, key, ngh::TCP_ACK);
                    lanes.end(lane, message, true);
                    sent.emplace_back(lane, message);
                }
    }
};

// a layout whose reference path has the given depth: the insert's two buckets and every bucket
// up to depth - 1 moves away are full, with level k filled by flows of pair k
struct PathLayout {
    ngh::FlowKey fresh;
    Path path;
    std::vector<std::vector<uint32_t>> levels;
};

PathLayout build_path_layout(Layout& layout, int depth, int levels)
{
    for (int attempt = 0; attempt < 50; attempt++) {
        PathLayout built;
        Layout trial(layout.b);
        trial.fingerprints = layout.fingerprints;
        trial.buckets = layout.buckets;
        uint32_t i1 = trial.fresh_bucket();
        uint16_t fp = trial.fresh_fp();
        built.fresh = trial.solver.solve(layout.b.random, 3, ngh::PROTO_TCP, i1, fp);
        uint32_t i2 = i1 ^ ngh::hash_g(fp);
        bool distinct = trial.bucket_empty(i2) && !trial.buckets.count(i2) && i2 != i1;
        std::vector<uint32_t> current{i1, i2};
        std::set<uint32_t> full(current.begin(), current.end());
        trial.buckets.insert(current.begin(), current.end());
        std::vector<uint16_t> filter = layout.b.shadow;
        // fingerprints are chosen first, so that the levels are known before anything is written
        std::map<uint32_t, std::array<uint16_t, 4>> planned;
        for (int level = 0; level < levels && distinct; level++) {
            built.levels.push_back(current);
            std::vector<uint32_t> next;
            for (uint32_t bucket : current) {
                std::array<uint16_t, 4> fps;
                for (int p = 0; p < 4; p++) {
                    fps[p] = trial.fresh_fp();
                    filter[bucket * 4 + p] = fps[p];
                    next.push_back(bucket ^ ngh::hash_g(fps[p]));
                }
                planned[bucket] = fps;
            }
            if (level + 1 < levels)
                for (uint32_t bucket : next) {
                    distinct &= !full.count(bucket) && !layout.buckets.count(bucket) && trial.bucket_empty(bucket);
                    full.insert(bucket);
                }
            current = next;
        }
        trial.buckets.insert(full.begin(), full.end());
        if (!distinct)
            continue;
        built.path = reference_path(filter, i1, i2);
        if (built.path.depth != depth)
            continue;
        if (depth > 0)
            trial.buckets.insert(built.path.free_slot >> 2);

        // write the planned keys
        layout.fingerprints = trial.fingerprints;
        layout.buckets = trial.buckets;
        for (int level = 0; level < levels; level++)
            for (uint32_t bucket : built.levels[size_t(level)])
                for (uint32_t p = 0; p < 4; p++)
                    layout.place(layout.solver.solve(layout.b.random, level, ngh::PROTO_TCP, bucket, planned[bucket][p]),
                                 ngh::slot_index(bucket, p));
        return built;
    }
    checks.check(false, "layout", "no table layout with a path of depth %d found", depth);
    return PathLayout{};
}

// Inserts whose path is two or three moves long, while the lanes of each moving flow's pair look it
// up back to back. Every lookup of a moving flow is a hit, once, and at every cycle the flow's
// fingerprint is in exactly one of its slots, or in both while the move holds both locked.
void case_path(uint64_t seed, int depth, const char* name)
{
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Layout layout(b);
    PathLayout built = build_path_layout(layout, depth, depth);
    if (built.path.depth != depth)
        return;
    Tally tally;
    Lanes lanes{b};
    Prober prober{b, lanes, {}, {}};

    std::vector<Resident> moving;
    for (uint32_t slot : built.path.slots)
        moving.push_back(*layout.at(slot));
    for (size_t k = 0; k < moving.size(); k++)
        prober.probe(int(k), moving[k].key);

    uint64_t move_first = 0, move_last = 0;
    std::vector<int> during(moving.size(), 0);
    int unseen = 0, doubled = 0;
    b.before_edge = [&] { check_port_a(b); };
    b.after_edge = [&] {
        tally.sample(b);
        bool moving_now = false;
        for (int e = 0; e < 16; e++)
            moving_now |= bit_of(r->flow_engine__DOT__protocol__DOT__fl_valid, e) && lock_of(b, e) == LOCK_MOVE;
        if (moving_now) {
            move_first = move_first ? move_first : b.cycle;
            move_last = b.cycle;
        }
        for (size_t k = 0; k < moving.size(); k++) {
            ngh::HashResult result = layout.hash.hash(moving[k].key);
            std::vector<uint32_t> holding;
            for (uint32_t bucket : {result.i1, result.i2})
                for (uint32_t p = 0; p < 4; p++)
                    if (b.shadow[ngh::slot_index(bucket, p)] == result.fp)
                        holding.push_back(ngh::slot_index(bucket, p));
            bool locked = holding.size() == 2 && slot_lock(b, holding[0]) == LOCK_MOVE &&
                          slot_lock(b, holding[1]) == LOCK_MOVE;
            if (holding.empty() && unseen++ < 3)
                std::printf("%s: cycle %llu, moving flow %zu in no slot\n", name, (unsigned long long)b.cycle, k);
            if (holding.size() > 1 && !locked && doubled++ < 3)
                std::printf("%s: cycle %llu, moving flow %zu in %zu slots without both move locks\n", name,
                            (unsigned long long)b.cycle, k, holding.size());
            if (moving_now && b.match_valid && b.match_op.kind == OP_LOOKUP &&
                b.match_op.request.key == moving[k].key.pack())
                during[k]++;
        }
    };

    for (int i = 0; i < 100; i++) {
        prober.offer();
        b.step();
    }
    Message syn = lanes.lookup(6, built.fresh, ngh::TCP_SYN);
    lanes.end(6, syn, true);
    for (int i = 0; i < 6000 && (tally.single(6, syn) == -1 || r->flow_engine__DOT__protocol__DOT__mt_state != 0); i++) {
        prober.offer();
        b.step();
    }
    for (int i = 0; i < 200; i++) {
        prober.offer();
        b.step();
    }
    prober.on = false;
    settle(b, 400);

    int hits = 0;
    for (auto& [lane, message] : prober.sent)
        hits += tally.single(lane, message) == ngh::V_FWD_HIT;
    checks.check(tally.single(6, syn) == ngh::V_FWD_NEW, name, "new flow got %d", tally.single(6, syn));
    checks.check(hits == int(prober.sent.size()), name, "%d of %zu lookups of the moving flows hit once", hits,
                 prober.sent.size());
    checks.check(unseen == 0 && doubled == 0, name, "moving flows in no slot in %d cycles, in two unlocked in %d",
                 unseen, doubled);
    checks.check(tally.events[EV_MOVE] == uint64_t(depth) && tally.events[EV_INSERT] == 1 &&
                     tally.events[EV_INSERT_FAIL] == 0,
                 name, "%llu moves, %llu inserts, %llu insert failures", (unsigned long long)tally.events[EV_MOVE],
                 (unsigned long long)tally.events[EV_INSERT], (unsigned long long)tally.events[EV_INSERT_FAIL]);
    checks.check(tally.events[EV_HIT] == prober.sent.size() && tally.events[EV_MISS] == 1, name,
                 "HITS %llu for %zu lookups, MISSES %llu for one new flow", (unsigned long long)tally.events[EV_HIT],
                 prober.sent.size(), (unsigned long long)tally.events[EV_MISS]);

    // each moving flow one step outwards along the path, the new flow where the path began
    int misplaced = 0;
    for (size_t k = 0; k < moving.size(); k++) {
        uint32_t expect = k + 1 < moving.size() ? built.path.slots[k + 1] : built.path.free_slot;
        misplaced += layout.where(moving[k].key) != int(expect);
    }
    misplaced += layout.where(built.fresh) != int(built.path.slots[0]);
    for (const Resident& resident : layout.residents) {
        bool moved = std::find(built.path.slots.begin(), built.path.slots.end(), resident.slot) != built.path.slots.end();
        misplaced += !moved && layout.where(resident.key) != int(resident.slot);
    }
    int quiet = 0;
    for (int count : during)
        quiet += count == 0;
    checks.check(misplaced == 0, name, "%d flows not where the path puts them", misplaced);
    checks.check(quiet == 0, name, "%d moving flows not looked up while a move held its locks", quiet);
    check_unique(b, name);
    check_drained(b, name);
    std::printf("%s: path of %d moves through slots", name, depth);
    for (uint32_t slot : built.path.slots)
        std::printf(" %05x", slot);
    std::printf(" to %05x, %zu lookups, per moving flow", built.path.free_slot, prober.sent.size());
    for (int count : during)
        std::printf(" %d", count);
    std::printf(" at the match stage while moves held locks (cycles %llu to %llu)\n",
                (unsigned long long)move_first, (unsigned long long)move_last);
}

// A move whose destination is filled between the search and the move's check at the match stage.
// No operation can do that while the insert owns maintenance, so the testbench writes a flow into the
// destination through the filter and SRAM backdoor when the search ends. The move must be abandoned
// and the insert search again.
void case_move_destination(uint64_t seed)
{
    const char* name = "move-dest-filled";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Layout layout(b);
    PathLayout built = build_path_layout(layout, 1, 1);
    if (built.path.depth != 1)
        return;
    Tally tally;
    Lanes lanes{b};
    const Resident mover = *layout.at(built.path.slots[0]);
    uint32_t destination = built.path.free_slot;
    ngh::FlowKey intruder = layout.solver.solve(b.random, 1, ngh::PROTO_TCP, destination >> 2, layout.fresh_fp());
    int searches = 0, rechecks_failed = 0;
    bool placed = false;
    b.before_edge = [&] {
        check_port_a(b);
        if (r->flow_engine__DOT__match_valid) {
            Op op = decode_op(r->flow_engine__DOT__match_op.data());
            uint64_t image_2 = r->flow_engine__DOT__match_image_2;
            if (op.kind == OP_MOVE && (image_2 >> (12 * op.position_2) & 0xfff) != 0)
                rechecks_failed++;
        }
    };
    b.after_edge = [&] {
        tally.sample(b);
        searches += r->flow_engine__DOT__search_start;
        if (r->flow_engine__DOT__search_done && !placed) {
            layout.place(intruder, destination);
            placed = true;
        }
    };
    Message syn = lanes.lookup(6, built.fresh, ngh::TCP_SYN);
    lanes.end(6, syn, true);
    settle(b, 1000);
    Message probe_mover = lanes.lookup(0, mover.key, ngh::TCP_ACK);
    lanes.end(0, probe_mover, true);
    Message probe_intruder = lanes.lookup(2, intruder, ngh::TCP_ACK);
    lanes.end(2, probe_intruder, true);
    settle(b, 400);

    uint32_t second = ngh::slot_index(destination >> 2, 1);
    checks.check(placed && rechecks_failed >= 1 && searches == 2, name,
                 "destination filled %s, %d moves found it filled, %d searches", placed ? "yes" : "no",
                 rechecks_failed, searches);
    checks.check(tally.single(6, syn) == ngh::V_FWD_NEW && tally.events[EV_MOVE] == 1, name,
                 "new flow got %d after %llu moves", tally.single(6, syn), (unsigned long long)tally.events[EV_MOVE]);
    checks.check(layout.where(intruder) == int(destination) && layout.where(mover.key) == int(second) &&
                     layout.where(built.fresh) == int(mover.slot),
                 name, "filled flow in %d (expected %05x), moved flow in %d (expected %05x), new flow in %d", 
                 layout.where(intruder), destination, layout.where(mover.key), second, layout.where(built.fresh));
    checks.check(tally.single(0, probe_mover) == ngh::V_FWD_HIT && tally.single(2, probe_intruder) == ngh::V_FWD_HIT,
                 name, "lookups after the insert: moved flow %d, filled flow %d", tally.single(0, probe_mover),
                 tally.single(2, probe_intruder));
    check_unique(b, name);
    check_drained(b, name);
    std::printf("%s: %d searches, %d moves found the destination filled\n", name, searches, rechecks_failed);
}

// Both buckets of a new flow and every bucket within three moves are full. The insert fails, both
// waiting frames take the classifier's verdict, the failure is counted, and later frames are
// classified again, this time to a deny.
void case_no_path(uint64_t seed)
{
    const char* name = "insert-no-path";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Layout layout(b);
    PathLayout built = build_path_layout(layout, -1, 4);
    if (built.path.depth != -1)
        return;
    Tally tally;
    Lanes lanes{b};
    int reads = -1;
    b.before_edge = [&] { check_port_a(b); };
    b.after_edge = [&] {
        tally.sample(b);
        if (r->flow_engine__DOT__search_done)
            reads = r->flow_engine__DOT__search__DOT__reads;
    };
    uint64_t writes = b.filter_writes;
    std::vector<uint16_t> before = b.shadow;
    uint64_t requests = b.classifier.requests;

    Message first = lanes.lookup(6, built.fresh, ngh::TCP_SYN);
    Message second = lanes.lookup(7, built.fresh, ngh::TCP_SYN);
    lanes.end(6, first, true);
    lanes.end(7, second, true);
    settle(b, 1000);
    int first_reads = reads;
    checks.check(tally.single(6, first) == ngh::V_FWD_NEW && tally.single(7, second) == ngh::V_FWD_NEW &&
                     tally.events[EV_INSERT_FAIL] == 1 && tally.events[EV_MOVE] == 0 && tally.events[EV_INSERT] == 0,
                 name, "frames got %d and %d, %llu insert failures, %llu moves, %llu inserts", tally.single(6, first),
                 tally.single(7, second), (unsigned long long)tally.events[EV_INSERT_FAIL],
                 (unsigned long long)tally.events[EV_MOVE], (unsigned long long)tally.events[EV_INSERT]);
    checks.check(first_reads == built.path.reads, name, "failed search read %d buckets, the reference %d",
                 first_reads, built.path.reads);

    // the classifier now denies, and a deny record fails like a permit record
    b.config.zone_pair_permit = 0;
    Message third = lanes.lookup(6, built.fresh, ngh::TCP_SYN);
    Message fourth = lanes.lookup(7, built.fresh, ngh::TCP_SYN);
    lanes.end(6, third, true);
    lanes.end(7, fourth, true);
    settle(b, 1000);
    checks.check(tally.single(6, third) == ngh::V_DROP_DENY && tally.single(7, fourth) == ngh::V_DROP_DENY &&
                     tally.events[EV_INSERT_FAIL] == 2 && tally.events[EV_MISS] == 4 &&
                     b.classifier.requests == requests + 2,
                 name, "later frames got %d and %d, %llu insert failures, %llu misses, %llu classifications",
                 tally.single(6, third), tally.single(7, fourth), (unsigned long long)tally.events[EV_INSERT_FAIL],
                 (unsigned long long)tally.events[EV_MISS], (unsigned long long)(b.classifier.requests - requests));
    checks.check(b.filter_writes == writes && b.shadow == before && b.top->flows_in_use == 0, name,
                 "%llu filter writes, %u flows", (unsigned long long)(b.filter_writes - writes), b.top->flows_in_use);
    check_drained(b, name);
    std::printf("%s: %zu flows fill %zu buckets, the failed search read %d buckets\n", name, layout.residents.size(),
                layout.buckets.size(), first_reads);
}

// Review finding 2, a delete against a move of the same flow, in both orders. Deleted first: the
// move's check finds the source changed and the insert searches again, and the flow does not come
// back. Moved first: the RST waits for the move and deletes the flow at its destination.
void case_delete_move(uint64_t seed)
{
    const char* name = "delete-races-move";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.sram.latency_min = b.sram.latency_max = 30;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Layout layout(b);
    Tally tally;
    Lanes lanes{b};
    int met_move = 0;

    for (int run = 0; run < 7; run++) {
        bool delete_first = run == 0;
        int delay = run == 0 ? 0 : 3 * (run - 1);
        PathLayout built = build_path_layout(layout, 1, 1);
        if (built.path.depth != 1)
            return;
        const Resident victim = *layout.at(built.path.slots[0]);
        tally.clear();
        int searches = 0, stale_moves = 0, exports = 0, export_wrong = 0;
        bool rst_met_move = false;
        uint64_t move_locked = 0;
        Message rst;
        rst.tag = 0xff;
        b.before_edge = [&] {
            check_port_a(b);
            if (!r->flow_engine__DOT__match_valid)
                return;
            Op op = decode_op(r->flow_engine__DOT__match_op.data());
            uint64_t image_1 = r->flow_engine__DOT__match_image_1;
            if (op.kind == OP_MOVE && (image_1 >> (12 * op.position) & 0xfff) != op.fp)
                stale_moves++;
            if (op.kind == OP_LOOKUP && op.lane == 0 && op.request.tag == rst.tag &&
                (slot_lock(b, victim.slot) == LOCK_MOVE || slot_lock(b, built.path.free_slot) == LOCK_MOVE))
                rst_met_move = true;
        };
        b.after_edge = [&] {
            tally.sample(b);
            searches += r->flow_engine__DOT__search_start;
            if (!move_locked && slot_lock(b, victim.slot) == LOCK_MOVE)
                move_locked = b.cycle;
            if (b.top->export_valid) {
                exports++;
                const uint32_t* words = b.top->export_data.data();
                ngh::PackedKey key{get_bits(words, 0, 64), get_bits(words, 64, 54)};
                export_wrong += key != victim.key.pack() || get_bits(words, 144, 2) != ngh::EXP_RST;
            }
        };

        Message syn;
        if (delete_first) {
            // the RST holds the slot until its end, and the move waits behind the hold
            rst = lanes.lookup(0, victim.key, ngh::TCP_RST | ngh::TCP_ACK);
            settle(b);
            checks.check(slot_lock(b, victim.slot) == LOCK_HOLD, name, "RST holds no lock on its slot");
            syn = lanes.lookup(6, built.fresh, ngh::TCP_SYN);
            lanes.end(6, syn, true);
            int moves_offered = 0;
            for (int i = 0; i < 3000 && moves_offered < 3; i++) {
                b.step();
                moves_offered += b.match_valid && b.match_op.kind == OP_MOVE;
            }
            checks.check(moves_offered == 3, name, "the move did not wait behind the RST's hold");
            lanes.end(0, rst, true);
        } else {
            syn = lanes.lookup(6, built.fresh, ngh::TCP_SYN);
            lanes.end(6, syn, true);
            for (int i = 0; i < 3000 && !move_locked; i++)
                b.step();
            b.run(uint64_t(delay));
            rst = lanes.lookup(0, victim.key, ngh::TCP_RST | ngh::TCP_ACK);
            lanes.end(0, rst, true);
        }
        settle(b, 1000);
        Message later = lanes.lookup(1, victim.key, ngh::TCP_ACK);
        lanes.end(1, later, true);
        settle(b, 400);
        met_move += rst_met_move;

        const char* order = delete_first ? "delete first" : "move first";
        checks.check(tally.single(0, rst) == ngh::V_FWD_HIT && tally.single(6, syn) == ngh::V_FWD_NEW, name,
                     "%s: RST frame got %d, new flow %d", order, tally.single(0, rst), tally.single(6, syn));
        checks.check(exports == 1 && export_wrong == 0 && tally.events[EV_DELETE_RST] == 1, name,
                     "%s: %d export records, %d of them wrong, %llu RST deletes", order, exports, export_wrong,
                     (unsigned long long)tally.events[EV_DELETE_RST]);
        checks.check(layout.where(victim.key) == -1 && tally.single(1, later) == ngh::V_DROP_NOSTATE, name,
                     "%s: deleted flow found in %d, a later frame got %d", order, layout.where(victim.key),
                     tally.single(1, later));
        checks.check(layout.where(built.fresh) == int(victim.slot), name, "%s: new flow in %d, expected %05x", order,
                     layout.where(built.fresh), victim.slot);
        if (delete_first)
            checks.check(stale_moves >= 1 && searches == 2 && tally.events[EV_MOVE] == 0, name,
                         "delete first: %d moves found the source changed, %d searches, %llu moves", stale_moves,
                         searches, (unsigned long long)tally.events[EV_MOVE]);
        else
            checks.check(stale_moves == 0 && tally.events[EV_MOVE] == 1, name,
                         "move first, delay %d: %d moves found the source changed, %llu moves", delay, stale_moves,
                         (unsigned long long)tally.events[EV_MOVE]);
        check_unique(b, name);
    }
    checks.check(met_move >= 1, name, "no RST met the move's lock in 6 runs");
    check_drained(b, name);
    std::printf("%s: the RST met the move's lock in %d of 6 moved-first runs\n", name, met_move);
}

// Review finding 3: flows F and G share bucket pair and fingerprint, G sits first in F's candidate
// order, and F is moved while F's lookup reads G. The lookup goes round, re-reads the filter and hits
// F once at its new slot, where a stale image would send it to F's old slot, now the new flow's.
void case_moved_retry(uint64_t seed)
{
    const char* name = "moved-retry";
    Bench b(seed);
    fixed_latencies(b, 20);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    auto* r = b.root();
    Layout layout(b);
    Tally tally;
    Lanes lanes{b};
    int hits = 0, runs = 0;

    for (int offset = 0; offset <= 90; offset += 3) {
        runs++;
        // F at position 0 of its alternate bucket, G at position 0 of their primary bucket
        uint32_t home = layout.fresh_bucket();
        uint16_t fp = layout.fresh_fp();
        uint32_t other = home ^ ngh::hash_g(fp);
        uint16_t fp_new = layout.fresh_fp();
        uint32_t far = other ^ ngh::hash_g(fp_new);
        if (!layout.bucket_empty(other) || !layout.bucket_empty(far) || layout.buckets.count(other) ||
            layout.buckets.count(far) || far == home) {
            offset -= 3;
            runs--;
            continue;
        }
        ngh::FlowKey shadow_key = layout.solver.solve(b.random, 0, ngh::PROTO_UDP, home, fp);
        ngh::FlowKey moved = layout.solver.solve(b.random, 0, ngh::PROTO_UDP, home, fp);
        ngh::FlowKey fresh = layout.solver.solve(b.random, 3, ngh::PROTO_TCP, other, fp_new);
        layout.place(shadow_key, ngh::slot_index(home, 0));
        layout.place(moved, ngh::slot_index(other, 0));
        for (uint32_t p = 1; p < 4; p++)
            layout.place(layout.solver.solve(b.random, 1, ngh::PROTO_TCP, other, layout.fresh_fp()),
                         ngh::slot_index(other, p));
        layout.fill(far, 2);
        Path path = reference_path(b.shadow, other, far);
        checks.check(path.depth == 1 && path.slots[0] == ngh::slot_index(other, 0) &&
                         path.free_slot == ngh::slot_index(home, 1),
                     name, "layout gives a path of depth %d", path.depth);

        tally.clear();
        Message lookup;
        lookup.tag = 0xff;
        uint64_t first_pass = 0, source_clear = 0, retry_after = 0;
        uint32_t source = ngh::slot_index(other, 0);
        int creates = 0;
        b.before_edge = [&] { check_port_a(b); };
        b.after_edge = [&] {
            tally.sample(b);
            creates += r->flow_engine__DOT__protocol__DOT__create_valid;
            if (!source_clear && b.shadow[source] != fp)
                source_clear = b.cycle;
            if (b.match_valid && b.match_op.kind == OP_LOOKUP && b.match_op.lane == 0 &&
                b.match_op.request.tag == lookup.tag && b.match_op.request.key == lookup.key) {
                if (!b.match_op.replay)
                    first_pass = b.cycle;
                else if (source_clear && !retry_after)
                    retry_after = b.cycle;
            }
        };
        Message syn = lanes.lookup(6, fresh, ngh::TCP_SYN);
        lanes.end(6, syn, true);
        b.run(uint64_t(offset));
        lookup = lanes.lookup(0, moved);
        lanes.end(0, lookup, true);
        settle(b, 600);
        bool window = first_pass && source_clear > first_pass && retry_after > source_clear;
        hits += window;

        checks.check(tally.single(0, lookup) == ngh::V_FWD_HIT && tally.single(6, syn) == ngh::V_FWD_NEW, name,
                     "offset %d: lookup of the moved flow got %d, new flow %d (window %s)", offset,
                     tally.single(0, lookup), tally.single(6, syn), window ? "hit" : "missed");
        checks.check(creates == 1 && tally.events[EV_MISS] == 1 && tally.events[EV_MOVE] == 1, name,
                     "offset %d: %d pending entries made, %llu misses, %llu moves", offset, creates,
                     (unsigned long long)tally.events[EV_MISS], (unsigned long long)tally.events[EV_MOVE]);
        int fresh_slot = layout.where(fresh);
        bool fresh_new = fresh_slot >= 0 &&
                         ngh::FlowRecord::from_words(b.sram.memory[uint32_t(fresh_slot)]).state.tcp_state == ngh::ST_NEW;
        checks.check(layout.where(moved) == int(ngh::slot_index(home, 1)) &&
                         layout.where(shadow_key) == int(ngh::slot_index(home, 0)) &&
                         fresh_slot == int(ngh::slot_index(other, 0)) && fresh_new,
                     name, "offset %d: moved flow in %d, its twin in %d, new flow in %d in state %s", offset,
                     layout.where(moved), layout.where(shadow_key), fresh_slot, fresh_new ? "NEW" : "other");
        check_unique(b, name);
    }
    checks.check(hits >= 1, name, "the lookup went round across the move at none of %d offsets", runs);
    check_drained(b, name);
    std::printf("%s: the moved flow's lookup read its twin before the move and went round after it at %d of %d "
                "offsets\n",
                name, hits, runs);
}

// Two UDP flows of each of pairs 0 and 3 share i1 and fp, with the second flow's record in position
// 1, so every lookup of it reads the first flow's record first and goes round. Lanes 0, 1, 6 and 7
// send the two flows alternately, one 64-byte frame in 50 cycles, as in the top-level case
// shared_fingerprint. Each lane must take its frames as fast as they come and answer every one
// within the latency limit.
void case_shared_rate(uint64_t seed)
{
    const char* name = "shared-rate";
    constexpr int LATENCY_LIMIT = 126;
    constexpr uint64_t FRAME_CYCLES = 50;
    constexpr int FRAMES = 200;
    Bench b(seed);
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    ngh::FlowHash hash(b.config.hash_seed);
    Tally tally;
    Lanes lanes{b};
    const std::array<int, 4> busy = {0, 1, 6, 7};

    std::array<std::vector<ngh::PackedKey>, ngh::PAIRS> flows;
    for (int pair : {0, 3}) {
        flows[size_t(pair)] = colliding_keys(hash, b.random, pair, ngh::PROTO_UDP, 2);
        ngh::HashResult place = hash.hash(flows[size_t(pair)][0]);
        for (int k = 0; k < 2; k++) {
            ngh::FlowRecord record;
            record.key = ngh::FlowKey::unpack(flows[size_t(pair)][size_t(k)]);
            record.state.permit = true;
            record.state.tcp_state = ngh::ST_EST;
            uint32_t slot = ngh::slot_index(place.i1, k);
            b.sram.memory[slot] = record.to_words();
            b.shadow[slot] = place.fp;
            b.set_filter_fp(slot, place.fp);
        }
    }

    struct Sent {
        int lane;
        Message message;
        uint64_t cycle;
    };
    std::vector<Sent> sent;
    size_t backlog = 0;
    b.before_edge = [&] { check_port_a(b); };
    b.after_edge = [&] {
        tally.sample(b);
        for (int lane : busy)
            backlog = std::max(backlog, b.flits[size_t(lane)].size());
    };
    for (uint64_t i = 0; i < FRAMES * FRAME_CYCLES; i++) {
        for (int lane : busy)
            if ((i + uint64_t(lane) * 7) % FRAME_CYCLES == 0) {
                ngh::FlowKey key = ngh::FlowKey::unpack(flows[size_t(lane / 2)][(i / FRAME_CYCLES) % 2]);
                Message message = lanes.lookup(lane, key);
                lanes.end(lane, message, true);
                sent.push_back({lane, message, b.cycle});
            }
        b.step();
    }
    settle(b, 2000);

    std::map<std::tuple<int, int, int>, int> uses;
    int wrong = 0, late = 0, worst = 0;
    for (const Sent& frame : sent) {
        auto id = std::make_tuple(frame.lane, int(frame.message.epoch), int(frame.message.tag));
        size_t use = size_t(uses[id]++);
        const std::vector<int>& codes = tally.verdicts[id];
        const std::vector<uint64_t>& cycles = tally.cycles[id];
        int code = use < codes.size() ? codes[use] : -1;
        int latency = use < cycles.size() ? int(cycles[use] - frame.cycle) : 1 << 30;
        wrong += code != ngh::V_FWD_HIT;
        late += latency > LATENCY_LIMIT;
        worst = std::max(worst, latency);
    }
    uint64_t false_positives = tally.events[EV_FALSE_POSITIVE];
    checks.check(wrong == 0 && false_positives >= uint64_t(FRAMES), name,
                 "%d of %zu frames without their V_FWD_HIT, %llu false positives", wrong, sent.size(),
                 (unsigned long long)false_positives);
    checks.check(late == 0 && backlog <= 12, name,
                 "%d frames answered after %d cycles, worst %d, at most %zu flits waiting on a lane", late,
                 LATENCY_LIMIT, worst, backlog);
    check_drained(b, name);
    std::printf("%s: %zu frames, %llu false positives, worst latency %d cycles, at most %zu flits waiting\n", name,
                sent.size(), (unsigned long long)false_positives, worst, backlog);
}

// Review finding 10: port 0 opens new flows as fast as its lane goes, while the other ports look up
// established flows at line rate (one 64-byte frame in 50 cycles) and open a new flow in every 40th
// frame. The same traffic first runs without the flood. Port 0 is held to its pending share and its
// unestablished cap, and the other ports' frames are answered and their new flows inserted within
// the hold limit. Their lookups must also be answered within the latency limit, which is checked
// on its own (flood-latency).
void case_flood(uint64_t seed)
{
    const char* name = "new-flow-flood";
    constexpr int LATENCY_LIMIT = 126;
    constexpr int HOLD_LIMIT = 7500;
    constexpr int CAP = 32;
    constexpr uint64_t FRAME_CYCLES = 50;
    Bench b(seed);
    b.config.zone_pair_permit = ~0ull;
    b.classifier.rules.set_zone_pair_permit(~0ull);
    b.config.unest_cap = CAP;
    b.reset();
    b.wait_ready(CLEAR_CYCLES + 100);
    Layout layout(b);
    Tally tally;
    Lanes lanes{b};

    std::array<std::vector<ngh::FlowKey>, ngh::PAIRS> established;
    for (int pair = 0; pair < ngh::PAIRS; pair++)
        for (int k = 0; k < 3; k++) {
            uint32_t bucket = layout.fresh_bucket();
            ngh::FlowKey key = layout.solver.solve(b.random, pair, ngh::PROTO_TCP, bucket, layout.fresh_fp());
            layout.place(key, ngh::slot_index(bucket, 0));
            established[size_t(pair)].push_back(key);
        }

    struct Sent {
        int lane;
        Message message;
        uint64_t cycle;
        bool fresh;
        bool flood;
        ngh::FlowKey key;
    };
    std::vector<Sent> sent;
    int over_share = 0, over_cap = 0, flood_frames = 0;
    b.before_edge = [&] { check_port_a(b); };
    b.after_edge = [&] {
        tally.sample(b);
        over_share += port_pending(b, 0) > b.config.pending_share;
        over_cap += unest_count(b, 0) > CAP;
    };

    std::array<int, ngh::PORTS> frame_count{};
    for (int phase = 0; phase < 2; phase++) {
        bool flood = phase == 1;
        for (uint64_t i = 0; i < (flood ? 30000u : 15000u); i++) {
            if (flood && b.flits[0].empty()) {
                ngh::FlowKey key = udp_flow(b, 0);
                Message message = lanes.lookup(0, key);
                lanes.end(0, message, true);
                sent.push_back({0, message, b.cycle, true, true, key});
                flood_frames++;
            }
            for (int lane = 1; lane < ngh::PORTS; lane++)
                if ((i + uint64_t(lane) * 7) % FRAME_CYCLES == 0) {
                    bool fresh = ++frame_count[size_t(lane)] % 40 == 0;
                    const auto& pool = established[size_t(lane / 2)];
                    ngh::FlowKey key = fresh ? udp_flow(b, lane / 2) : pool[size_t(b.between(0, int(pool.size()) - 1))];
                    Message message = lanes.lookup(lane, key, fresh ? 0 : ngh::TCP_ACK);
                    lanes.end(lane, message, true);
                    sent.push_back({lane, message, b.cycle, fresh, flood, key});
                }
            b.step();
        }
    }
    settle(b, 2000);

    // tags are reused, so the verdicts of one lane and tag are matched to its frames in order
    std::array<int, 2> worst{}, late{};
    int wrong = 0, new_wrong = 0, slow_new = 0, not_inserted = 0, flood_new = 0, flood_cap = 0;
    std::array<int, ngh::PORTS> fresh_count{};
    std::map<std::tuple<int, int, int>, int> uses;
    size_t verdict_total = 0;
    for (auto& [id, codes] : tally.verdicts)
        verdict_total += codes.size();
    for (const Sent& frame : sent) {
        auto id = std::make_tuple(frame.lane, int(frame.message.epoch), int(frame.message.tag));
        size_t use = size_t(uses[id]++);
        const std::vector<int>& codes = tally.verdicts[id];
        const std::vector<uint64_t>& cycles = tally.cycles[id];
        int code = use < codes.size() ? codes[use] : -1;
        int latency = use < cycles.size() ? int(cycles[use] - frame.cycle) : 1 << 30;
        if (frame.lane == 0) {
            flood_new += code == ngh::V_FWD_NEW;
            flood_cap += code == ngh::V_DROP_CAP;
            wrong += code != ngh::V_FWD_NEW && code != ngh::V_DROP_CAP;
        } else if (frame.fresh) {
            fresh_count[size_t(frame.lane)]++;
            new_wrong += code != ngh::V_FWD_NEW;
            slow_new += latency > HOLD_LIMIT;
            not_inserted += layout.where(frame.key) == -1;
        } else {
            wrong += code != ngh::V_FWD_HIT;
            worst[frame.flood] = std::max(worst[frame.flood], latency);
            late[frame.flood] += latency > LATENCY_LIMIT;
        }
    }
    checks.check(verdict_total == sent.size() && wrong == 0, name, "%zu verdicts for %zu frames, %d wrong",
                 verdict_total, sent.size(), wrong);
    checks.check(new_wrong == 0 && slow_new == 0 && not_inserted == 0, name,
                 "new flows of the other ports: %d wrong verdicts, %d later than %d cycles, %d not inserted",
                 new_wrong, slow_new, HOLD_LIMIT, not_inserted);
    checks.check(over_share == 0 && over_cap == 0 && flood_new == CAP && flood_cap > 0 && unest_count(b, 0) == CAP,
                 name, "port 0: over its share in %d cycles, over its cap in %d, %d inserted, %d capped, count %d",
                 over_share, over_cap, flood_new, flood_cap, unest_count(b, 0));
    int unest_wrong = 0;
    for (int port = 1; port < ngh::PORTS; port++)
        unest_wrong += unest_count(b, port) != fresh_count[size_t(port)];
    checks.check(unest_wrong == 0, name, "%d ports with an unestablished count other than their new flows",
                 unest_wrong);
    checks.check(late[1] == 0, "flood-latency",
                 "%d established lookups answered after %d cycles during the flood, worst %d; without it %d, "
                 "worst %d",
                 late[1], LATENCY_LIMIT, worst[1], late[0], worst[0]);
    check_drained(b, name);
    std::printf("%s: %d flood frames (%d inserted, %d V_DROP_CAP), worst established latency %d cycles with the "
                "flood and %d without\n",
                name, flood_frames, flood_new, flood_cap, worst[1], worst[0]);
}

#include "cadence_cases.hpp"

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;

    // ENGINE_CASES, a comma-separated list of case names, runs those cases alone
    std::vector<std::pair<std::string, std::function<void()>>> cases = {
        {"reset", [&] { case_reset(seed); }},
        {"traffic", [&] { case_traffic(seed + 1, 30000, false); }},
        {"saturate", [&] { case_traffic(seed + 2, 30000, true); }},
        {"epoch", [&] { case_epoch(seed + 3); }},
        {"sweep", [&] { case_sweep(seed + 4); }},
        {"preload", [&] { case_preload(seed + 7); }},
        {"takeover", [&] { case_takeover(seed + 5, false); }},
        {"flush", [&] { case_takeover(seed + 6, true); }},
        {"takeover-win", [&] { case_takeover_window(seed + 16); }},
        {"epoch-hold", [&] { case_epoch_hold(seed + 12); }},
        {"aging", [&] { case_aging(seed + 13); }},
        {"move", [&] { case_move(seed + 14); }},
        {"lane-order", [&] { case_lane_order(seed + 15); }},
        {"release-attach", [&] { case_release_attach(seed + 17, false); }},
        {"cap-attach", [&] { case_release_attach(seed + 17, true); }},
        {"partial-walk", [&] { case_partial_walk(seed + 18); }},
        {"attach-full", [&] { case_attach_full(seed + 19); }},
        {"entry-reuse", [&] { case_entry_reuse(seed + 20); }},
        {"path-two", [&] { case_path(seed + 21, 2, "path-two"); }},
        {"path-three", [&] { case_path(seed + 22, 3, "path-three"); }},
        {"move-dest-filled", [&] { case_move_destination(seed + 23); }},
        {"insert-no-path", [&] { case_no_path(seed + 24); }},
        {"delete-races-move", [&] { case_delete_move(seed + 25); }},
        {"moved-retry", [&] { case_moved_retry(seed + 26); }},
        {"new-flow-flood", [&] { case_flood(seed + 27); }},
        {"shared-rate", [&] { case_shared_rate(seed + 40); }},
        {"hold-room", [&] { case_hold_room(seed + 41); }},
        {"event-order", [&] { case_event_order(seed + 42); }},
        {"lane-event-order", [&] { case_lane_event_order(seed + 43, 1); }},
        {"partner-order", [&] { case_lane_event_order(seed + 44, 0); }},
        {"place-order", [&] { case_place_order(seed + 45); }},
        {"collide-lane", [&] { case_collide_lane(seed + 46); }},
        {"lane-wake-order", [&] { case_lane_wake_order(seed + 47); }},
        {"partner-wait", [&] { case_partner_wait_latency(seed + 48); }},
        {"held-move", [&] { case_held_move(seed + 49); }},
        {"held-room", [&] { case_held_room(seed + 50); }},
        {"held-lane", [&] { case_held_lane(seed + 52); }},
        {"held-replace", [&] { case_held_replace(seed + 53); }},
        {"partner-hold", [&] { case_partner_hold(seed + 54); }},
        {"pair-wake-order", [&] { case_pair_wake_order(seed + 55); }},
        {"partner-reset-wait", [&] { case_partner_reset_wait(seed + 56); }},
        {"moved-order", [&] { case_moved_order(seed + 57); }},
        {"partner-contexts", [&] { case_partner_contexts(seed + 58); }},
        {"partner-reset-verdict", [&] { case_partner_reset_verdict(seed + 60); }},
        {"flows-permit", [&] { case_flows(seed + 8, 24, 60000, ~0ull, "flows-permit"); }},
        {"flows-deny", [&] { case_flows(seed + 9, 24, 60000, 0x2, "flows-deny"); }},
        {"flows-epoch", [&] { case_flows(seed + 10, 24, 60000, 0x2, "flows-epoch", 0.0002); }},
        {"flows-takeover", [&] { case_flows(seed + 11, 24, 40000, 0x2, "flows-takeover", 0.0, 15000); }},
    };
    std::string only = std::getenv("ENGINE_CASES") ? std::getenv("ENGINE_CASES") : "";
    int ran = 0;
    for (auto& [name, run] : cases)
        if (only.empty() || ("," + only + ",").find("," + name + ",") != std::string::npos) {
            run();
            ran++;
        }
    checks.check(ran > 0, "cases", "no case named %s", only.c_str());

    // a listed check that fails is a known miss, and one that passes is reported so the list is corrected
    std::map<std::string, std::string> known;
    const char* listing = std::getenv("ENGINE_KNOWN") ? std::getenv("ENGINE_KNOWN") : "tb/unit/engine/known_failures.txt";
    if (FILE* file = std::fopen(listing, "r")) {
        char line[1024];
        while (std::fgets(line, sizeof line, file)) {
            std::string text(line);
            text = text.substr(0, text.find('#'));
            text.erase(text.find_last_not_of(" \t\r\n") + 1);
            size_t gap = text.find(' ');
            if (!text.empty())
                known[text.substr(0, gap)] = gap == std::string::npos ? "" : text.substr(gap + 1);
        }
        std::fclose(file);
    }

    int failed = 0, misses = 0;
    for (auto& [name, count] : checks.failures) {
        std::printf("check %-12s %d failures\n", name.c_str(), count);
        if (known.count(name))
            misses++;
        else
            failed += count;
    }
    for (auto& [name, count] : checks.passes)
        if (!checks.failures.count(name))
            std::printf("check %-12s passed %d times\n", name.c_str(), count);
    for (auto& [name, reason] : known) {
        if (checks.failures.count(name))
            std::printf("known miss: %s: %s\n", name.c_str(), reason.c_str());
        else if (checks.passes.count(name))
            std::printf("stale: %s passes but is listed as a known miss in %s\n", name.c_str(), listing);
    }
    std::printf("known misses: %d\n", misses);
    std::printf(failed ? "FAIL\n" : "PASS\n");
    return failed ? 1 : 0;
}
