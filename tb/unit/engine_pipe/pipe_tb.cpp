#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <set>
#include <string>

#include "pipe_bench.hpp"
#include "pipe_layout.hpp"
#include "pipe_scoreboard.hpp"

using namespace pipetb;

namespace {

constexpr int CLEAR_CYCLES = 16385;

bool start(Bench& b)
{
    b.reset();
    return checks.check(b.wait_ready(CLEAR_CYCLES + 200), "reset", "engine not running %d cycles after reset",
                        CLEAR_CYCLES + 200);
}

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

ngh::FlowKey tcp_flow(Bench& b, int pair = 0)
{
    ngh::FlowKey key;
    key.pair = uint8_t(pair);
    key.protocol = ngh::PROTO_TCP;
    key.inside_addr = uint32_t(b.random());
    key.outside_addr = uint32_t(b.random());
    key.inside_port = uint16_t(b.random());
    key.outside_port = 80;
    return key;
}

// lane traffic that keeps the link rules: one lookup per tag, then its end status before the next lookup
struct Traffic {
    std::array<std::vector<Message>, ngh::PORTS> sent;
    std::array<std::vector<uint64_t>, ngh::PORTS> sent_flit;   // flits_taken count after the message
    std::array<std::vector<uint64_t>, ngh::PORTS> sent_cycle;
    std::array<std::deque<uint8_t>, ngh::PORTS> open;
    std::array<uint8_t, ngh::PORTS> next_tag{};
    bool closing = false;

    void offer(Bench& b, int lane)
    {
        if (b.queued(lane) > 12)
            return;
        if (open[lane].empty() ? closing : !closing && b.uniform() < 0.5)
            return;
        Message message;
        message.epoch = b.epoch[lane];
        if (!open[lane].empty()) {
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
        uint64_t pushed = b.send(lane, message);
        sent[lane].push_back(message);
        sent_flit[lane].push_back(b.flits_taken[lane] + b.queued(lane));
        sent_cycle[lane].push_back(pushed);
    }

    // no new lookups, the open frames end and the lanes send what they hold
    void close(Bench& b)
    {
        closing = true;
        for (int i = 0; i < 20000; i++) {
            bool busy = false;
            for (int lane = 0; lane < ngh::PORTS; lane++) {
                offer(b, lane);
                busy |= !open[lane].empty() || b.queued(lane);
            }
            if (!busy)
                break;
            b.step();
        }
    }

    void truncate(int lane, size_t count)
    {
        sent[lane].resize(count);
        sent_flit[lane].resize(count);
        sent_cycle[lane].resize(count);
    }

    // messages whose flits were cut off were never offered whole
    void trim(Bench& b)
    {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            while (!sent[lane].empty() && sent_flit[lane].back() > b.flits_taken[lane])
                truncate(lane, sent[lane].size() - 1);
    }
};

// operations at M1 and records of the order stream, checked against the pick rules and the hash
struct Observer {
    std::array<std::vector<Message>, ngh::PORTS> seen;
    uint64_t last_match = 0;
    uint64_t matches = 0;
    ngh::FlowHash hash;

    static uint64_t bucket_image(Bench& b, uint32_t bucket)
    {
        uint64_t image = 0;
        for (int p = 0; p < 4; p++)
            image |= uint64_t(b.shadow[bucket * 4 + p]) << (12 * p);
        return image;
    }

    void look(Bench& b)
    {
        if (b.order_valid)
            checks.check(b.order.record_path != b.odd_cycle, "parity",
                         "order record from the %s in a cycle with odd_cycle %d",
                         b.order.record_path ? "record path" : "match loop", int(b.odd_cycle));
        if (!b.match_valid)
            return;
        checks.check(matches == 0 || b.cycle - last_match >= 2, "spacing",
                     "operations at M1 in cycles %llu and %llu", (unsigned long long)last_match,
                     (unsigned long long)b.cycle);
        checks.check(b.odd_cycle, "parity", "operation at M1 in a cycle with odd_cycle clear");
        last_match = b.cycle;
        matches++;
        const Op& op = b.match_op;
        if (op.kind == PO_LOOKUP) {
            ngh::HashResult expect = hash.hash(op.request.key);
            checks.check(op.bucket_1 == expect.i1 && op.bucket_2 == expect.i2 && op.fp == expect.fp, "hash",
                         "lane %d tag %d: i1 %04x i2 %04x f %03x, model %04x %04x %03x", op.lane, op.request.tag,
                         op.bucket_1, op.bucket_2, op.fp, expect.i1, expect.i2, expect.fp);

            // the images hold every port B write up to g+7, and M1 merges the later ones itself
            uint64_t expect_1 = bucket_image(b, op.bucket_1), expect_2 = bucket_image(b, op.bucket_2);
            checks.check(b.match_image_1 == expect_1 && b.match_image_2 == expect_2, "image",
                         "bucket images %012llx %012llx, filter holds %012llx %012llx",
                         (unsigned long long)b.match_image_1, (unsigned long long)b.match_image_2,
                         (unsigned long long)expect_1, (unsigned long long)expect_2);
        }
        if (op.replay || (op.kind != PO_LOOKUP && op.kind != PO_END))
            return;
        checks.check(op.request.lookup == (op.kind == PO_LOOKUP), "message", "kind %d against lookup bit %d",
                     op.kind, int(op.request.lookup));
        seen[op.lane].push_back(op.request);
    }
};

void compare_lane_streams(const Traffic& traffic, const Observer& observer, const char* name)
{
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        const auto& sent = traffic.sent[lane];
        const auto& seen = observer.seen[lane];
        size_t first = 0;
        while (first < std::min(sent.size(), seen.size()) && sent[first] == seen[first])
            first++;
        bool same = sent.size() == seen.size() && first == sent.size();
        checks.check(same, name, "lane %d: %zu messages sent, %zu seen at M1, first difference at %zu", lane,
                     sent.size(), seen.size(), first);
    }
}

// an sram_clk reset, ridden out until the engine runs again
bool ride_takeover(Bench& b, int cycles = 50)
{
    b.sram_clk_reset(cycles);
    uint64_t limit = b.cycle + 100000;
    while (b.running() && b.cycle < limit)
        b.step();
    while (!b.running() && b.cycle < limit)
        b.step();
    return checks.check(b.running(), "takeover", "engine not running again 100,000 cycles after an sram_clk reset");
}

// run until the lanes have sent everything and every unit reports idle for 400 cycles
bool settle(Bench& b, uint64_t limit = 200000)
{
    uint64_t quiet = 0;
    for (uint64_t i = 0; i < limit && quiet < 400; i++) {
        b.step();
        quiet = b.idle() && b.lanes_empty() ? quiet + 1 : 0;
    }
    return quiet >= 400;
}

void check_drained(Bench& b, const char* name)
{
    checks.check(settle(b), "drains", "%s: units not idle or lanes not drained after %d cycles", name, 200000);
}

// the filter holds exactly the port B writes seen, and no key is visible in two slots
void check_unique(Bench& b, const char* name)
{
    int differ = 0;
    for (uint32_t slot = 0; slot < b.shadow.size(); slot++)
        differ += b.filter_fp(slot) != b.shadow[slot];
    checks.check(differ == 0, "filter", "%s: %d slots of the filter differ from the port B writes seen", name, differ);

    std::map<ngh::PackedKey, uint32_t> seen;
    for (uint32_t slot = 0; slot < b.shadow.size(); slot++) {
        if (!b.shadow[slot])
            continue;
        ngh::PackedKey key = ngh::FlowRecord::from_words(b.sram.memory[slot]).key.pack();
        auto [it, fresh] = seen.emplace(key, slot);
        checks.check(fresh, "unique", "%s: one key in slots %05x and %05x", name, it->second, slot);
    }
}

// the model and the engine hold the same flows in the same slots
uint32_t place_flow(Bench& b, Scoreboard* board, const ngh::FlowRecord& record, uint32_t slot = ~0u)
{
    if (board) {
        ngh::TableInsert placed = board->model.insert_record(record);
        checks.check(placed.ok, "preload", "model refused a preloaded flow");
        slot = placed.slot;
    }
    b.preload(record, slot);
    return slot;
}

ngh::FlowRecord established(const ngh::FlowKey& key, uint8_t opener = 0)
{
    ngh::FlowRecord record;
    record.key = key;
    record.state.permit = true;
    record.state.opener = opener;
    record.state.tcp_state = ngh::ST_EST;
    return record;
}

void print_codes(const char* name, Scoreboard& board)
{
    std::printf("%s: %llu lookups, %llu decisions, %llu verdicts (", name, (unsigned long long)board.lookups,
                (unsigned long long)board.decisions, (unsigned long long)board.verdicts);
    for (auto& [code, count] : board.codes)
        std::printf(" %s %llu", ngh::verdict_name(code), (unsigned long long)count);
    std::printf(" ), %llu handovers, %llu moves, %llu age deletes, %llu closes\n", (unsigned long long)board.handovers,
                (unsigned long long)board.moves, (unsigned long long)board.ages, (unsigned long long)board.closes);
}

void case_reset(uint64_t seed)
{
    Bench b(seed);
    b.reset();
    Message message;
    message.key = random_key(b, 3);
    message.side = 1;
    b.send(3, message);

    uint64_t begin = b.cycle;
    bool early = false;
    while (!b.running() && b.cycle - begin < 40000) {
        early |= b.top->link_ready != 0 || b.top->filter_ready;
        b.step();
    }
    uint64_t taken = b.cycle - begin;
    checks.check(!early, "reset", "link_ready or filter_ready high during the clear");
    checks.check(taken >= CLEAR_CYCLES && taken <= CLEAR_CYCLES + 16, "reset",
                 "running %llu cycles after reset, the clear takes %d", (unsigned long long)taken, CLEAR_CYCLES);
    b.step();
    checks.check(b.flits_taken[3] == 1, "reset", "first flit not taken in the first running cycle");

    Observer observer;
    Traffic traffic;
    traffic.sent[3].push_back(message);
    b.after_edge = [&] { observer.look(b); };
    b.run(60);
    compare_lane_streams(traffic, observer, "order");
}

// random lookups of absent flows: every one is a miss, with no pending entry at a share of 0
void case_traffic(uint64_t seed, uint64_t cycles, bool saturate)
{
    Bench b(seed);
    b.config.pending_share = 0;
    b.line_rate = !saturate;
    if (!start(b))
        return;
    Traffic traffic;
    Observer observer;
    Scoreboard board(b);
    b.after_edge = [&] {
        observer.look(b);
        board.observe();
    };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = saturate ? 1.0 : 0.3 + 0.7 * b.uniform();

    std::array<uint64_t, ngh::PORTS> window{};
    uint64_t window_matches = 0, window_start = 0;
    for (uint64_t i = 0; i < cycles; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            traffic.offer(b, lane);
        b.step();
        if (i == 2000)
            window_start = observer.matches;
        if (saturate && i >= 2000 && b.match_valid && !b.match_op.replay &&
            (b.match_op.kind == PO_LOOKUP || b.match_op.kind == PO_END))
            window[b.match_op.lane]++;
    }
    window_matches = observer.matches - window_start;
    traffic.close(b);
    settle(b);
    traffic.trim(b);
    compare_lane_streams(traffic, observer, "order");
    board.finish(saturate ? "saturate" : "traffic");
    print_codes(saturate ? "saturate" : "traffic", board);

    if (saturate) {
        auto [low, high] = std::minmax_element(window.begin(), window.end());
        checks.check(*low > 0 && (*high - *low) * 10 <= *low, "fairness", "lane grants range from %llu to %llu",
                     (unsigned long long)*low, (unsigned long long)*high);
        uint64_t slots = (cycles - 2000) / 2;
        checks.check(window_matches * 100 >= slots * 95, "throughput", "%llu operations at M1 in %llu pick cycles",
                     (unsigned long long)window_matches, (unsigned long long)slots);
        std::printf("saturate: %llu operations in %llu pick cycles, lane grants %llu to %llu\n",
                    (unsigned long long)window_matches, (unsigned long long)slots, (unsigned long long)*low,
                    (unsigned long long)*high);
    }
}

// lane resets in mid-traffic: a message of an old epoch reaches M1 only in the cycles in which the
// front may still select it, and every message whose epoch stayed current reaches M1 in order
void case_epoch(uint64_t seed)
{
    Bench b(seed);
    b.config.pending_share = 0;
    if (!start(b))
        return;
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };

    std::array<std::vector<std::pair<uint64_t, uint8_t>>, ngh::PORTS> history;
    std::array<uint64_t, ngh::PORTS> last_change{};
    for (uint64_t i = 0; i < 60000; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            traffic.offer(b, lane);
            if (b.uniform() < 0.001) {
                b.lane_reset(lane);
                last_change[lane] = b.cycle;
                history[lane].emplace_back(b.cycle, b.epoch[lane]);

                // the messages dropped by the reset were never sent
                size_t keep = 0;
                uint64_t queued = b.flits_taken[lane] + b.queued(lane);
                while (keep < traffic.sent[lane].size() && traffic.sent_flit[lane][keep] <= queued)
                    keep++;
                traffic.truncate(lane, keep);
                traffic.open[lane].clear();
            }
        }
        b.step();

        // a head dropped for an epoch change in F1 still reaches M1, eight cycles on
        if (b.match_valid && !b.match_op.replay && (b.match_op.kind == PO_LOOKUP || b.match_op.kind == PO_END))
            checks.check(b.match_op.request.epoch == b.epoch[b.match_op.lane] ||
                             b.cycle - last_change[b.match_op.lane] <= 10,
                         "epoch", "lane %d: message of epoch %d at M1 in epoch %d", b.match_op.lane,
                         b.match_op.request.epoch, b.epoch[b.match_op.lane]);
    }
    traffic.close(b);
    settle(b);

    for (int lane = 0; lane < ngh::PORTS; lane++) {
        std::vector<Message> expect;
        for (size_t k = 0; k < traffic.sent[lane].size(); k++) {
            if (traffic.sent_flit[lane][k] > b.flits_taken[lane])
                continue;
            uint64_t sent_at = traffic.sent_cycle[lane][k];
            bool settled = true;
            for (auto& [when, value] : history[lane])
                if (when >= sent_at && when - sent_at < 400)
                    settled = false;
            if (settled)
                expect.push_back(traffic.sent[lane][k]);
        }
        size_t match = 0;
        for (const Message& message : observer.seen[lane])
            if (match < expect.size() && expect[match] == message)
                match++;
        checks.check(match == expect.size(), "epoch", "lane %d: %zu of %zu current messages seen in order", lane,
                     match, expect.size());
    }
}

void case_takeover(uint64_t seed, bool use_flush)
{
    Bench b(seed);
    b.config.pending_share = 0;
    if (!start(b))
        return;
    Traffic traffic;
    Observer observer;
    b.after_edge = [&] { observer.look(b); };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = 0.5;

    uint64_t event = 3000 + b.between(0, 500);
    uint64_t event_cycle = 0, stopped = 0, resumed = 0;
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
    const char* name = use_flush ? "flush" : "takeover";
    checks.check(stopped != 0 && stopped - event_cycle <= 2, name, "picks stopped %lld cycles late",
                 (long long)(stopped - event_cycle));
    checks.check(resumed != 0 && resumed - stopped >= CLEAR_CYCLES && resumed - stopped <= CLEAR_CYCLES + 400, name,
                 "running again %lld cycles after the stop", (long long)(resumed - stopped));
    checks.check(!ready_during, name, "link_ready high during the takeover");
    checks.check(b.flush_pulses == 1, name, "%d SRAM FIFO resets", b.flush_pulses);
    checks.check(active_seen == !use_flush && !b.top->sram_reset_active, name, "sram_reset_active %d during, %d after",
                 int(active_seen), int(b.top->sram_reset_active));
    traffic.close(b);
    settle(b);
    traffic.trim(b);
    compare_lane_streams(traffic, observer, name);
}

