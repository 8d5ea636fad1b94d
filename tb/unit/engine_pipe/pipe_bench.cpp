#include <algorithm>
#include <cmath>

#include "pipe_bench.hpp"

namespace bench {
Checks checks;
}

namespace pipetb {

std::vector<ngh::PackedKey> colliding_keys(const ngh::FlowHash& hash, std::mt19937_64& random, int pair,
                                           uint8_t protocol, size_t count)
{
    std::map<uint32_t, std::vector<ngh::PackedKey>> seen;
    for (;;) {
        ngh::FlowKey key;
        key.pair = uint8_t(pair);
        key.protocol = protocol;
        key.inside_addr = uint32_t(random());
        key.outside_addr = uint32_t(random());
        key.inside_port = uint16_t(random());
        key.outside_port = uint16_t(random());
        ngh::PackedKey packed = key.pack();
        ngh::HashResult result = hash.hash(packed);
        auto& group = seen[result.i1 << 12 | result.fp];
        group.push_back(packed);
        if (group.size() == count)
            return group;
    }
}

Bench::Bench(uint64_t seed) : random(seed)
{
    top = new Vflow_engine_pipe;
    offer.fill(1.0);
    link_open.fill(-1);
    classifier.rules.set_zone_pair_permit(config.zone_pair_permit);
}

Bench::~Bench()
{
    if (lookups_pushed)
        std::printf("link: %llu lookups, %llu of them within 50 cycles of their lane's last lookup\n",
                    (unsigned long long)lookups_pushed, (unsigned long long)fast_lookups);
    top->final();
    delete top;
}

void Bench::drive_config()
{
    // engine_cfg_t, 220 bits, hash_seed in the top bits
    uint32_t* words = top->cfg.data();
    set_bits(words, 156, 64, config.hash_seed);
    set_bits(words, 92, 64, config.zone_pair_permit);
    for (int port = 0; port < ngh::PORTS; port++)
        set_bits(words, 68 + 3 * port, 3, config.port_zone[port]);
    set_bits(words, 52, 16, config.unest_cap);
    set_bits(words, 44, 8, config.pending_share);
    set_bits(words, 33, 11, config.timeout_unest);
    set_bits(words, 22, 11, config.timeout_est);
    set_bits(words, 11, 11, config.timeout_tcp);
    set_bits(words, 0, 11, config.timeout_closing);
}

void Bench::reset(int cycles)
{
    top->rst = 1;
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        flits[lane].clear();
        message_flits[lane].clear();
        outbox[lane].clear();
        front_taken[lane] = 0;
        link_open[lane] = -1;
    }
    sram.responses.clear();
    sram.lost = false;
    classifier.busy = false;
    classifier.responses.clear();
    for (int i = 0; i < cycles; i++)
        step();
    top->rst = 0;
}

int Bench::control() { return root()->flow_engine_pipe__DOT__control; }

bool Bench::running() { return control() == 2; }

// every unit reports idle, the lanes have nothing left to send
bool Bench::idle()
{
    auto* r = root();
    return r->flow_engine_pipe__DOT__front_unit_idle && r->flow_engine_pipe__DOT__match_idle &&
           r->flow_engine_pipe__DOT__record_idle && r->flow_engine_pipe__DOT__queues_idle &&
           r->flow_engine_pipe__DOT__new_flow_idle && r->flow_engine_pipe__DOT__walks_idle &&
           r->flow_engine_pipe__DOT__maintenance_idle && r->flow_engine_pipe__DOT__places_idle &&
           top->link_valid == 0;
}

bool Bench::wait_ready(uint64_t limit)
{
    for (uint64_t i = 0; i < limit; i++) {
        if (running())
            return true;
        step();
    }
    return running();
}

// A lane pushes a frame's end status right behind its lookup, before the lookup of its next frame, and
// its link keeps that order. A case that sends anything else fails here.
uint64_t Bench::send(int lane, const Message& message)
{
    int& open = link_open[lane];
    if (message.lookup)
        checks.check(open < 0, "link", "lane %d: lookup of tag %d sent before the end status of tag %d", lane,
                     message.tag, open);
    else
        checks.check(open == message.tag, "link", "lane %d: end status of tag %d sent, open lookup %d", lane,
                     message.tag, open);
    open = message.lookup ? message.tag : -1;

    // a lookup waits for its frame time, and every message for the one before it
    double due = double(cycle);
    if (!outbox[lane].empty())
        due = std::max(due, outbox[lane].back().first);
    if (message.lookup && line_rate) {
        due = std::max(due, frame_due[lane]);
        frame_due[lane] = due + frame_cycles;
    }
    outbox[lane].emplace_back(due, message.flits());
    return uint64_t(std::ceil(due));
}

size_t Bench::queued(int lane) const
{
    size_t count = flits[lane].size();
    for (auto& [due, words] : outbox[lane])
        count += words.size();
    return count;
}

bool Bench::lanes_empty() const
{
    for (int lane = 0; lane < ngh::PORTS; lane++)
        if (queued(lane))
            return false;
    return true;
}