// lane traffic over a small set of flows, judged by the model in the engine's match order
struct FlowTraffic {
    std::vector<ngh::FlowKey> flows;
    std::array<std::deque<Message>, ngh::PORTS> open;
    std::array<uint8_t, ngh::PORTS> next_tag{};
    double good = 0.92;
    double end_chance = 0.5;

    void offer(Bench& b, int lane)
    {
        if (b.queued(lane) > 10 || (!open[lane].empty() && b.uniform() >= end_chance))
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
                // SYN, SYN and ACK, ACK, ACK and FIN; no RST (see the directed cases)
                static const uint8_t kinds[] = {2, 2, 3, 1, 1, 1, 1, 5, 5};
                message.tcp_flags = kinds[b.between(0, 8)];
            }
            if (key.protocol == ngh::PROTO_ICMP)
                message.icmp_type = 8;
            open[lane].push_back(message);
        }
        b.send(lane, message);
    }
};

void case_flows(uint64_t seed, int flow_count, uint64_t cycles, uint64_t zone_permit, const char* name,
                double epoch_rate = 0.0, uint64_t takeover_at = 0)
{
    Bench b(seed);
    b.config.zone_pair_permit = zone_permit;
    b.classifier.rules.set_zone_pair_permit(zone_permit);
    if (!start(b))
        return;
    Scoreboard board(b);
    Observer observer;
    b.after_edge = [&] {
        observer.look(b);
        board.observe();
    };

    FlowTraffic traffic;
    for (int f = 0; f < flow_count; f++) {
        ngh::FlowKey key;
        key.pair = uint8_t(f % ngh::PAIRS);
        static const uint8_t protocols[] = {ngh::PROTO_TCP, ngh::PROTO_TCP, ngh::PROTO_UDP, ngh::PROTO_ICMP};
        key.protocol = protocols[b.between(0, 3)];
        key.inside_addr = uint32_t(b.random());
        key.outside_addr = uint32_t(b.random());
        key.inside_port = uint16_t(b.random());
        key.outside_port = key.protocol == ngh::PROTO_ICMP ? 1 : uint16_t(b.random());
        traffic.flows.push_back(key);
    }
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = 0.3;
    for (uint64_t i = 0; i < cycles; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            if (b.uniform() < 0.05)
                traffic.offer(b, lane);
            if (b.uniform() < epoch_rate) {
                b.lane_reset(lane);
                traffic.open[lane].clear();
            }
        }
        if (takeover_at && i == takeover_at)
            b.sram_clk_reset(50);
        b.step();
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
    check_drained(b, name);
    board.finish(name);
    print_codes(name, board);
    checks.check(b.top->flows_in_use == board.model.flows(), "flows", "%s: engine holds %u flows, model %zu", name,
                 b.top->flows_in_use, board.model.flows());
    checks.check(board.model.pending_entries() == 0, "drains", "%s: the model keeps %zu pending entries", name,
                 board.model.pending_entries());
    check_unique(b, name);
}

// directed lane messages, each sent whole
struct Directed {
    Bench& b;
    std::array<uint8_t, ngh::PORTS> tag{};
    std::map<std::pair<int, int>, int> verdicts;   // lane, tag
    std::map<std::pair<int, int>, uint64_t> verdict_cycle;
    std::array<std::vector<int>, ngh::PORTS> arrival;   // tags in verdict order

    bool judged = false;   // the scoreboard checks that each frame is answered once

    void record(int lane, int tag_value, int code)
    {
        if (!judged)
            checks.check(!verdicts.count({lane, tag_value}), "verdict", "lane %d tag %d answered twice", lane,
                         tag_value);
        verdicts[{lane, tag_value}] = code;
        verdict_cycle[{lane, tag_value}] = b.cycle;
        arrival[lane].push_back(tag_value);
    }

    int code(int lane, const Message& message)
    {
        auto found = verdicts.find({lane, message.tag});
        return found == verdicts.end() ? -1 : found->second;
    }

    Message lookup(int lane, const ngh::FlowKey& key, uint8_t flags, uint64_t wait = 120)
    {
        Message message;
        message.epoch = b.epoch[lane];
        message.tag = tag[lane]++ & 0x7f;
        message.side = uint8_t(lane & 1);
        message.tcp_flags = flags;
        message.key = key.pack();
        b.send(lane, message);
        b.run(wait);
        return message;
    }

    void end(int lane, const Message& looked, bool good, uint64_t wait = 400)
    {
        Message message = looked;
        message.lookup = false;
        message.side = good;
        b.send(lane, message);
        b.run(wait);
    }

    Message frame(int lane, const ngh::FlowKey& key, uint8_t flags, bool good = true, uint64_t wait = 0)
    {
        Message message = lookup(lane, key, flags, 0);
        end(lane, message, good, wait);
        return message;
    }

    // until the lanes have sent everything they hold, then the given cycles more
    void sent(uint64_t extra)
    {
        for (int i = 0; i < 20000 && !b.lanes_empty(); i++)
            b.step();
        b.run(extra);
    }
};

// A directed case, with the model attached unless its layout needs slots that the model's own insert
// rule would not choose. Its verdicts are also kept per lane and tag.
struct Setup {
    Bench b;
    Scoreboard* board = nullptr;
    Observer observer;
    Directed run{b};
    bool use_model = true;
    size_t preloaded = 0;

    explicit Setup(uint64_t seed, uint64_t permit = ~0ull) : b(seed)
    {
        b.config.zone_pair_permit = permit;
        b.classifier.rules.set_zone_pair_permit(permit);
        b.classifier.latency_min = b.classifier.latency_max = 20;
        b.sram.latency_min = b.sram.latency_max = 16;
        b.sram.command_ready = 1.0;
        b.classifier.ready = 1.0;
    }

    bool begin()
    {
        if (!start(b))
            return false;
        if (use_model) {
            board = new Scoreboard(b);
            board->on_verdict = [this](int lane, int tag, int code) { run.record(lane, tag, code); };
            run.judged = true;
        }
        b.after_edge = [this] {
            observer.look(b);
            if (board) {
                board->observe();
                return;
            }
            for (int lane = 0; lane < ngh::PORTS; lane++)
                if (b.verdict_valid[lane])
                    run.record(lane, b.verdict[lane] >> 5, b.verdict[lane] & 7);
        };
        return true;
    }

    uint32_t place(const ngh::FlowRecord& record, uint32_t slot = ~0u)
    {
        preloaded++;
        return place_flow(b, board, record, slot);
    }

    void end(const char* name)
    {
        check_drained(b, name);
        check_unique(b, name);
        if (!board)
            return;
        board->finish(name);
        checks.check(b.top->flows_in_use + preloaded == board->model.flows(), "flows",
                     "%s: engine holds %u flows and %zu preloaded, model %zu", name, b.top->flows_in_use, preloaded,
                     board->model.flows());
        print_codes(name, *board);
    }

    ~Setup() { delete board; }
};

// counterexample 5 and 10: a lane's first lookup meets a false positive and goes round; the lane's
// second lookup of the flow and the first frame's end status do not pass it
void case_lane_order(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    std::vector<ngh::PackedKey> pair = colliding_keys(hash, s.b.random, 0, ngh::PROTO_TCP, 2);
    s.place(established(ngh::FlowKey::unpack(pair[0])));
    s.place(established(ngh::FlowKey::unpack(pair[1])));
    uint64_t false_positives = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        false_positives += s.b.events() >> EVENT_FALSE_POSITIVE & 1;
    };

    ngh::FlowKey flow = ngh::FlowKey::unpack(pair[1]);
    Message first = s.run.lookup(0, flow, ngh::TCP_ACK, 0);
    s.run.end(0, first, true, 0);
    Message second = s.run.lookup(0, flow, ngh::TCP_ACK, 0);
    s.run.end(0, second, true, 600);
    const auto& order = s.run.arrival[0];
    checks.check(order.size() == 2 && order[0] == first.tag && s.run.code(0, first) == ngh::V_FWD_HIT &&
                     s.run.code(0, second) == ngh::V_FWD_HIT && false_positives >= 2,
                 "lane-order", "%zu verdicts on lane 0 (first %d), %llu false positives", order.size(),
                 order.empty() ? -1 : order[0], (unsigned long long)false_positives);

    // a 64-byte first frame whose lookup meets a false positive: its end status follows the miss
    std::vector<ngh::PackedKey> trio = colliding_keys(hash, s.b.random, 0, ngh::PROTO_TCP, 2);
    s.place(established(ngh::FlowKey::unpack(trio[0])));
    ngh::FlowKey fresh = ngh::FlowKey::unpack(trio[1]);
    Message syn = s.run.lookup(0, fresh, ngh::TCP_SYN, 0);
    s.run.end(0, syn, true, 1500);
    checks.check(s.run.code(0, syn) == ngh::V_FWD_NEW, "lane-order", "first frame after a false positive got %d",
                 s.run.code(0, syn));
    s.end("lane-order");
}

// counterexample 13 and review row 31: a lookup that meets another lane's hold is answered from the
// in-flight image without waiting for the hold
void case_hold_other_side(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowKey flow = tcp_flow(s.b);
    Message syn = s.run.lookup(0, flow, ngh::TCP_SYN);
    s.run.end(0, syn, true, 600);

    // the answerer's first frame holds the slot until its end status, 11.7 us later for 1,518 bytes
    Message answer = s.run.lookup(1, flow, ngh::TCP_SYN | ngh::TCP_ACK, 200);
    uint64_t sent = s.b.cycle;
    Message ack = s.run.lookup(0, flow, ngh::TCP_ACK, 300);
    auto found = s.run.verdict_cycle.find({0, ack.tag});
    bool quick = found != s.run.verdict_cycle.end() && found->second - sent <= 60;
    checks.check(quick && s.run.code(0, ack) == ngh::V_FWD_HIT, "hold-other-side",
                 "ACK under the other side's hold: verdict %d after %lld cycles", s.run.code(0, ack),
                 found == s.run.verdict_cycle.end() ? -1ll : (long long)(found->second - sent));
    s.b.run(800);
    s.run.end(0, ack, true);
    s.run.end(1, answer, true);
    s.end("hold-other-side");
}

// counterexample 3 and review row 33: an epoch change releases the lane's hold
void case_epoch_hold(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowKey flow = tcp_flow(s.b);
    Message syn = s.run.lookup(1, flow, ngh::TCP_SYN);
    s.run.end(1, syn, true, 600);
    Message ack = s.run.lookup(0, flow, ngh::TCP_ACK, 300);
    checks.check(s.run.code(0, ack) == ngh::V_FWD_HIT, "epoch-hold", "answerer's ACK got %d", s.run.code(0, ack));

    s.b.lane_reset(0);
    s.b.run(300);
    Message ack_1 = s.run.lookup(1, flow, ngh::TCP_ACK);
    s.run.end(1, ack_1, true);
    Message reset = s.run.lookup(1, flow, ngh::TCP_RST | ngh::TCP_ACK);
    s.run.end(1, reset, true, 2000);
    checks.check(s.b.top->flows_in_use == 0, "epoch-hold", "engine holds %u flows after the RST",
                 s.b.top->flows_in_use);
    s.end("epoch-hold");
}

// counterexample 16 and review row 47: a deny record met from the other side, once with its slot free
// and once while the opener's lookup keeps it busy, is a miss that replaces the record. With zone pair
// 1 to 0 denied and 0 to 1 permitted, the outside port opens the deny record.
void case_deny_other_side(uint64_t seed)
{
    Setup s(seed, 0x2);
    if (!s.begin())
        return;
    for (int busy = 0; busy < 2; busy++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        Message syn = s.run.lookup(1, flow, ngh::TCP_SYN);
        s.run.end(1, syn, true, 800);
        checks.check(s.run.code(1, syn) == ngh::V_DROP_DENY, "deny-other-side", "opener SYN got %d",
                     s.run.code(1, syn));
        Message again = s.run.lookup(1, flow, ngh::TCP_SYN, busy ? 0 : 120);
        Message answer = s.run.lookup(0, flow, ngh::TCP_SYN, busy ? 2 : 120);
        s.run.end(0, answer, true, busy ? 0 : 400);
        s.run.end(1, again, true, 1500);
        checks.check(s.run.code(0, answer) == ngh::V_FWD_NEW && s.run.code(1, again) == ngh::V_DROP_DENY,
                     "deny-other-side", "%s: other side got %d, opener %d", busy ? "busy slot" : "free slot",
                     s.run.code(0, answer), s.run.code(1, again));
        Message later = s.run.lookup(0, flow, ngh::TCP_ACK);
        s.run.end(0, later, true);
        checks.check(s.run.code(0, later) == ngh::V_FWD_HIT, "deny-other-side", "frame after the replace got %d",
                     s.run.code(0, later));
    }
    s.end("deny-other-side");
}

// counterexample 18: two first frames of one flow from both ports, two cycles apart at M2
void case_two_first_frames(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    for (int k = 0; k < 6; k++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        Message first = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
        s.b.run(k);
        Message second = s.run.lookup(1, flow, ngh::TCP_SYN, 0);
        s.run.end(0, first, true, 0);
        s.run.end(1, second, true, 1200);
        checks.check(s.run.code(0, first) == ngh::V_FWD_NEW && s.run.code(1, second) == ngh::V_FWD_NEW,
                     "two-first-frames", "offset %d: verdicts %d and %d", k, s.run.code(0, first),
                     s.run.code(1, second));
    }
    checks.check(s.b.top->flows_in_use == 6, "two-first-frames", "%u flows for 6 keys", s.b.top->flows_in_use);
    s.end("two-first-frames");
}

// counterexample 12, review rows 35 and 39: frames attached to a new flow while the classifier is
// held, and a later SYN of the opener's lane at each offset around the insert's visibility, which is
// attached, handed over or hits after the list, and never passes the first frame
void case_handover(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    for (int offset = 0; offset < 60; offset += 3) {
        ngh::FlowKey flow = tcp_flow(s.b);
        s.b.classifier.hold = true;
        Message first = s.run.frame(0, flow, ngh::TCP_SYN);
        for (int k = 0; k < 6; k++)
            s.run.frame(1, flow, ngh::TCP_SYN);
        s.run.sent(40);
        s.b.classifier.hold = false;
        s.b.run(uint64_t(offset));
        Message later = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
        s.run.end(0, later, true, 1200);
        int code = s.run.code(0, later);
        checks.check((code == ngh::V_FWD_NEW || code == ngh::V_FWD_HIT) && s.run.code(0, first) == ngh::V_FWD_NEW,
                     "handover", "offset %d: first frame %d, later frame %d", offset, s.run.code(0, first), code);
    }
    s.end("handover");
}

// aging: each tick deletes what the model's own sweep deletes, and every flow is exported once
void case_aging(uint64_t seed)
{
    Setup s(seed);
    s.b.config.timeout_unest = 3;
    s.b.config.timeout_est = 5;
    s.b.config.timeout_tcp = 8;
    s.b.config.timeout_closing = 2;
    if (!s.begin())
        return;
    for (int f = 0; f < 12; f++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        if (f % 3 == 1)
            flow.protocol = ngh::PROTO_UDP;
        Message open = s.run.lookup(0, flow, flow.protocol == ngh::PROTO_TCP ? ngh::TCP_SYN : 0);
        s.run.end(0, open, true);
        if (f % 3 != 0) {
            Message answer = s.run.lookup(1, flow, flow.protocol == ngh::PROTO_TCP ? (ngh::TCP_SYN | ngh::TCP_ACK) : 0);
            s.run.end(1, answer, true);
        }
    }
    s.b.run(2000);
    checks.check(s.b.top->flows_in_use == 12, "aging", "%u flows before aging", s.b.top->flows_in_use);
    auto* r = s.b.root();
    for (int tick = 1; tick <= 10; tick++) {
        // the engine's commits drive the scoreboard's model, so a copy of it sweeps alone
        ngh::FlowEngine reference = s.board->model;
        reference.set_verdict_callback(nullptr);
        reference.age_sweep(uint16_t(tick));
        s.b.now = uint16_t(tick);
        s.b.tick = true;
        s.b.step();
        s.b.tick = false;
        for (int i = 0; i < 400000 && (r->flow_engine_pipe__DOT__sweep__DOT__busy || i < 10); i++)
            s.b.step();
        settle(s.b);
        checks.check(s.b.top->flows_in_use == reference.flows() && s.board->model.flows() == reference.flows(),
                     "aging", "tick %d: engine holds %u flows, model %zu, the model's own sweep %zu", tick,
                     s.b.top->flows_in_use, s.board->model.flows(), reference.flows());
    }
    checks.check(s.b.top->flows_in_use == 0 && s.b.exports == 12, "aging", "%u flows left, %llu exported",
                 s.b.top->flows_in_use, (unsigned long long)s.b.exports);
    s.end("aging");
}

// counterexample 1: an insert whose buckets are full moves an entry while the moving flow is looked
// up in every frame time of one lane. The layout fills exact slots, so the case is judged by its own rules.
void case_move(uint64_t seed)
{
    Setup s(seed);
    s.use_model = false;
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    ngh::FlowKey fresh = tcp_flow(s.b);
    ngh::HashResult target = hash.hash(fresh);

    std::vector<ngh::FlowKey> residents;
    for (int bucket = 0; bucket < 2; bucket++) {
        uint32_t wanted = bucket ? target.i2 : target.i1;
        for (int position = 0; position < 4; position++) {
            ngh::FlowKey key;
            do
                key = tcp_flow(s.b);
            while (hash.hash(key).i1 != wanted);
            s.place(established(key), ngh::slot_index(wanted, position));
            residents.push_back(key);
        }
    }
    uint64_t moves = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        moves += s.b.events() >> EVENT_MOVE & 1;
    };

    Message syn = s.run.lookup(0, fresh, ngh::TCP_SYN, 0);
    s.run.end(0, syn, true, 0);
    std::vector<Message> probes;
    for (int k = 0; k < 40; k++) {
        Message probe = s.run.lookup(1, residents[0], ngh::TCP_ACK, 0);
        s.run.end(1, probe, true, 6);
        probes.push_back(probe);
    }
    s.b.run(3000);
    int hits = 0;
    for (auto& probe : probes)
        hits += s.run.code(1, probe) == ngh::V_FWD_HIT;
    checks.check(s.run.code(0, syn) == ngh::V_FWD_NEW && hits == 40 && moves >= 1, "move",
                 "new flow %d, %d of 40 lookups of a resident hit, %llu moves", s.run.code(0, syn), hits,
                 (unsigned long long)moves);
    int found = 0;
    for (auto& key : residents) {
        Message probe = s.run.lookup(2, key, ngh::TCP_ACK, 0);
        s.run.end(2, probe, true, 200);
        found += s.run.code(2, probe) == ngh::V_FWD_HIT;
    }
    Message again = s.run.lookup(0, fresh, ngh::TCP_ACK, 0);
    s.run.end(0, again, true, 300);
    checks.check(found == 8 && s.run.code(0, again) == ngh::V_FWD_HIT, "move",
                 "%d of 8 residents and the new flow (%d) found after the move", found, s.run.code(0, again));
    checks.check(s.b.top->flows_in_use == 1, "move", "%u flows inserted", s.b.top->flows_in_use);
    s.end("move");
}

// line-rate lane traffic of 64-byte frames: the lookup at byte 54, the end status after the FCS
struct LineRate {
    std::array<std::vector<ngh::FlowKey>, ngh::PORTS> flows;
    std::array<double, ngh::PORTS> next_frame{};
    std::array<std::deque<std::pair<uint64_t, Message>>, ngh::PORTS> ends;
    std::array<uint8_t, ngh::PORTS> next_tag{};
    std::array<uint64_t, ngh::PORTS> offered{};
    std::array<std::deque<Message>, ngh::PORTS> injected;   // sent in the next frame times instead
    uint8_t lanes = 0xff;
    double interval = FRAME_CYCLES;

    void step(Bench& b)
    {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            if (!(lanes >> lane & 1))
                continue;
            if (b.cycle >= uint64_t(next_frame[lane]) + 32 && (!flows[lane].empty() || !injected[lane].empty())) {
                Message message;
                message.epoch = b.epoch[lane];
                message.tag = next_tag[lane]++ & 0x7f;
                message.side = uint8_t(lane & 1);
                message.tcp_flags = ngh::TCP_ACK;
                if (!injected[lane].empty()) {
                    message.key = injected[lane].front().key;
                    message.tcp_flags = injected[lane].front().tcp_flags;
                    injected[lane].pop_front();
                } else {
                    const auto& mine = flows[lane];
                    message.key = mine[offered[lane] % mine.size()].pack();
                }
                b.send(lane, message);
                message.lookup = false;
                message.side = 1;
                ends[lane].emplace_back(uint64_t(next_frame[lane]) + 39, message);
                next_frame[lane] += interval;
                offered[lane]++;
            }
            while (!ends[lane].empty() && ends[lane].front().first <= b.cycle) {
                b.send(lane, ends[lane].front().second);
                ends[lane].pop_front();
            }
        }
    }
};

// An insert whose path moves a flow that is looked up at line rate. The move waits while its source
// slot is in the in-flight table, and each lookup keeps the slot there from its M2 until its state
// write reaches the command FIFO. The insert must still be made within the 1,140 cycles that the hold
// limit leaves it, with the source flow on one port, on both of its ports, and with every port at line
// rate, where write groups keep each state write queued longest, at eight phases between its ports.
void case_move_held(uint64_t seed)
{
    struct Load {
        uint8_t source_lanes;
        uint8_t other_lanes;
        double phase;   // of lane 1's frames against lane 0's
    };
    std::vector<Load> loads = {{0x01, 0x00, 6.3}, {0x03, 0x00, 6.3}, {0x03, 0x00, 25.2}, {0x03, 0x3c, 25.2}};
    for (int step = 0; step < 8; step++)
        loads.push_back({0x03, 0xfc, 6.3 * step});
    constexpr uint64_t INSERT_BUDGET = 1140;
    constexpr uint64_t TRAFFIC = 20000;
    constexpr int SYN_LANE = 6;

    for (const Load& load : loads) {
        Setup s(seed);
        s.use_model = false;
        s.b.sram.latency_min = 12;
        s.b.sram.latency_max = 30;
        s.b.sram.command_ready = 0.9;
        if (!s.begin())
            return;
        ngh::FlowHash hash(s.b.config.hash_seed);
        ngh::FlowKey fresh = tcp_flow(s.b, SYN_LANE / 2);
        ngh::HashResult target = hash.hash(fresh);

        // both buckets of the new flow full, so the search moves primary position 0 first
        std::vector<ngh::FlowKey> residents;
        for (int bucket = 0; bucket < 2; bucket++) {
            uint32_t wanted = bucket ? target.i2 : target.i1;
            for (int position = 0; position < 4; position++) {
                ngh::FlowKey key;
                do
                    key = tcp_flow(s.b);
                while (hash.hash(key).i1 != wanted);
                s.place(established(key), ngh::slot_index(wanted, position));
                residents.push_back(key);
            }
        }

        LineRate traffic;
        traffic.lanes = uint8_t(load.source_lanes | load.other_lanes | 1 << SYN_LANE);
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            if (load.source_lanes >> lane & 1) {
                traffic.flows[lane] = {residents[0]};
            } else if (load.other_lanes >> lane & 1) {
                ngh::FlowKey key;
                uint32_t bucket;
                do {
                    key = tcp_flow(s.b, lane / 2);
                    bucket = hash.hash(key).i1;
                } while (bucket == target.i1 || bucket == target.i2 || bucket == hash.hash(residents[0]).i2);
                s.place(established(key), ngh::slot_index(bucket, 0));
                traffic.flows[lane] = {key};
            }
            traffic.next_frame[lane] = double(s.b.cycle) + (lane == 1 ? load.phase : lane * 6.3);
        }

        uint64_t moved = 0, answered = 0;
        int code = -1;
        uint8_t syn_tag = 0;
        bool syn_sent = false;
        auto after = s.b.after_edge;
        s.b.after_edge = [&] {
            after();
            if (!moved && (s.b.events() >> EVENT_MOVE & 1))
                moved = s.b.cycle;
            if (syn_sent && code < 0 && s.b.verdict_valid[SYN_LANE] && (s.b.verdict[SYN_LANE] >> 5) == syn_tag) {
                code = s.b.verdict[SYN_LANE] & 7;
                answered = s.b.cycle;
            }
        };

        // the traffic settles, then the new flow's first frame takes a frame time of its lane
        for (int i = 0; i < 2000; i++) {
            traffic.step(s.b);
            s.b.step();
        }
        Message syn;
        syn.key = fresh.pack();
        syn.tcp_flags = ngh::TCP_SYN;
        traffic.injected[SYN_LANE].push_back(syn);
        syn_tag = traffic.next_tag[SYN_LANE] & 0x7f;
        syn_sent = true;
        uint64_t ended = uint64_t(std::max(traffic.next_frame[SYN_LANE], double(s.b.cycle))) + 39;
        for (uint64_t i = 0; i < TRAFFIC && code < 0; i++) {
            traffic.step(s.b);
            s.b.step();
        }
        int during = code;
        uint64_t waited = during >= 0 ? answered - ended : 0;
        uint64_t move_at = moved ? moved - ended : 0;

        // the traffic stops, and its frames end
        traffic.next_frame.fill(1e18);
        for (int i = 0; i < 200; i++) {
            traffic.step(s.b);
            s.b.step();
        }
        s.b.run(3000);
        if (during >= 0)
            std::printf("move-held: source lanes %02x, other lanes %02x, phase %.1f: insert answered %llu cycles after "
                        "the good end, move %llu\n",
                        load.source_lanes, load.other_lanes, load.phase, (unsigned long long)waited,
                        (unsigned long long)move_at);
        else
            std::printf("move-held: source lanes %02x, other lanes %02x, phase %.1f: no insert in %llu cycles of "
                        "traffic, then %s\n",
                        load.source_lanes, load.other_lanes, load.phase, (unsigned long long)TRAFFIC,
                        code >= 0 ? "answered once the traffic stopped" : "never answered");
        checks.check(during == ngh::V_FWD_NEW && waited <= INSERT_BUDGET, "move-held",
                     "source lanes %02x, other lanes %02x, phase %.1f: verdict %d %llu cycles after the good end, "
                     "budget %llu",
                     load.source_lanes, load.other_lanes, load.phase, during, (unsigned long long)waited,
                     (unsigned long long)INSERT_BUDGET);
        checks.check(code == ngh::V_FWD_NEW && moved != 0 && s.b.top->flows_in_use == 1, "move",
                     "source lanes %02x: verdict %d after the traffic, %u flows inserted", load.source_lanes, code,
                     s.b.top->flows_in_use);
        s.end("move-held");
    }
}

struct Cadence {
    double pick_to_decision = 0;
    double pick_to_end = 0;
    uint64_t worst_end = 0;
    uint64_t frames = 0;
    double frame_interval = 0;
};

Cadence lane_cadence(const Scoreboard& board, int lane, uint64_t from)
{
    Cadence result;
    uint64_t first_end = 0, last_end = 0;
    for (const FrameTimes& times : board.times) {
        if (times.lane != lane || times.pick < from || !times.decided || !times.ended)
            continue;
        result.pick_to_decision += double(times.decided - times.pick);
        result.pick_to_end += double(times.ended - times.pick);
        result.worst_end = std::max(result.worst_end, times.ended - times.pick);
        if (!result.frames)
            first_end = times.ended;
        last_end = std::max(last_end, times.ended);
        result.frames++;
    }
    if (result.frames) {
        result.pick_to_decision /= double(result.frames);
        result.pick_to_end /= double(result.frames);
    }
    if (result.frames > 1)
        result.frame_interval = double(last_end - first_end) / double(result.frames - 1);
    return result;
}

// every lane at line rate with 64-byte frames of established flows; lane 0 may instead carry a flow
// whose lookups meet a false positive on every frame. A shorter interval than a frame time offers
// frames faster than line rate, and a lane that keeps up with a tenth more has a tenth spare.
void case_line_rate(uint64_t seed, bool shared, const char* name, double interval = FRAME_CYCLES)
{
    Setup s(seed);
    s.b.sram.latency_min = 12;
    s.b.sram.latency_max = 30;
    s.b.sram.command_ready = 0.9;
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    LineRate traffic;
    traffic.interval = interval;
    s.b.frame_cycles = interval;
    bool over_rate = interval < FRAME_CYCLES;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        for (int f = 0; f < 4; f++) {
            ngh::FlowKey key = tcp_flow(s.b, lane / 2);
            s.place(established(key));
            traffic.flows[lane].push_back(key);
        }
    if (shared) {
        std::vector<ngh::PackedKey> pair = colliding_keys(hash, s.b.random, 0, ngh::PROTO_TCP, 2);
        s.place(established(ngh::FlowKey::unpack(pair[0])));
        s.place(established(ngh::FlowKey::unpack(pair[1])));
        traffic.flows[0] = {ngh::FlowKey::unpack(pair[1])};
    }
    uint64_t false_positives = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        false_positives += s.b.events() >> EVENT_FALSE_POSITIVE & 1;
    };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        traffic.next_frame[lane] = double(s.b.cycle) + lane * 6.3;
    s.b.offer.fill(1.0);

    constexpr uint64_t CYCLES = 20000;
    uint64_t from = s.b.cycle + 1000;
    uint64_t until = s.b.cycle + CYCLES;
    size_t worst_backlog = 0;
    while (s.b.cycle < until) {
        traffic.step(s.b);
        s.b.step();
        if (s.b.cycle > from)
            for (int lane = 0; lane < ngh::PORTS; lane++)
                worst_backlog = std::max(worst_backlog, s.b.queued(lane));
    }
    std::printf("%s: spare cycles per lane against %.1f cycles per 64-byte frame, frames offered every %.1f\n", name,
                FRAME_CYCLES, interval);
    std::printf("  lane  frames  pick-decision  pick-end  worst  interval  spare\n");
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        Cadence cadence = lane_cadence(*s.board, lane, from);
        double spare = 50.0 - cadence.pick_to_end;
        if (!cadence.frames)
            std::printf("  %4d  %6d  %13s  %8s  %5s  %8s  %5s\n", lane, 0, "-", "-", "-", "-", "-");
        else
            std::printf("  %4d  %6llu  %13.1f  %8.1f  %5llu  %8.1f  %5.1f%s\n", lane,
                    (unsigned long long)cadence.frames, cadence.pick_to_decision, cadence.pick_to_end,
                    (unsigned long long)cadence.worst_end, cadence.frame_interval, spare,
                    spare < 5.0 ? "  (under a tenth)" : "");
        // a lane keeps up when it ends its frames at the rate they come
        uint64_t expected = uint64_t(double(until - from) / interval);
        const char* check = shared && lane == 0 ? (over_rate ? "tenth-spare-shared" : "shared-rate")
                          : over_rate             ? "tenth-spare"
                                                  : "cadence";
        checks.check(cadence.frames + 3 >= expected && cadence.frame_interval <= interval + 0.5, check,
                     "%s lane %d: %llu of %llu frames ended, %.1f cycles a frame", name, lane,
                     (unsigned long long)cadence.frames, (unsigned long long)expected, cadence.frame_interval);
        if ((!shared || lane != 0) && !over_rate)
            checks.check(cadence.frames > 0 && cadence.pick_to_end < 50.0, "cadence-spare",
                         "%s lane %d: %.1f cycles from pick to end status", name, lane, cadence.pick_to_end);
    }
    std::printf("  worst flit backlog %zu, %llu false positives\n", worst_backlog, (unsigned long long)false_positives);
    if (shared)
        checks.check(false_positives * 2 >= traffic.offered[0], over_rate ? "tenth-spare-shared" : "shared-rate",
                     "%llu false positives for %llu frames of the shared flow", (unsigned long long)false_positives,
                     (unsigned long long)traffic.offered[0]);
    traffic.lanes = 0;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        for (auto& [when, message] : traffic.ends[lane])
            s.b.send(lane, message);
    s.end(name);
}