// the lane reset drops the queued messages and finishes only the one started, in the old epoch
void Bench::lane_reset(int lane)
{
    epoch[lane] = (epoch[lane] + 1) & 3;
    link_open[lane] = -1;
    outbox[lane].clear();
    frame_due[lane] = std::min(frame_due[lane], pushed_due[lane] + FRAME_CYCLES);
    if (front_taken[lane] == 0) {
        flits[lane].clear();
        message_flits[lane].clear();
        return;
    }
    flits[lane].resize(message_flits[lane].front() - front_taken[lane]);
    message_flits[lane].resize(1);
}

void Bench::sram_clk_reset(int cycles)
{
    sram.lost = true;
    sram.reset_until = cycle + cycles;
    sram.responses.clear();
}

uint16_t Bench::events() { return uint16_t(top->events); }

#define NGH_BLOCK(p, b)                                                                                    \
    &r->flow_engine_pipe__DOT__filter__DOT__g_position__BRA__##p##__KET____DOT__g_bit__BRA__##b##__KET____DOT__block
#define NGH_POSITION(p)                                                                                     \
    {NGH_BLOCK(p, 0), NGH_BLOCK(p, 1), NGH_BLOCK(p, 2), NGH_BLOCK(p, 3), NGH_BLOCK(p, 4), NGH_BLOCK(p, 5),    \
     NGH_BLOCK(p, 6), NGH_BLOCK(p, 7), NGH_BLOCK(p, 8), NGH_BLOCK(p, 9), NGH_BLOCK(p, 10), NGH_BLOCK(p, 11)}

using Block = VlUnpacked<CData, 16384>;

static std::array<std::array<Block*, 12>, 4> filter_blocks(Vflow_engine_pipe___024root* r)
{
    return {{NGH_POSITION(0), NGH_POSITION(1), NGH_POSITION(2), NGH_POSITION(3)}};
}

uint16_t Bench::filter_fp(uint32_t slot)
{
    auto blocks = filter_blocks(root());
    uint16_t fp = 0;
    for (int b = 0; b < 12; b++)
        fp |= uint16_t((*blocks[slot & 3][b])[slot >> 2] & 1) << b;
    return fp;
}

void Bench::set_filter_fp(uint32_t slot, uint16_t fp)
{
    auto blocks = filter_blocks(root());
    for (int b = 0; b < 12; b++)
        (*blocks[slot & 3][b])[slot >> 2] = (fp >> b) & 1;
}

// a record and its fingerprint written through the backdoor, as an insert would leave them
void Bench::preload(const ngh::FlowRecord& record, uint32_t slot)
{
    ngh::FlowHash hash(config.hash_seed);
    uint16_t fp = hash.hash(record.key.pack()).fp;
    sram.memory[slot] = record.to_words();
    shadow[slot] = fp;
    set_filter_fp(slot, fp);
}

void Bench::drive_inputs()
{
    drive_config();
    top->tick = tick;
    top->now = now;
    top->flush = flush;
    top->export_full = export_full;

    uint16_t epochs = 0;
    for (int lane = 0; lane < ngh::PORTS; lane++)
        epochs |= uint16_t(epoch[lane] & 3) << (2 * lane);
    top->lane_epoch = epochs;

    // lanes hold a flit until it is taken
    uint8_t valid = 0;
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        while (!outbox[lane].empty() && outbox[lane].front().first <= double(cycle)) {
            const std::vector<uint32_t>& words = outbox[lane].front().second;
            if (words.size() > 1) {
                pushed_due[lane] = outbox[lane].front().first;
                fast_lookups += last_lookup[lane] && cycle - last_lookup[lane] < 50;
                last_lookup[lane] = cycle;
                lookups_pushed++;
            }
            flits[lane].insert(flits[lane].end(), words.begin(), words.end());
            message_flits[lane].push_back(words.size());
            outbox[lane].pop_front();
        }
        bool offering = top->link_valid >> lane & 1;
        bool hold = offering && !flits[lane].empty();
        if (hold || (!flits[lane].empty() && uniform() < offer[lane])) {
            valid |= uint8_t(1u << lane);
            top->link_data[lane] = flits[lane].front();
        }
    }
    top->link_valid = valid;

    // SRAM controller at its core_clk ports
    bool in_reset = sram.lost || cycle < sram.reset_until || cycle < sram.busy_until;
    top->sram_lost = sram.lost;
    top->sram_ready = !in_reset;
    top->sram_cmd_ready = !in_reset && uniform() < sram.command_ready;
    bool response = !sram.responses.empty() && sram.responses.front().first <= cycle && !in_reset;
    top->sram_resp_valid = response;
    if (response) {
        ngh::SramWords words = sram.responses.front().second;
        for (int w = 0; w < 4; w++)
            set_bits(top->sram_resp.data(), 36 * w, 36, words[w]);
    }

    // classifier, one request at a time, answers in order
    top->classify_ready = !classifier.busy && !classifier.hold && uniform() < classifier.ready;
    bool answer = !classifier.responses.empty() && classifier.responses.front().first <= cycle;
    top->classify_resp_valid = answer;
    if (answer) {
        const ngh::ClassifyResult& result = classifier.responses.front().second;
        top->classify_resp = uint16_t((result.permit ? 1u << 10 : 0u) | (result.rule & 0x3ff));
    }
}