// review row 44: one port opens more new flows than its share while the classifier holds them, with
// misses on deny records of its flows among them; exactly the share is kept. Zone pair 1 to 0 is
// denied, so port 1 opens the deny records and port 0 meets them from the other side.
void case_share_pair(uint64_t seed)
{
    Setup s(seed, 0x2);
    s.b.config.pending_share = 3;
    if (!s.begin())
        return;
    std::vector<ngh::FlowKey> denied;
    for (int k = 0; k < 2; k++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        Message syn = s.run.lookup(1, flow, ngh::TCP_SYN);
        s.run.end(1, syn, true, 600);
        denied.push_back(flow);
    }
    s.b.classifier.hold = true;
    std::vector<Message> burst;
    for (int k = 0; k < 6; k++) {
        ngh::FlowKey flow = k % 3 == 2 ? denied[k / 3] : tcp_flow(s.b);
        burst.push_back(s.run.frame(0, flow, ngh::TCP_SYN));
    }
    s.run.sent(300);
    s.b.classifier.hold = false;
    s.b.run(3000);
    int kept = 0, capped = 0;
    for (auto& message : burst) {
        int code = s.run.code(0, message);
        kept += code == ngh::V_FWD_NEW;
        capped += code == ngh::V_DROP_CAP;
    }
    checks.check(kept == 3 && capped == 3, "share-pair", "%d new flows kept and %d capped at a share of 3", kept,
                 capped);
    s.end("share-pair");
}


// counterexample 11: a second first frame from the other port whose miss falls in the cycles around the
// insert's fingerprint write; it attaches to the entry or meets the insert's lock, never opens a second
void case_visible_window(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    int wrong = 0;
    for (int offset = 0; offset < 48; offset++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        Message first = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
        s.run.end(0, first, true, s.b.classifier.latency_min + offset);
        Message second = s.run.lookup(1, flow, ngh::TCP_SYN, 0);
        s.run.end(1, second, true, 600);
        wrong += s.run.code(0, first) != ngh::V_FWD_NEW ||
                 (s.run.code(1, second) != ngh::V_FWD_NEW && s.run.code(1, second) != ngh::V_FWD_HIT);
    }
    checks.check(wrong == 0, "visible-window", "%d of 48 offsets with a wrong verdict", wrong);
    checks.check(s.b.top->flows_in_use == 48, "visible-window", "%u flows for 48 keys", s.b.top->flows_in_use);
    s.end("visible-window");
}

// counterexample 14: the lane of an attached frame is reset before the frame ends; the entry is
// abandoned, nothing reaches the new epoch, and a later first frame opens a new entry
void case_epoch_attached(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowKey flow = tcp_flow(s.b);
    Message syn = s.run.lookup(0, flow, ngh::TCP_SYN, 30);
    s.b.lane_reset(0);
    s.b.run(1500);
    checks.check(s.run.code(0, syn) == -1 && s.b.top->flows_in_use == 0, "epoch-attached",
                 "old epoch's frame got %d, %u flows", s.run.code(0, syn), s.b.top->flows_in_use);
    Message again = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
    s.run.end(0, again, true, 1500);
    checks.check(s.run.code(0, again) == ngh::V_FWD_NEW && s.b.top->flows_in_use == 1, "epoch-attached",
                 "first frame after the reset got %d, %u flows", s.run.code(0, again), s.b.top->flows_in_use);
    s.end("epoch-attached");
}

// counterexample 15 and review row 34: an sram_clk reset while a classified insert waits for its
// grant behind full lanes; the frame gets V_DROP_RST and a first frame sent as the engine runs again
// takes its own entry and verdict
void case_takeover_insert(uint64_t seed)
{
    for (int offset = 0; offset < 40; offset += 4) {
        Setup s(seed + uint64_t(offset));
        if (!s.begin())
            return;
        Traffic traffic;
        for (int lane = 2; lane < ngh::PORTS; lane++)
            for (int k = 0; k < 40; k++)
                traffic.offer(s.b, lane);
        ngh::FlowKey flow = tcp_flow(s.b);
        Message syn = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
        s.run.end(0, syn, true, s.b.classifier.latency_min + offset);
        ride_takeover(s.b);
        for (int lane = 2; lane < ngh::PORTS; lane++)
            for (uint8_t tag : traffic.open[lane]) {
                Message end;
                end.lookup = false;
                end.epoch = s.b.epoch[lane];
                end.tag = tag;
                end.side = 1;
                s.b.send(lane, end);
            }
        ngh::FlowKey fresh = tcp_flow(s.b);
        Message first = s.run.lookup(1, fresh, ngh::TCP_SYN, 0);
        s.run.end(1, first, true, 1500);
        int old_code = s.run.code(0, syn);
        checks.check((old_code == ngh::V_DROP_RST || old_code == ngh::V_FWD_NEW) &&
                         s.run.code(1, first) == ngh::V_FWD_NEW,
                     "takeover-insert", "offset %d: waiting frame %d, new flow %d", offset, old_code,
                     s.run.code(1, first));
        s.end("takeover-insert");
    }
}

// A flush while a new flow waits for its classification answers the waiting frame with V_DROP_RST, as
// a takeover does, and leaves sram_reset_active low. A slow classifier keeps the entry pending at every
// offset, a fast one lets the flush meet the classification and the insert.
void case_flush_pending(uint64_t seed)
{
    for (int offset = 0; offset < 48; offset += 6) {
        bool slow = offset % 12 == 0;
        Setup s(seed + uint64_t(offset));
        s.b.classifier.latency_min = s.b.classifier.latency_max = slow ? 600 : 20;
        if (!s.begin())
            return;
        uint64_t reset_drops = 0;
        bool active_seen = false;
        auto after = s.b.after_edge;
        s.b.after_edge = [&] {
            after();
            reset_drops += s.b.events() >> EVENT_RESET_DROP & 1;
            active_seen |= s.b.top->sram_reset_active;
        };

        ngh::FlowKey flow = tcp_flow(s.b);
        Message first = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
        s.run.end(0, first, true, s.b.classifier.latency_min / 2 + offset);
        s.b.flush = true;
        s.b.step();
        s.b.flush = false;
        uint64_t limit = s.b.cycle + 100000;
        while (!s.b.running() && s.b.cycle < limit)
            s.b.step();
        int code = s.run.code(0, first);

        ngh::FlowKey fresh = tcp_flow(s.b);
        Message next = s.run.lookup(0, fresh, ngh::TCP_SYN, 0);
        s.run.end(0, next, true, 1500);
        checks.check(slow ? code == ngh::V_DROP_RST && reset_drops == 1
                          : (code == ngh::V_DROP_RST && reset_drops == 1) || (code == ngh::V_FWD_NEW && reset_drops == 0),
                     "flush-pending", "offset %d, classifier %s: waiting frame %d, %llu reset drops", offset,
                     slow ? "slow" : "fast", code, (unsigned long long)reset_drops);
        checks.check(s.run.code(0, next) == ngh::V_FWD_NEW, "flush-pending", "offset %d: new flow after the flush %d",
                     offset, s.run.code(0, next));
        checks.check(!active_seen, "flush-pending", "offset %d: sram_reset_active during a flush", offset);
        s.end("flush-pending");
    }
}

// review row 36: hits on a few flows from every lane while the SRAM takes commands irregularly, so
// that write groups are flushed in cycles of both parities while the slots are looked up
void case_write_groups(uint64_t seed)
{
    Setup s(seed);
    s.b.sram.command_ready = 0.5;
    s.b.sram.latency_min = 8;
    s.b.sram.latency_max = 40;
    if (!s.begin())
        return;
    std::array<std::vector<ngh::FlowKey>, ngh::PAIRS> flows;
    for (int pair = 0; pair < ngh::PAIRS; pair++)
        for (int f = 0; f < 2; f++) {
            flows[pair].push_back(tcp_flow(s.b, pair));
            s.place(established(flows[pair].back()));
        }
    std::array<std::deque<Message>, ngh::PORTS> open;
    for (int i = 0; i < 20000; i++) {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            if (s.b.queued(lane) > 8 || s.b.uniform() > 0.08)
                continue;
            if (!open[lane].empty()) {
                Message end = open[lane].front();
                open[lane].pop_front();
                end.lookup = false;
                end.side = 1;
                s.b.send(lane, end);
            } else {
                Message message;
                message.epoch = s.b.epoch[lane];
                message.tag = s.run.tag[lane]++ & 0x7f;
                message.side = uint8_t(lane & 1);
                message.tcp_flags = ngh::TCP_ACK;
                message.key = flows[lane / 2][s.b.between(0, 1)].pack();
                s.b.send(lane, message);
                open[lane].push_back(message);
            }
        }
        s.b.step();
    }
    for (int lane = 0; lane < ngh::PORTS; lane++)
        for (Message end : open[lane]) {
            end.lookup = false;
            end.side = 1;
            s.b.send(lane, end);
        }
    s.b.run(2000);
    checks.check(s.board->codes[ngh::V_FWD_HIT] == s.board->verdicts && s.board->verdicts > 1000, "write-groups",
                 "%llu hits of %llu verdicts", (unsigned long long)s.board->codes[ngh::V_FWD_HIT],
                 (unsigned long long)s.board->verdicts);
    s.end("write-groups");
}

// review rows 37 and 39: a list of 30 frames of a new flow on lane 0, attached while the classifier is
// held, is released while lane 0 also
// looks up an established flow with a state event and misses an absent flow (V_DROP_NOSTATE), at
// each offset around the walk
void case_walk_lane(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    for (int offset = 0; offset < 48; offset += 4) {
        ngh::FlowKey held = tcp_flow(s.b);
        ngh::FlowRecord record = established(held, 1);
        record.state.tcp_state = ngh::ST_NEW;
        s.place(record);
        ngh::FlowKey flow = tcp_flow(s.b);
        std::vector<Message> list;
        s.b.classifier.hold = true;
        for (int k = 0; k < 30; k++)
            list.push_back(s.run.frame(0, flow, ngh::TCP_SYN));
        s.run.sent(40);
        s.b.classifier.hold = false;
        s.b.run(uint64_t(offset));
        Message event = s.run.frame(0, held, ngh::TCP_ACK);
        Message absent = s.run.frame(0, tcp_flow(s.b), ngh::TCP_ACK);
        Message handed = s.run.frame(0, flow, ngh::TCP_SYN, true, 800);
        int released = 0;
        for (auto& message : list)
            released += s.run.code(0, message) == ngh::V_FWD_NEW;
        checks.check(released == 30 && s.run.code(0, event) == ngh::V_FWD_HIT &&
                         s.run.code(0, absent) == ngh::V_DROP_NOSTATE,
                     "walk-lane", "offset %d: %d of 30 released, state event %d, absent flow %d", offset, released,
                     s.run.code(0, event), s.run.code(0, absent));
        ngh::FlowRecord now;
        checks.check(s.board->model.find(held, now) && now.state.tcp_state == ngh::ST_EST, "walk-lane",
                     "offset %d: the answerer's ACK left state %d", offset, int(now.state.tcp_state));
    }
    s.end("walk-lane");
}

// review row 40: a first frame of a flow at each offset around its entry's release, for the release
// kinds insert, abandon, unestablished cap and denied classification
void case_release_kinds(uint64_t seed)
{
    const char* kinds[] = {"insert", "abandon", "cap", "deny"};
    for (int kind = 0; kind < 4; kind++) {
        Setup s(seed + uint64_t(kind), kind == 3 ? 0x2 : ~0ull);
        if (kind == 2)
            s.b.config.unest_cap = 0;
        if (!s.begin())
            return;
        int lane = kind == 3 ? 1 : 0;
        for (int offset = -8; offset <= 8; offset++) {
            ngh::FlowKey flow = tcp_flow(s.b);
            Message first = s.run.lookup(lane, flow, ngh::TCP_SYN, 0);
            s.run.end(lane, first, kind != 1, s.b.classifier.latency_min + 10 + offset);
            Message second = s.run.lookup(lane ^ 1, flow, ngh::TCP_SYN, 0);
            s.run.end(lane ^ 1, second, true, 800);
            checks.check(s.run.code(lane, first) >= 0 && s.run.code(lane ^ 1, second) >= 0, "release-kinds",
                         "%s, offset %d: verdicts %d and %d", kinds[kind], offset, s.run.code(lane, first),
                         s.run.code(lane ^ 1, second));

            // the good second frame either keeps the entry alive or opens a new one after the abandon
            if (kind == 1)
                checks.check(s.run.code(lane ^ 1, second) == ngh::V_FWD_NEW, "abandon-good",
                             "offset %d: the good second frame got %d", offset, s.run.code(lane ^ 1, second));
        }
        s.end("release-kinds");
    }
}

// review row 42: short lists released right behind a long walk, so that close jobs queue up; the lists
// are built while the classifier is held
void case_close_queue(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowKey flow = tcp_flow(s.b);
    std::vector<Message> list;
    s.b.classifier.hold = true;
    for (int k = 0; k < 30; k++)
        list.push_back(s.run.frame(k % 2, flow, ngh::TCP_SYN));
    std::vector<std::pair<int, Message>> shorts;
    for (int k = 0; k < 6; k++) {
        int lane = 2 + k % 6;
        shorts.emplace_back(lane, s.run.frame(lane, tcp_flow(s.b, lane / 2), ngh::TCP_SYN));
    }
    s.run.sent(40);
    s.b.classifier.hold = false;
    s.b.run(3000);
    int answered = 0;
    for (size_t k = 0; k < list.size(); k++)
        answered += s.run.code(int(k % 2), list[k]) == ngh::V_FWD_NEW;
    for (auto& [lane, message] : shorts)
        answered += s.run.code(lane, message) == ngh::V_FWD_NEW;
    checks.check(answered == 36 && s.b.top->flows_in_use == 7, "close-queue", "%d of 36 frames V_FWD_NEW, %u flows",
                 answered, s.b.top->flows_in_use);
    s.end("close-queue");
}

// attachments full: eight lanes attach frames to one new flow each while the classifier holds them,
// so misses decided with all 64 attachments in use get V_DROP_CAP
void case_attach_full(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    s.b.classifier.hold = true;
    std::array<std::vector<Message>, ngh::PORTS> sent;
    std::array<ngh::FlowKey, ngh::PORTS> flows;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        flows[lane] = tcp_flow(s.b, lane / 2);
    for (int round = 0; round < 10; round++)
        for (int lane = 0; lane < ngh::PORTS; lane++)
            sent[lane].push_back(s.run.frame(lane, flows[lane], ngh::TCP_SYN));
    s.run.sent(500);
    s.b.classifier.hold = false;
    s.b.run(4000);
    int capped = 0, released = 0;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        for (auto& message : sent[lane]) {
            capped += s.run.code(lane, message) == ngh::V_DROP_CAP;
            released += s.run.code(lane, message) == ngh::V_FWD_NEW;
        }
    checks.check(capped == 16 && released == 64 && s.b.top->flows_in_use == 8, "attach-full",
                 "%d capped, %d released, %u flows", capped, released, s.b.top->flows_in_use);
    s.end("attach-full");
}

// a lane lookup sent 0 to 23 cycles before sram_lost gets exactly one verdict, V_DROP_RST while it is
// still undecided
void case_takeover_window(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    std::vector<Message> lookups;
    // the five flits and the head take the first cycles, so the offsets from the send cover picks
    // from before the stop to the last cycles of the pipe
    for (int offset = 0; offset < 24; offset++) {
        Message lookup = s.run.lookup(0, tcp_flow(s.b), ngh::TCP_SYN, uint64_t(offset));
        ride_takeover(s.b, 30);
        s.run.end(0, lookup, true, 400);
        lookups.push_back(lookup);
    }
    s.b.run(2000);
    int answered = 0, reset = 0;
    for (auto& lookup : lookups) {
        answered += s.run.code(0, lookup) >= 0;
        reset += s.run.code(0, lookup) == ngh::V_DROP_RST;
    }
    checks.check(answered == 24 && reset > 0, "takeover-win", "%d of 24 lookups answered, %d with V_DROP_RST",
                 answered, reset);
    s.end("takeover-win");
}

// counterexample 20: a frame from the other side of a deny record whose insert still holds its lock
// for the walk of 30 frames attached while the classifier was held
// opens a replacing entry, which waits for the lock and takes its port's only share, so a first frame
// of another flow from that port right behind it gets V_DROP_CAP
// Entries 6, 7 and 0 become ready a few cycles apart, so entry 6 is inserted while the other two wait.
// Every take sends the end status of the next lower entry, so an entry lower than 7 and newer than it
// is ready whenever maintenance takes one. The inserts must follow the order in which the entries
// became ready.
void case_offer_order(uint64_t seed)
{
    Setup s(seed);
    s.b.sram.latency_min = s.b.sram.latency_max = 30;
    if (!s.begin())
        return;
    std::vector<int> risen, taken;
    std::vector<uint64_t> risen_cycle, taken_cycle;
    uint64_t ready_before = 0;
    auto observe = s.b.after_edge;
    s.b.after_edge = [&] {
        observe();
        auto* r = s.b.root();
        uint64_t ready = r->flow_engine_pipe__DOT__new_flow__DOT__ready;
        for (int id = 0; id < 64; id++)
            if ((ready >> id & 1) && !(ready_before >> id & 1)) {
                risen.push_back(id);
                risen_cycle.push_back(s.b.cycle);
            }
        ready_before = ready;
        if (r->flow_engine_pipe__DOT__new_flow__DOT__offer_taken) {
            taken.push_back(__builtin_ctzll(r->flow_engine_pipe__DOT__new_flow__DOT__offer_one_hot));
            taken_cycle.push_back(s.b.cycle);
        }
    };
    auto wait_for = [&](const std::function<bool()>& done) {
        for (int i = 0; i < 5000 && !done(); i++)
            s.b.step();
    };

    // entries 0 to 7, one on each lane, classified with no frame ended
    std::array<Message, ngh::PORTS> first;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        first[lane] = s.run.lookup(lane, tcp_flow(s.b, lane / 2), ngh::TCP_SYN, 60);
    s.b.run(200);

    s.run.end(6, first[6], true, 6);
    s.run.end(7, first[7], true, 2);
    s.run.end(0, first[0], true, 0);
    for (int lane = 1; lane < 6; lane++) {
        wait_for([&] { return taken.size() >= size_t(lane); });
        s.run.end(lane, first[lane], true, 0);
    }
    s.run.sent(3000);

    auto list = [](const std::vector<int>& entries) {
        std::string text;
        for (int id : entries)
            text += (text.empty() ? "" : " ") + std::to_string(id);
        return text;
    };
    int forwarded = 0;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        forwarded += s.run.code(lane, first[lane]) == ngh::V_FWD_NEW;
    std::string when;
    for (size_t k = 0; k < risen.size() && k < taken_cycle.size(); k++)
        when += " " + std::to_string(risen_cycle[k] - risen_cycle[0]) + "/" + std::to_string(taken_cycle[k] - risen_cycle[0]);
    std::printf("offer-order: ready %s, taken %s, cycles of each ready and take after the first ready%s\n",
                list(risen).c_str(), list(taken).c_str(), when.c_str());
    checks.check(risen.size() == 8 && taken == risen && forwarded == 8, "offer-order",
                 "entries ready in the order %s, taken in the order %s, %d of 8 frames V_FWD_NEW", list(risen).c_str(),
                 list(taken).c_str(), forwarded);
    s.end("offer-order");
}

void case_replace_waits(uint64_t seed)
{
    Setup s(seed, 0x2);
    s.b.config.pending_share = 1;
    if (!s.begin())
        return;
    int replaced = 0, wrong = 0;
    for (int offset = 0; offset < 400; offset += 16) {
        ngh::FlowKey flow = tcp_flow(s.b);
        s.b.classifier.hold = true;
        for (int k = 0; k < 30; k++)
            s.run.frame(1, flow, ngh::TCP_SYN);
        s.run.sent(40);
        s.b.classifier.hold = false;
        s.b.run(s.b.classifier.latency_min + offset);
        Message replace = s.run.frame(0, flow, ngh::TCP_SYN);
        ngh::FlowKey other = tcp_flow(s.b);
        Message refused = s.run.frame(0, other, ngh::TCP_SYN, true, 1500);
        int code = s.run.code(0, replace), other_code = s.run.code(0, refused);
        replaced += code == ngh::V_FWD_NEW;
        wrong += !(code == ngh::V_FWD_NEW && other_code == ngh::V_DROP_CAP) &&
                 !(code == ngh::V_DROP_DENY && other_code == ngh::V_FWD_NEW);
    }
    checks.check(replaced > 0 && wrong == 0, "replace-waits", "%d offsets replaced the record, %d wrong pairs",
                 replaced, wrong);
    s.end("replace-waits");
}


// counterexample 9: lookups of a new flow from both ports while its record write still waits in the
// SRAM write queue; they are answered from the in-flight entry, and no read of the slot passes the write
void case_queued_write(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    int early_reads = 0;
    ngh::PackedKey wanted;
    ngh::HashResult place;
    s.b.before_edge = [&] {
        if (!(s.b.top->sram_cmd_valid && s.b.top->sram_cmd_ready))
            return;
        const uint32_t* command = s.b.top->sram_cmd.data();
        uint32_t slot = uint32_t(get_bits(command, 144, 16));
        if (get_bits(command, 164, 1) || (slot >> 2 != place.i1 && slot >> 2 != place.i2))
            return;
        auto stored = s.b.sram.memory.find(slot);
        early_reads += stored == s.b.sram.memory.end() ||
                       !(ngh::FlowRecord::from_words(stored->second).key.pack() == wanted);
    };
    for (int round = 0; round < 6; round++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        wanted = flow.pack();
        place = hash.hash(wanted);
        Message syn = s.run.lookup(0, flow, ngh::TCP_SYN, 0);
        s.run.end(0, syn, true, 0);
        uint64_t limit = s.b.cycle + 2000;
        while (!(s.b.order_valid && s.b.order.kind == ORDER_VISIBLE) && s.b.cycle < limit)
            s.b.step();
        s.b.sram.command_ready = 0.0;
        Message first = s.run.lookup(0, flow, ngh::TCP_ACK, 0);
        Message second = s.run.lookup(1, flow, ngh::TCP_SYN | ngh::TCP_ACK, 200 + 40 * round);
        s.b.sram.command_ready = 1.0;
        s.run.end(0, first, true, 0);
        s.run.end(1, second, true, 600);
        Message later = s.run.lookup(0, flow, ngh::TCP_ACK, 0);
        s.run.end(0, later, true, 400);
        // the first lookups may still meet the insert's lock and be handed over
        auto forwarded = [](int code) { return code == ngh::V_FWD_HIT || code == ngh::V_FWD_NEW; };
        checks.check(forwarded(s.run.code(0, first)) && forwarded(s.run.code(1, second)) &&
                         s.run.code(0, later) == ngh::V_FWD_HIT,
                     "queued-write", "round %d: verdicts %d, %d, %d", round, s.run.code(0, first),
                     s.run.code(1, second), s.run.code(0, later));
    }
    checks.check(early_reads == 0, "queued-write", "%d reads of a new flow's slot before its record was written",
                 early_reads);
    s.end("queued-write");
}

// counterexample 4: an established flow ages out while an RST of it arrives around the age check,
// then the flow is opened again from the other side; it is exported once and the new flow stays
void case_rst_age(uint64_t seed)
{
    for (int offset = 0; offset < 40; offset += 5) {
        Setup s(seed + uint64_t(offset));
        s.b.config.timeout_est = 2;
        s.b.config.timeout_tcp = 2;
        if (!s.begin())
            return;
        ngh::FlowKey flow = tcp_flow(s.b);
        Message syn = s.run.lookup(0, flow, ngh::TCP_SYN);
        s.run.end(0, syn, true);
        Message answer = s.run.lookup(1, flow, ngh::TCP_SYN | ngh::TCP_ACK);
        s.run.end(1, answer, true, 600);
        s.b.now = 6;
        s.b.tick = true;
        s.b.step();
        s.b.tick = false;
        s.b.run(uint64_t(offset));
        Message reset = s.run.lookup(0, flow, ngh::TCP_RST | ngh::TCP_ACK, 0);
        s.run.end(0, reset, true, 0);
        auto* r = s.b.root();
        for (int i = 0; i < 400000 && (r->flow_engine_pipe__DOT__sweep__DOT__busy || i < 10); i++)
            s.b.step();
        settle(s.b);
        Message reopen = s.run.lookup(1, flow, ngh::TCP_SYN, 0);
        s.run.end(1, reopen, true, 800);
        Message check = s.run.lookup(1, flow, ngh::TCP_ACK, 0);
        s.run.end(1, check, true, 400);
        ngh::FlowRecord record;
        bool found = s.board->model.find(flow, record);
        checks.check(s.b.exports == 1 && s.b.top->flows_in_use == 1 && s.run.code(1, reopen) == ngh::V_FWD_NEW &&
                         s.run.code(1, check) == ngh::V_FWD_HIT && found && record.state.opener == 1,
                     "rst-age", "offset %d: %llu exports, %u flows, reopened %d, then %d", offset,
                     (unsigned long long)s.b.exports, s.b.top->flows_in_use, s.run.code(1, reopen),
                     s.run.code(1, check));
        s.end("rst-age");
    }
}

const char* verdict_text(int code)
{
    return code < 0 ? "none" : ngh::verdict_name(uint8_t(code));
}

// An ACK of the other side meets its flow at every offset after the flow's age check reaches M1. The
// flow is inserted in bucket 0, so its age check follows the tick within a few cycles. A lookup that meets
// the age check's lock must not hit a flow that the age commit then deletes: a hit keeps the flow,
// and a miss leaves it deleted and exported once.
void case_age_lookup(uint64_t seed)
{
    int met = 0;
    for (int offset = 0; offset < 40; offset++) {
        Setup s(seed);
        s.b.config.timeout_est = 2;
        s.b.config.timeout_tcp = 2;
        if (!s.begin())
            return;
        ngh::FlowHash hash;
        ngh::FlowKey flow;
        do
            flow = tcp_flow(s.b);
        while (hash.hash(flow.pack()).i1 != 0);
        Message syn = s.run.lookup(0, flow, ngh::TCP_SYN);
        s.run.end(0, syn, true);
        Message answer = s.run.lookup(1, flow, ngh::TCP_SYN | ngh::TCP_ACK);
        s.run.end(1, answer, true, 600);

        uint64_t age_seen = 0, commit_seen = 0, lookup_seen = 0;
        auto observe = s.b.after_edge;
        s.b.after_edge = [&] {
            observe();
            if (!s.b.match_valid)
                return;
            if (s.b.match_op.kind == PO_AGE && !age_seen)
                age_seen = s.b.cycle;
            else if (s.b.match_op.kind == PO_AGE_COMMIT && !commit_seen)
                commit_seen = s.b.cycle;
            else if (s.b.match_op.kind == PO_LOOKUP && s.b.match_op.request.key == flow.pack() && !lookup_seen)
                lookup_seen = s.b.cycle;
        };
        s.b.now = 6;
        s.b.tick = true;
        s.b.step();
        s.b.tick = false;
        for (int i = 0; i < 2000 && !age_seen; i++)
            s.b.step();
        s.b.run(uint64_t(offset));

        Message ack = s.run.lookup(1, flow, ngh::TCP_ACK, 0);
        s.run.end(1, ack, true, 0);
        auto* r = s.b.root();
        for (int i = 0; i < 400000 && (r->flow_engine_pipe__DOT__sweep__DOT__busy || i < 10); i++)
            s.b.step();
        settle(s.b);

        int code = s.run.code(1, ack);
        bool kept = s.b.top->flows_in_use == 1 && s.b.exports == 0;
        bool deleted = s.b.top->flows_in_use == 0 && s.b.exports == 1;
        checks.check(age_seen && (code == ngh::V_FWD_HIT ? kept : code == ngh::V_DROP_NOSTATE && deleted), "age-lookup",
                     "offset %d: ACK %s, %u flows, %llu exports", offset, verdict_text(code), s.b.top->flows_in_use,
                     (unsigned long long)s.b.exports);
        std::printf("age-lookup: offset %d, ACK %s at M1 %lld cycles after the age check and %lld before its commit, "
                    "%u flows, %llu exports\n", offset, verdict_text(code), (long long)(lookup_seen - age_seen),
                    (long long)(commit_seen - lookup_seen), s.b.top->flows_in_use, (unsigned long long)s.b.exports);
        if (lookup_seen && commit_seen > lookup_seen)
            met++;
        s.end("age-lookup");
    }
    checks.check(met > 0, "age-lookup", "no ACK reached M1 between the age check and its commit");
}

// A lane's newer lookup behind its older RST of the same flow, whose delete waits behind the
// other side's hold, once picked right behind the RST and once after the RST's end status. The newer
// frame must go round until the RST has deleted the flow, and then miss.
void case_rst_newer(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    for (int ended = 0; ended < 2; ended++) {
        ngh::FlowKey flow = tcp_flow(s.b);
        Message syn = s.run.lookup(0, flow, ngh::TCP_SYN);
        s.run.end(0, syn, true, 600);
        Message answer = s.run.lookup(1, flow, ngh::TCP_SYN | ngh::TCP_ACK, 200);
        Message reset = s.run.lookup(0, flow, ngh::TCP_RST | ngh::TCP_ACK, ended ? 200 : 0);
        s.run.end(0, reset, true, ended ? 100 : 0);
        Message later = s.run.lookup(0, flow, ngh::TCP_ACK, 300);
        int early = s.run.code(0, later);
        s.run.end(1, answer, true, 600);
        s.run.end(0, later, true, 400);
        checks.check(early == -1 && s.run.code(0, reset) == ngh::V_FWD_HIT &&
                         s.run.code(0, later) == ngh::V_DROP_NOSTATE && s.b.top->flows_in_use == 0,
                     "rst-newer", "%s: RST %s, newer frame %s (%s before the hold ended), %u flows",
                     ended ? "newer frame after the RST's end" : "newer frame right behind the RST",
                     verdict_text(s.run.code(0, reset)), verdict_text(s.run.code(0, later)), verdict_text(early),
                     s.b.top->flows_in_use);
    }
    s.end("rst-newer");
}