void Bench::sample_handshakes()
{
    auto* r = root();
    if (r->flow_engine_pipe__DOT__clear_start)
        std::fill(shadow.begin(), shadow.end(), 0);
    if (r->flow_engine_pipe__DOT__filter_write_valid) {
        uint32_t slot = uint32_t(r->flow_engine_pipe__DOT__filter_write_bucket) << 2 |
                        r->flow_engine_pipe__DOT__filter_write_position;
        shadow[slot] = r->flow_engine_pipe__DOT__filter_write_fp;
        filter_writes++;
    }

    for (int lane = 0; lane < ngh::PORTS; lane++) {
        if ((top->link_valid >> lane & 1) && (top->link_ready >> lane & 1)) {
            flits[lane].pop_front();
            flits_taken[lane]++;
            if (++front_taken[lane] == message_flits[lane].front()) {
                message_flits[lane].pop_front();
                front_taken[lane] = 0;
            }
        }
    }

    // sram_ctrl takes a command in the cycle of a flush pulse and drops it, so the engine must offer none then
    checks.check(!(top->sram_flush && top->sram_cmd_valid), "flush-command",
                 "cycle %llu: SRAM command offered in the cycle of sram_flush", (unsigned long long)cycle);
    if (top->sram_cmd_valid && top->sram_cmd_ready && !top->sram_flush) {
        const uint32_t* command = top->sram_cmd.data();
        bool write = get_bits(command, 164, 1);
        uint32_t mask = uint32_t(get_bits(command, 160, 4));
        uint32_t slot = uint32_t(get_bits(command, 144, 16));
        ngh::SramWords& stored = sram.memory[slot];
        if (write) {
            sram.writes++;
            for (int w = 0; w < 4; w++)
                if (mask >> w & 1)
                    stored[w] = get_bits(command, 36 * w, 36);
        } else {
            sram.reads++;
            ngh::SramWords words{};
            for (int w = 0; w < 4; w++)
                if (mask >> w & 1)
                    words[w] = stored[w];
            sram.responses.emplace_back(cycle + between(sram.latency_min, sram.latency_max), words);
        }
    }
    if (top->sram_resp_valid && top->sram_resp_ready)
        sram.responses.pop_front();

    if (top->sram_flush) {
        flush_pulses++;
        sram.flushes++;
        sram.lost = false;
        sram.responses.clear();
        sram.busy_until = std::max(sram.reset_until, cycle) + sram.flush_cycles;
    }

    if (top->classify_valid && top->classify_ready) {
        const uint32_t* words = top->classify_req.data();
        ngh::ClassifyRequest request;
        request.icmp_type = uint8_t(get_bits(words, 0, 8));
        request.dst_port = uint16_t(get_bits(words, 8, 16));
        request.src_port = uint16_t(get_bits(words, 24, 16));
        request.dst_addr = uint32_t(get_bits(words, 40, 32));
        request.src_addr = uint32_t(get_bits(words, 72, 32));
        request.protocol = uint8_t(get_bits(words, 104, 8));
        request.out_zone = uint8_t(get_bits(words, 112, 3));
        request.in_zone = uint8_t(get_bits(words, 115, 3));
        classifier.rules.set_zone_pair_permit(config.zone_pair_permit);
        ngh::ClassifyResult result = classifier.rules.classify(request);
        classifier.responses.emplace_back(cycle + between(classifier.latency_min, classifier.latency_max), result);
        classifier.busy = true;
        classifier.requests++;
    }
    if (top->classify_resp_valid) {
        classifier.responses.pop_front();
        classifier.busy = !classifier.responses.empty();
    }
    exports += top->export_valid && !export_full;
}

void Bench::sample_outputs()
{
    auto* r = root();
    odd_cycle = r->flow_engine_pipe__DOT__odd_cycle;
    match_valid = r->flow_engine_pipe__DOT__match_valid;
    if (match_valid) {
        match_op = decode_op(r->flow_engine_pipe__DOT__match_op.data());
        match_image_1 = r->flow_engine_pipe__DOT__match_image_1;
        match_image_2 = r->flow_engine_pipe__DOT__match_image_2;
    }
    order_valid = r->flow_engine_pipe__DOT__order_valid;
    if (order_valid)
        order = decode_order(r->flow_engine_pipe__DOT__order);
    order_room_valid = r->flow_engine_pipe__DOT__order_room_valid;
    if (order_room_valid)
        order_room = decode_order_room(r->flow_engine_pipe__DOT__order_room);
    for (int lane = 0; lane < ngh::PORTS; lane++) {
        verdict_valid[lane] = top->verdict_valid >> lane & 1;
        verdict[lane] = uint16_t(get_bits(top->verdict.data(), 12 * lane, 12));
    }
}

void Bench::step()
{
    drive_inputs();
    top->clk = 0;
    top->eval();
    if (before_edge)
        before_edge();
    sample_handshakes();
    top->clk = 1;
    top->eval();
    cycle++;
    sample_outputs();
    if (after_edge)
        after_edge();
}

}  // namespace pipetb