// A lane's older lookup goes round after two false positives while its newer lookup hits another
// flow with a state event. The newer change must not hold that flow while the older lookup is
// undecided, so the other side's RST deletes the flow at its end status and a frame after it misses.
void case_hold_newer(uint64_t seed)
{
    Setup s(seed);
    s.b.sram.latency_min = s.b.sram.latency_max = 30;
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    std::vector<ngh::PackedKey> group = colliding_keys(hash, s.b.random, 0, ngh::PROTO_TCP, 3);
    ngh::PackedKey slow;
    int last = -1;
    for (const ngh::PackedKey& key : group) {
        uint32_t slot = s.place(established(ngh::FlowKey::unpack(key)));
        int order = int(slot & 3) + (slot >> 2 == hash.hash(key).i1 ? 0 : 4);
        if (order > last) {
            last = order;
            slow = key;
        }
    }
    ngh::FlowKey other = tcp_flow(s.b);
    Message syn = s.run.lookup(0, other, ngh::TCP_SYN);
    s.run.end(0, syn, true, 600);
    uint64_t false_positives = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        false_positives += s.b.events() >> EVENT_FALSE_POSITIVE & 1;
    };

    Message older = s.run.lookup(1, ngh::FlowKey::unpack(slow), ngh::TCP_ACK, 0);
    s.run.end(1, older, true, 0);
    Message newer = s.run.lookup(1, other, ngh::TCP_SYN | ngh::TCP_ACK, 0);
    s.run.end(1, newer, true, 60);
    Message reset = s.run.lookup(0, other, ngh::TCP_RST | ngh::TCP_ACK, 0);
    s.run.end(0, reset, true, 0);
    Message late = s.run.lookup(0, other, ngh::TCP_ACK, 0);
    s.run.end(0, late, true, 800);

    auto cycle = [&](int lane, const Message& message) {
        auto found = s.run.verdict_cycle.find({lane, message.tag});
        return found == s.run.verdict_cycle.end() ? ~0ull : (unsigned long long)found->second;
    };
    bool reached = cycle(0, late) < cycle(1, older);
    checks.check(reached && false_positives >= 2 && s.run.code(1, older) == ngh::V_FWD_HIT &&
                     s.run.code(1, newer) == ngh::V_FWD_HIT && s.run.code(0, reset) == ngh::V_FWD_HIT &&
                     s.run.code(0, late) == ngh::V_DROP_NOSTATE && s.run.code(0, syn) == ngh::V_FWD_NEW,
                 "hold-newer", "%llu false positives, last frame answered %s the older lookup, verdicts %s %s %s %s",
                 (unsigned long long)false_positives, reached ? "before" : "after", verdict_text(s.run.code(1, older)),
                 verdict_text(s.run.code(1, newer)), verdict_text(s.run.code(0, reset)), verdict_text(s.run.code(0, late)));
    s.end("hold-newer");
}

// A lane's RST waits for its delete behind the other side's hold, and the lane's next frame is of
// another, established flow. That frame is no part of the RST's flow, so its verdict must come
// within the latency budget and must not wait for the other side's end status.
void case_rst_blocks_lane(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    ngh::FlowKey flow = tcp_flow(s.b);
    ngh::FlowKey known = tcp_flow(s.b);
    s.place(established(known));
    Message syn = s.run.lookup(0, flow, ngh::TCP_SYN);
    s.run.end(0, syn, true, 600);

    // the answering side's first frame holds the slot for 600 cycles, a long frame's reception
    Message answer = s.run.lookup(1, flow, ngh::TCP_SYN | ngh::TCP_ACK, 200);
    Message reset = s.run.lookup(0, flow, ngh::TCP_RST | ngh::TCP_ACK, 10);
    s.run.end(0, reset, true, 40);
    uint64_t sent = s.b.cycle;
    Message other = s.run.lookup(0, known, ngh::TCP_ACK, 10);
    s.run.end(0, other, true, 550);
    s.run.end(1, answer, true, 600);

    auto found = s.run.verdict_cycle.find({0, other.tag});
    long long wait = found == s.run.verdict_cycle.end() ? -1ll : (long long)(found->second - sent);
    checks.check(s.run.code(0, other) == ngh::V_FWD_HIT && wait >= 0 && wait <= 60, "rst-blocks-lane",
                 "RST %s, frame of another flow %s after %lld cycles", verdict_text(s.run.code(0, reset)),
                 verdict_text(s.run.code(0, other)), wait);
    std::printf("rst-blocks-lane: RST %s, frame of another flow %s after %lld cycles\n",
                verdict_text(s.run.code(0, reset)), verdict_text(s.run.code(0, other)), wait);
    s.end("rst-blocks-lane");
}

// A lane's older lookup is a first frame that meets two false positives and then misses, while its
// newer lookup hits an established flow of its own. The newer frame is established, so its verdict
// must come within the latency budget and must not wait for the older frame's classification.
void case_miss_holds_hit(uint64_t seed)
{
    Setup s(seed);
    s.b.sram.latency_min = s.b.sram.latency_max = 30;
    s.b.classifier.latency_min = s.b.classifier.latency_max = 140;
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    uint64_t false_positives = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        false_positives += s.b.events() >> EVENT_FALSE_POSITIVE & 1;
    };

    for (int placed = 1; placed <= 2; placed++) {
        std::vector<ngh::PackedKey> group = colliding_keys(hash, s.b.random, 0, ngh::PROTO_TCP, placed + 1);
        for (int k = 0; k < placed; k++)
            s.place(established(ngh::FlowKey::unpack(group[k])));
        ngh::FlowKey known = tcp_flow(s.b);
        s.place(established(known));
        ngh::FlowKey third = tcp_flow(s.b);
        s.place(established(third));
        false_positives = 0;

        // 64-byte frames back to back, 50 cycles apart
        uint64_t older_sent = s.b.cycle;
        Message older = s.run.lookup(0, ngh::FlowKey::unpack(group[placed]), ngh::TCP_SYN, 10);
        s.run.end(0, older, true, 40);
        uint64_t newer_sent = s.b.cycle;
        Message newer = s.run.lookup(0, known, ngh::TCP_ACK, 10);
        s.run.end(0, newer, true, 40);
        uint64_t third_sent = s.b.cycle;
        Message next = s.run.lookup(0, third, ngh::TCP_ACK, 10);
        s.run.end(0, next, true, 3000);

        auto cycle = [&](const Message& message) {
            auto found = s.run.verdict_cycle.find({0, message.tag});
            return found == s.run.verdict_cycle.end() ? -1ll : (long long)found->second;
        };
        long long newer_wait = cycle(newer) < 0 ? -1 : cycle(newer) - (long long)newer_sent;
        long long older_wait = cycle(older) < 0 ? -1 : cycle(older) - (long long)older_sent;
        long long third_wait = cycle(next) < 0 ? -1 : cycle(next) - (long long)third_sent;
        checks.check(false_positives >= uint64_t(placed) && s.run.code(0, older) == ngh::V_FWD_NEW &&
                         s.run.code(0, newer) == ngh::V_FWD_HIT && s.run.code(0, next) == ngh::V_FWD_HIT &&
                         newer_wait >= 0 && newer_wait <= 60 && third_wait >= 0 && third_wait <= 60,
                     "miss-holds-hit",
                     "%llu false positives, older %s after %lld cycles, newer %s after %lld, the next frame %s after %lld",
                     (unsigned long long)false_positives, verdict_text(s.run.code(0, older)), older_wait,
                     verdict_text(s.run.code(0, newer)), newer_wait, verdict_text(s.run.code(0, next)), third_wait);
        std::printf("miss-holds-hit: %llu false positives, older %s after %lld cycles, newer %s after %lld, next %s after %lld\n",
                    (unsigned long long)false_positives, verdict_text(s.run.code(0, older)), older_wait,
                    verdict_text(s.run.code(0, newer)), newer_wait, verdict_text(s.run.code(0, next)), third_wait);
    }
    s.end("miss-holds-hit");
}

// A first frame of a new flow shares bucket_1 and fp with established flows, so its lookup meets
// their records as false positives. The lane's next frame is of the flow at position 0, and three
// frames of other established flows follow at 64-byte line rate. Every established frame's verdict
// must come within LATENCY_LIMIT (126 cycles) of its lookup, which the lane sends before the last byte.
void case_collide_holds_lane(uint64_t seed)
{
    constexpr long long latency_limit = 126;
    Setup s(seed);
    s.b.classifier.latency_min = s.b.classifier.latency_max = 140;
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    uint64_t false_positives = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        false_positives += s.b.events() >> EVENT_FALSE_POSITIVE & 1;
    };

    for (int latency : {30, 46})
        for (int placed = 1; placed <= 2; placed++)
            for (uint64_t gap = 50; gap <= 60; gap += 10) {
                s.b.sram.latency_min = s.b.sram.latency_max = latency;
                std::vector<ngh::PackedKey> group =
                    colliding_keys(hash, s.b.random, 0, ngh::PROTO_TCP, size_t(placed + 1));
                ngh::FlowKey known = ngh::FlowKey::unpack(group[0]);
                ngh::FlowKey fresh = ngh::FlowKey::unpack(group[size_t(placed)]);
                for (int k = 0; k < placed; k++)
                    s.place(established(ngh::FlowKey::unpack(group[size_t(k)])));
                std::vector<ngh::FlowKey> others;
                for (int k = 0; k < 3; k++) {
                    others.push_back(tcp_flow(s.b));
                    s.place(established(others.back()));
                }
                false_positives = 0;

                uint64_t older_sent = s.b.cycle;
                Message older = s.run.lookup(0, fresh, ngh::TCP_SYN, 10);
                s.run.end(0, older, true, gap - 10);
                std::vector<std::pair<Message, uint64_t>> sent;
                sent.push_back({s.run.lookup(0, known, ngh::TCP_ACK, 10), s.b.cycle - 10});
                s.run.end(0, sent.back().first, true, 40);
                for (const ngh::FlowKey& other : others) {
                    sent.push_back({s.run.lookup(0, other, ngh::TCP_ACK, 10), s.b.cycle - 10});
                    s.run.end(0, sent.back().first, true, 40);
                }
                s.b.run(3000);

                auto wait = [&](const Message& message, uint64_t from) {
                    auto found = s.run.verdict_cycle.find({0, message.tag});
                    return found == s.run.verdict_cycle.end() ? -1ll : (long long)(found->second - from);
                };
                bool quick = s.run.code(0, older) == ngh::V_FWD_NEW;
                std::string text;
                for (auto& [message, from] : sent) {
                    long long cycles = wait(message, from);
                    quick = quick && s.run.code(0, message) == ngh::V_FWD_HIT && cycles >= 0 && cycles <= latency_limit;
                    text += std::string(" ") + verdict_text(s.run.code(0, message)) + " after " + std::to_string(cycles);
                }
                std::printf("collide-holds-lane: SRAM latency %d, %d placed, gap %llu, %llu false positives, older %s "
                            "after %lld, established:%s\n", latency, placed, (unsigned long long)gap,
                            (unsigned long long)false_positives, verdict_text(s.run.code(0, older)),
                            wait(older, older_sent), text.c_str());
                checks.check(quick, "collide-holds-lane", "SRAM latency %d, %d placed, gap %llu, older %s after %lld, "
                             "established:%s", latency, placed, (unsigned long long)gap,
                             verdict_text(s.run.code(0, older)), wait(older, older_sent), text.c_str());
            }
    s.end("collide-holds-lane");
}

// both buckets of a new flow and every bucket up to three moves away are full: the search reads the
// 170 buckets, the insert fails, the waiting frames take the classifier's verdict and nothing is written
void case_no_path(uint64_t seed)
{
    Setup s(seed);
    s.use_model = false;
    if (!s.begin())
        return;
    ngh::FlowHash hash(s.b.config.hash_seed);
    ngh::FlowKey fresh = tcp_flow(s.b);
    ngh::HashResult target = hash.hash(fresh);
    std::vector<uint32_t> level{target.i1, target.i2};
    std::set<uint32_t> filled;
    for (int depth = 0; depth <= 3; depth++) {
        std::vector<uint32_t> next;
        for (uint32_t bucket : level) {
            if (!filled.insert(bucket).second)
                continue;
            for (int position = 0; position < 4; position++) {
                ngh::FlowKey key;
                ngh::HashResult located;
                do {
                    key = tcp_flow(s.b);
                    located = hash.hash(key);
                } while (located.i1 != bucket);
                s.place(established(key), ngh::slot_index(bucket, position));
                next.push_back(located.i2);
            }
        }
        level = next;
    }
    uint64_t fails = 0, writes = s.b.filter_writes;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        fails += s.b.events() >> EVENT_INSERT_FAIL & 1;
    };
    Message first = s.run.lookup(0, fresh, ngh::TCP_SYN, 0);
    Message second = s.run.lookup(1, fresh, ngh::TCP_SYN, 0);
    s.run.end(0, first, true, 0);
    s.run.end(1, second, true, 20000);
    checks.check(s.run.code(0, first) == ngh::V_FWD_NEW && s.run.code(1, second) == ngh::V_FWD_NEW && fails == 1 &&
                     s.b.filter_writes == writes,
                 "insert-no-path", "%zu buckets full, verdicts %d and %d, %llu insert failures, %llu filter writes",
                 filled.size(), s.run.code(0, first), s.run.code(1, second), (unsigned long long)fails,
                 (unsigned long long)(s.b.filter_writes - writes));
    Message again = s.run.lookup(0, fresh, ngh::TCP_ACK, 0);
    s.run.end(0, again, true, 400);
    checks.check(s.run.code(0, again) == ngh::V_DROP_NOSTATE, "insert-no-path", "later frame got %d",
                 s.run.code(0, again));
    s.end("insert-no-path");
}

// review rows 10 and 41: port 0 opens a new flow in every frame time while ports 1 to 7 send
// established frames at line rate, and every 40th a new flow; established lookups are answered
// within the latency limit of 126 cycles and port 0 keeps to UNEST_CAP
void case_flood(uint64_t seed)
{
    Setup s(seed);
    s.b.config.unest_cap = 32;
    s.b.config.pending_share = 3;
    s.b.classifier.latency_min = 8;
    s.b.classifier.latency_max = 140;
    s.b.sram.latency_min = 12;
    s.b.sram.latency_max = 30;
    s.b.sram.command_ready = 0.9;
    if (!s.begin())
        return;
    std::array<std::vector<ngh::FlowKey>, ngh::PORTS> flows;
    for (int lane = 1; lane < ngh::PORTS; lane++)
        for (int f = 0; f < 4; f++) {
            flows[lane].push_back(tcp_flow(s.b, lane / 2));
            s.place(established(flows[lane].back()));
        }
    std::map<std::pair<int, int>, uint64_t> picked;
    uint64_t worst = 0, late = 0, established_frames = 0;
    s.board->on_verdict = [&](int lane, int tag, int code) {
        s.run.record(lane, tag, code);
        auto found = picked.find({lane, tag});
        if (found == picked.end() || code != ngh::V_FWD_HIT)
            return;
        uint64_t latency = s.b.cycle - found->second;
        worst = std::max(worst, latency);
        late += latency > 126;
        established_frames++;
        picked.erase(found);
    };
    std::array<double, ngh::PORTS> next{};
    std::array<std::deque<Message>, ngh::PORTS> open;
    std::array<uint64_t, ngh::PORTS> count{};
    for (int lane = 0; lane < ngh::PORTS; lane++)
        next[lane] = double(s.b.cycle) + lane * 6.3;
    uint64_t until = s.b.cycle + 30000;
    while (s.b.cycle < until) {
        for (int lane = 0; lane < ngh::PORTS; lane++) {
            bool flood = lane == 0 && s.b.queued(0) < 6;
            if (!flood && (lane == 0 || s.b.cycle < uint64_t(next[lane])))
                continue;
            next[lane] += FRAME_CYCLES;
            Message message;
            message.epoch = s.b.epoch[lane];
            message.tag = s.run.tag[lane]++ & 0x7f;
            message.side = uint8_t(lane & 1);
            bool fresh = lane == 0 || ++count[lane] % 40 == 0;
            message.tcp_flags = fresh ? ngh::TCP_SYN : ngh::TCP_ACK;
            message.key = fresh ? tcp_flow(s.b, lane / 2).pack() : flows[lane][count[lane] % 4].pack();
            s.b.send(lane, message);
            if (!fresh)
                picked[{lane, message.tag}] = s.b.cycle;
            message.lookup = false;
            message.side = 1;
            s.b.send(lane, message);
        }
        s.b.step();
    }
    s.b.run(20000);
    std::printf("new-flow-flood: %llu established frames, worst latency %llu cycles from the send, %llu past 126\n",
                (unsigned long long)established_frames, (unsigned long long)worst, (unsigned long long)late);
    checks.check(established_frames > 0 && late == 0, "flood-latency",
                 "%llu of %llu established lookups answered past 126 cycles, worst %llu", (unsigned long long)late,
                 (unsigned long long)established_frames, (unsigned long long)worst);
    checks.check(established_frames > 0 && s.board->model.unestablished(0) <= 32, "new-flow-flood",
                 "port 0 holds %u unestablished flows", s.board->model.unestablished(0));
    s.end("new-flow-flood");
}


// with 3 % of the slots preloaded, one tick under 20 % lane load reads every bucket once and gives one
// age check per occupied slot, in index order and with its fingerprint
void case_sweep(uint64_t seed)
{
    Bench b(seed);
    b.config.pending_share = 0;
    if (!start(b))
        return;
    std::vector<uint32_t> occupied;
    for (uint32_t slot = 0; slot < uint32_t(b.shadow.size()); slot++)
        if (b.uniform() < 0.03) {
            ngh::FlowRecord record = established(tcp_flow(b));
            b.preload(record, slot);
            occupied.push_back(slot);
        }
    Traffic traffic;
    Observer observer;
    std::vector<std::pair<uint32_t, uint32_t>> ages;   // slot, fingerprint
    uint64_t sweep_reads = 0;
    auto* r = b.root();
    b.after_edge = [&] {
        observer.look(b);
        if (b.match_valid && b.match_op.kind == PO_AGE) {
            const uint32_t* entry = r->flow_engine_pipe__DOT__maint_entry.data();
            uint32_t bucket = uint32_t(get_bits(entry, 50, 14));
            uint32_t position = uint32_t(get_bits(entry, 22, 2));
            ages.emplace_back(bucket << 2 | position, uint32_t(get_bits(entry, 24, 12)));
        }
        sweep_reads += r->flow_engine_pipe__DOT__sweep_read_grant;
    };
    for (int lane = 0; lane < ngh::PORTS; lane++)
        b.offer[lane] = 0.2;
    b.tick = true;
    b.step();
    b.tick = false;
    uint64_t begin = b.cycle;
    while ((r->flow_engine_pipe__DOT__sweep__DOT__busy || ages.size() < occupied.size()) && b.cycle - begin < 400000) {
        for (int lane = 0; lane < ngh::PORTS; lane++)
            if (b.uniform() < 0.2)
                traffic.offer(b, lane);
        b.step();
    }
    b.run(100);
    size_t in_order = 0;
    for (size_t k = 0; k < std::min(ages.size(), occupied.size()); k++)
        in_order += ages[k].first == occupied[k] && ages[k].second == b.shadow[occupied[k]];
    checks.check(ages.size() == occupied.size() && in_order == occupied.size(), "age-op",
                 "%zu age checks for %zu occupied slots, %zu in index order with their fingerprint", ages.size(),
                 occupied.size(), in_order);
    checks.check(sweep_reads == ngh::BUCKETS, "sweep", "%llu sweep reads for %d buckets",
                 (unsigned long long)sweep_reads, ngh::BUCKETS);
    std::printf("sweep: %zu age checks and %llu bucket reads under 20 %% lane load took %llu cycles\n", ages.size(),
                (unsigned long long)sweep_reads, (unsigned long long)(b.cycle - begin));
}

// two lanes with four frames attached to their own new flows, three of them ended good and the last
// still open, change their epochs 0 to 300 cycles apart; no entry, attachment or verdict of an old
// epoch is left
void case_partial_walk(uint64_t seed)
{
    Setup s(seed);
    if (!s.begin())
        return;
    for (int gap = 0; gap <= 300; gap += 30) {
        s.b.classifier.hold = true;
        std::array<ngh::FlowKey, 2> flows{tcp_flow(s.b), tcp_flow(s.b)};
        for (int k = 0; k < 4; k++)
            for (int lane = 0; lane < 2; lane++) {
                Message message = s.run.lookup(lane, flows[lane], ngh::TCP_SYN, 0);
                if (k < 3)
                    s.run.end(lane, message, true, 0);
            }
        s.run.sent(40);
        s.b.lane_reset(0);
        s.b.run(uint64_t(gap));
        s.b.lane_reset(1);
        s.b.run(200);
        s.b.classifier.hold = false;
        s.b.run(1500);
        for (int lane = 0; lane < 2; lane++) {
            Message again = s.run.lookup(lane, flows[lane], ngh::TCP_SYN, 0);
            s.run.end(lane, again, true, 800);
            checks.check(s.run.code(lane, again) == ngh::V_FWD_NEW, "partial-walk", "gap %d, lane %d: new frame got %d",
                         gap, lane, s.run.code(lane, again));
        }
    }
    s.end("partial-walk");
}


// A one-move layout: F at position 0 of bucket other, G, its twin of the same bucket pair and
// fingerprint, at position 0 of their primary bucket home, the other positions of other and every
// position of far full. A new flow of buckets other and far finds the path that moves F to home.
struct MoveLayout {
    ngh::FlowKey twin, moved, fresh;
    uint32_t home = 0, other = 0, far = 0;

    bool build(Bench& b, Layout& layout, uint8_t protocol)
    {
        home = layout.fresh_bucket();
        uint16_t fp = layout.fresh_fp();
        other = home ^ ngh::hash_g(fp);
        uint16_t fp_new = layout.fresh_fp();
        far = other ^ ngh::hash_g(fp_new);
        if (!layout.bucket_empty(other) || !layout.bucket_empty(far) || layout.buckets.count(other) ||
            layout.buckets.count(far) || far == home)
            return false;
        twin = layout.solver.solve(b.random, 0, protocol, home, fp);
        moved = layout.solver.solve(b.random, 0, protocol, home, fp);
        fresh = layout.solver.solve(b.random, 3, ngh::PROTO_TCP, other, fp_new);
        layout.place(twin, ngh::slot_index(home, 0));
        layout.place(moved, ngh::slot_index(other, 0));
        for (uint32_t p = 1; p < 4; p++)
            layout.place(layout.solver.solve(b.random, 1, ngh::PROTO_TCP, other, layout.fresh_fp()),
                         ngh::slot_index(other, p));
        layout.fill(far, 2);
        return true;
    }
};

// counterexample 6 (b) and review row 3: F's lookup reads its twin G first and goes round while the
// insert of a new flow moves F; the lookup hits F once at its new slot, and no entry is made for F
void case_moved_retry(uint64_t seed)
{
    Setup s(seed);
    s.use_model = false;
    if (!s.begin())
        return;
    Layout layout(s.b);
    auto* r = s.b.root();
    int creates = 0, runs = 0;
    uint64_t moves = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        creates += r->flow_engine_pipe__DOT__create_valid;
        moves += s.b.events() >> EVENT_MOVE & 1;
    };
    for (int offset = 0; offset <= 90; offset += 3) {
        MoveLayout built;
        if (!built.build(s.b, layout, ngh::PROTO_UDP)) {
            offset -= 3;
            continue;
        }
        runs++;
        creates = 0;
        moves = 0;
        Message syn = s.run.lookup(6, built.fresh, ngh::TCP_SYN, 0);
        s.run.end(6, syn, true, uint64_t(offset));
        Message lookup = s.run.lookup(0, built.moved, 0, 0);
        s.run.end(0, lookup, true, 6000);
        checks.check(s.run.code(0, lookup) == ngh::V_FWD_HIT && s.run.code(6, syn) == ngh::V_FWD_NEW, "moved-retry",
                     "offset %d: lookup of the moved flow got %d, new flow %d", offset, s.run.code(0, lookup),
                     s.run.code(6, syn));
        checks.check(creates == 1 && moves == 1, "moved-retry", "offset %d: %d pending entries made, %llu moves",
                     offset, creates, (unsigned long long)moves);
        checks.check(layout.where(built.moved) == int(ngh::slot_index(built.home, 1)) &&
                         layout.where(built.twin) == int(ngh::slot_index(built.home, 0)) &&
                         layout.where(built.fresh) == int(ngh::slot_index(built.other, 0)),
                     "moved-retry", "offset %d: moved flow in %d, its twin in %d, new flow in %d", offset,
                     layout.where(built.moved), layout.where(built.twin), layout.where(built.fresh));
    }
    std::printf("moved-retry: %d offsets\n", runs);
    s.end("moved-retry");
}

// counterexample 2 and review row 2: an RST deletes the flow that a new flow's insert will move, sent
// at 16 offsets around the move; one RST export, the flow gone, the new flow inserted once
void case_delete_move(uint64_t seed)
{
    Setup s(seed);
    s.use_model = false;
    s.b.sram.latency_min = s.b.sram.latency_max = 30;
    if (!s.begin())
        return;
    Layout layout(s.b);
    for (int offset = 0; offset < 48; offset += 3) {
        MoveLayout built;
        if (!built.build(s.b, layout, ngh::PROTO_TCP)) {
            offset -= 3;
            continue;
        }
        uint64_t exports = s.b.exports;
        Message syn = s.run.lookup(6, built.fresh, ngh::TCP_SYN, 0);
        s.run.end(6, syn, true, uint64_t(offset));
        Message rst = s.run.lookup(0, built.moved, ngh::TCP_RST | ngh::TCP_ACK, 0);
        s.run.end(0, rst, true, 6000);
        Message later = s.run.lookup(1, built.moved, ngh::TCP_ACK, 0);
        s.run.end(1, later, true, 400);
        checks.check(s.run.code(0, rst) == ngh::V_FWD_HIT && s.run.code(6, syn) == ngh::V_FWD_NEW &&
                         s.run.code(1, later) == ngh::V_DROP_NOSTATE,
                     "delete-races-move", "offset %d: RST frame %d, new flow %d, later frame %d", offset,
                     s.run.code(0, rst), s.run.code(6, syn), s.run.code(1, later));
        checks.check(s.b.exports == exports + 1 && layout.where(built.moved) == -1 && layout.where(built.fresh) >= 0,
                     "delete-races-move", "offset %d: %llu exports, deleted flow in %d, new flow in %d", offset,
                     (unsigned long long)(s.b.exports - exports), layout.where(built.moved),
                     layout.where(built.fresh));
    }
    s.end("delete-races-move");
}

// A flow F that the engine made at its primary bucket, with the other three positions and the
// alternate bucket of a new flow N filled, so that N's insert moves F to its own alternate bucket.
struct MovedFlow {
    ngh::FlowKey flow, fresh;
    uint32_t source = 0, destination = 0;

    bool build(Setup& s, Layout& layout, uint8_t protocol)
    {
        ngh::HashResult result;
        uint16_t fp = 0;
        uint32_t far = 0;
        for (;;) {
            flow = ngh::FlowKey::unpack(random_key(s.b, 0));
            flow.protocol = protocol;
            result = layout.hash.hash(flow);
            fp = uint16_t(s.b.between(1, 4095));
            far = result.i1 ^ ngh::hash_g(fp);
            std::set<uint32_t> buckets{result.i1, result.i2, far};
            bool unused = buckets.size() == 3;
            for (uint32_t bucket : buckets)
                unused = unused && layout.bucket_empty(bucket) && !layout.buckets.count(bucket);
            if (unused && result.fp != fp && !layout.fingerprints.count(result.fp) && !layout.fingerprints.count(fp))
                break;
        }
        layout.buckets.insert({result.i1, result.i2, far});
        layout.fingerprints.insert({result.fp, fp});
        source = ngh::slot_index(result.i1, 0);
        destination = ngh::slot_index(result.i2, 0);

        // F opens from the inside port, and a TCP flow is answered to EST
        if (protocol == ngh::PROTO_TCP) {
            s.run.frame(0, flow, ngh::TCP_SYN, true, 1500);
            s.run.frame(1, flow, ngh::TCP_SYN | ngh::TCP_ACK, true, 400);
        } else {
            s.run.frame(0, flow, 0, true, 1500);
        }
        settle(s.b);
        if (layout.where(flow) != int(source))
            return false;

        fresh = layout.solver.solve(s.b.random, 3, ngh::PROTO_TCP, result.i1, fp);
        for (uint32_t p = 1; p < 4; p++)
            layout.place(layout.solver.solve(s.b.random, 1, ngh::PROTO_TCP, result.i1, layout.fresh_fp()),
                         ngh::slot_index(result.i1, p));
        layout.fill(far, 2);
        return true;
    }
};

// A frame of F whose lookup becomes a compare job on the move's source entry shortly before the
// move commit, at every offset around it. A UDP answer from the outside port must establish F and
// refresh last_seen in the record at the destination. An RST from the inside port must delete F
// there, so that a later frame of F misses. The case fails unless an answer and an RST each reached
// M1 exactly two cycles before the move commit, so that their job was decided after the commit.
void case_moved_job(uint64_t seed)
{
    const char* name = "moved-job";
    Setup s(seed);
    s.use_model = false;
    if (!s.begin())
        return;
    Layout layout(s.b);
    auto* r = s.b.root();
    ngh::PackedKey watched{};
    uint64_t lookup_seen = 0, commit_seen = 0;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        if (!s.b.match_valid)
            return;
        if (s.b.match_op.kind == PO_MOVE_COMMIT && !commit_seen)
            commit_seen = s.b.cycle;
        else if (s.b.match_op.kind == PO_LOOKUP && !s.b.match_op.replay && s.b.match_op.request.key == watched &&
                 !lookup_seen)
            lookup_seen = s.b.cycle;
    };

    std::map<int, int> met;
    int unmoved = 0, window[2] = {};
    for (int reset = 0; reset < 2; reset++) {
        for (int offset = 60; offset < 120; offset++) {
            MovedFlow built;
            if (!built.build(s, layout, reset ? ngh::PROTO_TCP : ngh::PROTO_UDP)) {
                offset--;
                continue;
            }
            s.run.verdicts.clear();
            uint32_t unest = r->flow_engine_pipe__DOT__walks__DOT__unest_count[0] & 0xffff;
            uint64_t exports = s.b.exports;
            unsigned flows = s.b.top->flows_in_use;
            s.b.now = uint16_t((s.b.now + 3) & 0x7ff);
            watched = built.flow.pack();
            lookup_seen = commit_seen = 0;

            Message syn = s.run.lookup(6, built.fresh, ngh::TCP_SYN, 0);
            s.run.end(6, syn, true, uint64_t(offset));
            int lane = reset ? 0 : 1;
            Message frame = s.run.lookup(lane, built.flow, reset ? ngh::TCP_RST | ngh::TCP_ACK : 0, 0);
            s.run.end(lane, frame, true, 3000);
            settle(s.b);
            int distance = int(commit_seen) - int(lookup_seen);
            if (commit_seen && lookup_seen)
                met[distance]++;
            else
                unmoved++;
            window[reset] += commit_seen && lookup_seen && distance == 2;

            checks.check(s.run.code(lane, frame) == ngh::V_FWD_HIT && s.run.code(6, syn) == ngh::V_FWD_NEW, name,
                         "%s, offset %d: frame of F %s, new flow %s", reset ? "RST" : "answer", offset,
                         verdict_text(s.run.code(lane, frame)), verdict_text(s.run.code(6, syn)));
            if (!reset) {
                int found = layout.where(built.flow);
                ngh::FlowState state;
                if (found >= 0)
                    state = ngh::FlowRecord::from_words(s.b.sram.memory[uint32_t(found)]).state;
                checks.check(found == int(built.destination) && state.tcp_state == ngh::ST_EST &&
                                 state.last_seen == s.b.now,
                             name, "answer, offset %d (M1 %d cycles before the commit): F in slot %d, expected %d, "
                             "state %d, last_seen %d at now %d", offset, distance, found, int(built.destination),
                             state.tcp_state, state.last_seen, s.b.now);
                // F is counted on port 0 until it is established
                uint32_t left = r->flow_engine_pipe__DOT__walks__DOT__unest_count[0] & 0xffff;
                checks.check(left + 1 == unest && s.b.top->flows_in_use == flows + 1, name,
                             "answer, offset %d: %u unestablished flows on port 0 for %u, %u flows for %u", offset,
                             left, unest - 1, s.b.top->flows_in_use, flows + 1);
            } else {
                Message later = s.run.lookup(1, built.flow, ngh::TCP_ACK, 0);
                s.run.end(1, later, true, 400);
                checks.check(s.run.code(1, later) == ngh::V_DROP_NOSTATE && layout.where(built.flow) == -1 &&
                                 s.b.exports == exports + 1 && s.b.top->flows_in_use == flows,
                             name, "RST, offset %d (M1 %d cycles before the commit): later frame %s, F in slot %d, "
                             "%llu exports, %u flows for %u", offset, distance, verdict_text(s.run.code(1, later)),
                             layout.where(built.flow), (unsigned long long)(s.b.exports - exports),
                             s.b.top->flows_in_use, flows);
            }
        }
    }
    std::printf("%s: %d frames without a move, cycles from the frame's M1 to the move commit's:", name, unmoved);
    for (auto& [distance, count] : met)
        std::printf(" %d (%d)", distance, count);
    std::printf("\n");
    checks.check(window[0] > 0 && window[1] > 0, name,
                 "%d answers and %d RSTs reached M1 two cycles before the move commit", window[0], window[1]);
    s.end(name);
}

// inserts whose path is two or three moves long, while the lanes of each moving flow's pair look it up
// at line rate; every lookup of a moving flow hits once, a moving flow's fingerprint is in one of its
// slots in every cycle and in two for at most two cycles of a move, and the flows end where the
// reference path puts them
void case_path(uint64_t seed, int depth, const char* name)
{
    Setup s(seed);
    s.use_model = false;
    if (!s.begin())
        return;
    Layout layout(s.b);
    PathLayout built = build_path_layout(layout, depth, depth);
    if (!checks.check(built.path.depth == depth, name, "no layout with a path of %d moves", depth))
        return;
    std::vector<Resident> moving;
    for (uint32_t slot : built.path.slots)
        moving.push_back(*layout.at(slot));

    // one 64-byte frame a frame time on each lane, the most that a lane can send
    std::vector<std::pair<int, Message>> probes;
    std::array<double, ngh::PORTS> next_frame{};
    bool probing = true;
    auto offer = [&] {
        if (!probing)
            return;
        for (size_t k = 0; k < moving.size(); k++)
            for (int lane : {int(2 * k), int(2 * k + 1)})
                if (double(s.b.cycle) >= next_frame[lane] && s.run.tag[lane] < 120) {
                    next_frame[lane] = std::max(next_frame[lane], double(s.b.cycle)) + FRAME_CYCLES;
                    probes.emplace_back(lane, s.run.frame(lane, moving[k].key, ngh::TCP_ACK));
                }
    };

    std::array<uint64_t, 16> events{};
    std::vector<int> doubled(moving.size(), 0), longest(moving.size(), 0), during(moving.size(), 0);
    int unseen = 0;
    uint64_t first_write = 0, last_write = 0;
    bool inserting = false;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        for (int bit = 0; bit < 13; bit++)
            events[size_t(bit)] += s.b.events() >> bit & 1;
        if (inserting && s.b.root()->flow_engine_pipe__DOT__filter_write_valid) {
            first_write = first_write ? first_write : s.b.cycle;
            last_write = s.b.cycle;
        }
        for (size_t k = 0; k < moving.size(); k++) {
            ngh::HashResult result = layout.hash.hash(moving[k].key);
            int holding = 0;
            for (uint32_t bucket : {result.i1, result.i2})
                for (uint32_t p = 0; p < 4; p++)
                    holding += s.b.shadow[ngh::slot_index(bucket, p)] == result.fp;
            unseen += holding == 0;
            doubled[k] = holding > 1 ? doubled[k] + 1 : 0;
            longest[k] = std::max(longest[k], doubled[k]);
            if (first_write && s.b.match_valid && s.b.match_op.kind == PO_LOOKUP &&
                s.b.match_op.request.key == moving[k].key.pack())
                during[k]++;
        }
    };

    for (int i = 0; i < 100; i++) {
        offer();
        s.b.step();
    }
    inserting = true;
    Message syn = s.run.lookup(6, built.fresh, ngh::TCP_SYN, 0);
    s.run.end(6, syn, true, 0);
    for (int i = 0; i < 6000 && s.run.code(6, syn) < 0; i++) {
        offer();
        s.b.step();
    }
    inserting = false;
    for (int i = 0; i < 200; i++) {
        offer();
        s.b.step();
    }
    probing = false;
    s.b.run(1000);

    int hits = 0, unanswered = 0;
    for (auto& [lane, message] : probes) {
        hits += s.run.code(lane, message) == ngh::V_FWD_HIT;
        unanswered += s.run.code(lane, message) < 0;
    }
    checks.check(s.run.code(6, syn) == ngh::V_FWD_NEW, name, "new flow got %d", s.run.code(6, syn));
    checks.check(hits == int(probes.size()), name, "%d of %zu lookups of the moving flows hit, %d unanswered", hits,
                 probes.size(), unanswered);
    int worst = *std::max_element(longest.begin(), longest.end());
    checks.check(unseen == 0 && worst <= 2, name, "moving flows in no slot in %d cycles, in two for up to %d cycles",
                 unseen, worst);
    checks.check(events[EVENT_MOVE] == uint64_t(depth) && events[EVENT_INSERT] == 1 && events[EVENT_INSERT_FAIL] == 0,
                 name, "%llu moves, %llu inserts, %llu insert failures", (unsigned long long)events[EVENT_MOVE],
                 (unsigned long long)events[EVENT_INSERT], (unsigned long long)events[EVENT_INSERT_FAIL]);
    int misplaced = 0;
    for (size_t k = 0; k < moving.size(); k++) {
        uint32_t expect = k + 1 < moving.size() ? built.path.slots[k + 1] : built.path.free_slot;
        misplaced += layout.where(moving[k].key) != int(expect);
    }
    misplaced += layout.where(built.fresh) != int(built.path.slots[0]);
    int quiet = 0;
    for (int count : during)
        quiet += count == 0;
    checks.check(misplaced == 0, name, "%d flows not where the path puts them", misplaced);
    checks.check(quiet == 0, name, "%d moving flows not looked up during the insert's fingerprint writes", quiet);
    std::printf("%s: %zu lookups of the moving flows, port B writes from cycle %llu to %llu\n", name, probes.size(),
                (unsigned long long)first_write, (unsigned long long)last_write);
    s.end(name);
}

// the move's destination is filled through the backdoor when the search ends; the move's re-check
// finds it filled, the insert searches again and moves the entry to the next position
void case_move_destination(uint64_t seed)
{
    const char* name = "move-dest-filled";
    Setup s(seed);
    s.use_model = false;
    if (!s.begin())
        return;
    Layout layout(s.b);
    PathLayout built = build_path_layout(layout, 1, 1);
    if (!checks.check(built.path.depth == 1, name, "no layout with a one-move path"))
        return;
    const Resident mover = *layout.at(built.path.slots[0]);
    uint32_t destination = built.path.free_slot;
    ngh::FlowKey intruder = layout.solver.solve(s.b.random, 1, ngh::PROTO_TCP, destination >> 2, layout.fresh_fp());
    auto* r = s.b.root();
    int searches = 0;
    uint64_t moves = 0;
    bool placed = false;
    auto after = s.b.after_edge;
    s.b.after_edge = [&] {
        after();
        searches += r->flow_engine_pipe__DOT__search_start;
        moves += s.b.events() >> EVENT_MOVE & 1;
        if (r->flow_engine_pipe__DOT__search_done && !placed) {
            layout.place(intruder, destination);
            placed = true;
        }
    };
    Message syn = s.run.lookup(6, built.fresh, ngh::TCP_SYN, 0);
    s.run.end(6, syn, true, 3000);
    Message probe_mover = s.run.lookup(0, mover.key, ngh::TCP_ACK, 0);
    s.run.end(0, probe_mover, true, 0);
    Message probe_intruder = s.run.lookup(2, intruder, ngh::TCP_ACK, 0);
    s.run.end(2, probe_intruder, true, 600);

    uint32_t second = ngh::slot_index(destination >> 2, 1);
    checks.check(placed && searches == 2 && moves == 1 && s.run.code(6, syn) == ngh::V_FWD_NEW, name,
                 "destination filled %s, %d searches, %llu moves, new flow %d", placed ? "yes" : "no", searches,
                 (unsigned long long)moves, s.run.code(6, syn));
    checks.check(layout.where(intruder) == int(destination) && layout.where(mover.key) == int(second) &&
                     layout.where(built.fresh) == int(mover.slot),
                 name, "filled flow in %d (expected %05x), moved flow in %d (expected %05x), new flow in %d",
                 layout.where(intruder), destination, layout.where(mover.key), second, layout.where(built.fresh));
    checks.check(s.run.code(0, probe_mover) == ngh::V_FWD_HIT && s.run.code(2, probe_intruder) == ngh::V_FWD_HIT, name,
                 "lookups after the insert: moved flow %d, filled flow %d", s.run.code(0, probe_mover),
                 s.run.code(2, probe_intruder));
    s.end(name);
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = std::getenv("PIPE_SEED") ? std::strtoull(std::getenv("PIPE_SEED"), nullptr, 0) : 1;

    // PIPE_CASES, a comma-separated list of case names, runs those cases alone
    std::vector<std::pair<std::string, std::function<void()>>> cases = {
        {"reset", [&] { case_reset(seed); }},
        {"traffic", [&] { case_traffic(seed + 1, 30000, false); }},
        {"saturate", [&] { case_traffic(seed + 2, 30000, true); }},
        {"epoch", [&] { case_epoch(seed + 3); }},
        {"sweep", [&] { case_sweep(seed + 4); }},
        {"takeover", [&] { case_takeover(seed + 5, false); }},
        {"flush", [&] { case_takeover(seed + 6, true); }},
        {"lane-order", [&] { case_lane_order(seed + 15); }},
        {"hold-other-side", [&] { case_hold_other_side(seed + 30); }},
        {"epoch-hold", [&] { case_epoch_hold(seed + 12); }},
        {"deny-other-side", [&] { case_deny_other_side(seed + 31); }},
        {"two-first-frames", [&] { case_two_first_frames(seed + 32); }},
        {"handover", [&] { case_handover(seed + 33); }},
        {"share-pair", [&] { case_share_pair(seed + 34); }},
        {"visible-window", [&] { case_visible_window(seed + 37); }},
        {"epoch-attached", [&] { case_epoch_attached(seed + 38); }},
        {"takeover-insert", [&] { case_takeover_insert(seed + 39); }},
        {"flush-pending", [&] { case_flush_pending(seed + 63); }},
        {"replace-waits", [&] { case_replace_waits(seed + 40); }},
        {"offer-order", [&] { case_offer_order(seed + 62); }},
        {"write-groups", [&] { case_write_groups(seed + 41); }},
        {"walk-lane", [&] { case_walk_lane(seed + 42); }},
        {"release-kinds", [&] { case_release_kinds(seed + 43); }},
        {"close-queue", [&] { case_close_queue(seed + 44); }},
        {"attach-full", [&] { case_attach_full(seed + 45); }},
        {"takeover-win", [&] { case_takeover_window(seed + 16); }},
        {"queued-write", [&] { case_queued_write(seed + 46); }},
        {"rst-age", [&] { case_rst_age(seed + 47); }},
        {"age-lookup", [&] { case_age_lookup(seed + 50); }},
        {"rst-newer", [&] { case_rst_newer(seed + 48); }},
        {"hold-newer", [&] { case_hold_newer(seed + 49); }},
        {"miss-holds-hit", [&] { case_miss_holds_hit(seed + 50); }},
        {"rst-blocks-lane", [&] { case_rst_blocks_lane(seed + 51); }},
        {"collide-holds-lane", [&] { case_collide_holds_lane(seed + 52); }},
        {"insert-no-path", [&] { case_no_path(seed + 24); }},
        {"new-flow-flood", [&] { case_flood(seed + 27); }},
        {"partial-walk", [&] { case_partial_walk(seed + 18); }},
        {"path-two", [&] { case_path(seed + 21, 2, "path-two"); }},
        {"path-three", [&] { case_path(seed + 22, 3, "path-three"); }},
        {"move-dest-filled", [&] { case_move_destination(seed + 23); }},
        {"moved-retry", [&] { case_moved_retry(seed + 26); }},
        {"delete-races-move", [&] { case_delete_move(seed + 25); }},
        {"moved-job", [&] { case_moved_job(seed + 63); }},
        {"aging", [&] { case_aging(seed + 13); }},
        {"move", [&] { case_move(seed + 14); }},
        {"move-held", [&] { case_move_held(seed + 48); }},
        {"flows-permit", [&] { case_flows(seed + 8, 24, 60000, ~0ull, "flows-permit"); }},
        {"flows-deny", [&] { case_flows(seed + 9, 24, 60000, 0x2, "flows-deny"); }},
        {"flows-epoch", [&] { case_flows(seed + 10, 24, 60000, 0x2, "flows-epoch", 0.0002); }},
        {"flows-takeover", [&] { case_flows(seed + 11, 24, 40000, 0x2, "flows-takeover", 0.0, 15000); }},
        {"line-rate", [&] { case_line_rate(seed + 35, false, "line-rate"); }},
        {"shared-fingerprint", [&] { case_line_rate(seed + 36, true, "shared-fingerprint"); }},
        {"tenth-spare", [&] { case_line_rate(seed + 60, false, "tenth-spare", FRAME_CYCLES * 0.9); }},
        {"tenth-spare-shared", [&] { case_line_rate(seed + 61, true, "tenth-spare-shared", FRAME_CYCLES * 0.9); }},
    };
    if (std::getenv("PIPE_LIST")) {
        for (auto& [name, run] : cases)
            std::printf("%s\n", name.c_str());
        return 0;
    }
    std::string only = std::getenv("PIPE_CASES") ? std::getenv("PIPE_CASES") : "";
    int ran = 0;
    for (auto& [name, run] : cases)
        if (only.empty() || ("," + only + ",").find("," + name + ",") != std::string::npos) {
            std::printf("case %s\n", name.c_str());
            std::fflush(stdout);
            run();
            ran++;
        }
    checks.check(ran > 0, "cases", "no case named %s", only.c_str());

    // a listed check that fails is a known miss, and one that passes is reported so the list is corrected
    std::map<std::string, std::string> known;
    const char* listing = std::getenv("PIPE_KNOWN") ? std::getenv("PIPE_KNOWN") : "tb/unit/engine_pipe/known_failures.txt";
    FILE* file = std::fopen(listing, "r");
    checks.check(file != nullptr, "cases", "no known-failure list at %s", listing);
    if (file) {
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
        std::printf("check %-18s %d failures\n", name.c_str(), count);
        if (known.count(name))
            misses++;
        else
            failed += count;
    }
    for (auto& [name, count] : checks.passes)
        if (!checks.failures.count(name))
            std::printf("check %-18s passed %d times\n", name.c_str(), count);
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
