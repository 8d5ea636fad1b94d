#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vclassifier.h"
#include "Vclassifier___024root.h"
#include "ngh_model.hpp"
#include "ngh_regs.h"
#include "verilated.h"

using namespace ngh_regs;

namespace {

// not yet in the generated register table
constexpr int STATUS_BUSY_LSB = 1;

constexpr int SCAN_LIMIT = 140;
constexpr int ACK_LIMIT = 32;
constexpr int RESPONSE_TIMEOUT = 600;
constexpr int HIT_CLEAR_CYCLES = 512;

struct Failure {
    std::string text;
};

void check(bool ok, const std::string& text)
{
    if (!ok) throw Failure{text};
}

std::string hex(uint64_t value)
{
    char text[24];
    snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

// classify_req_t, first field in the top bits
void pack_request(VlWide<4>& port, const ngh::ClassifyRequest& request)
{
    std::array<uint32_t, 4> word{};
    auto put = [&](int lsb, int width, uint64_t value) {
        for (int i = 0; i < width; i++)
            if ((value >> i) & 1) word[(lsb + i) / 32] |= 1u << ((lsb + i) % 32);
    };
    put(0, 8, request.icmp_type);
    put(8, 16, request.dst_port);
    put(24, 16, request.src_port);
    put(40, 32, request.dst_addr);
    put(72, 32, request.src_addr);
    put(104, 8, request.protocol);
    put(112, 3, request.out_zone);
    put(115, 3, request.in_zone);
    for (int i = 0; i < 4; i++) port[i] = word[i];
}

enum class Access { RuleWrite, RuleRead, HitRead, Status, Commit, Other };

struct RegOp {
    bool write = false;
    uint16_t addr = 0;
    uint32_t wdata = 0;
    int gap = 0;   // idle cycles before the request
};

Access access_of(const RegOp& op)
{
    if (op.addr >= RULE_BASE && op.addr < HIT_BASE) return op.write ? Access::RuleWrite : Access::RuleRead;
    if (op.addr >= HIT_BASE && op.addr < HIT_BASE + 4 * ngh::RULES && !op.write) return Access::HitRead;
    if (op.addr == CLASSIFIER_STATUS_ADDR && !op.write) return Access::Status;
    if (op.addr == CLASSIFIER_COMMIT_ADDR && op.write) return Access::Commit;
    return Access::Other;
}

struct Stats {
    int max_latency = 0;
    int max_period = 0;
    uint64_t responses = 0;
    uint64_t defaults = 0;
    uint64_t reg_ops = 0;
    int max_ack = 0;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : rng(seed), top(std::make_unique<Vclassifier>(context.get()))
    {
        top->clk = 0;
        top->rst = 1;
        top->req_valid = 0;
        top->reg_valid = 0;
        top->commit = 0;
        top->zone_pair_permit = 0;
        top->eval();
    }

    std::mt19937_64 rng;
    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vclassifier> top;
    ngh::Classifier model;
    uint64_t cycle = 0;
    uint64_t progress = 0;   // last cycle with a response or a register answer
    Stats stats;

    // inputs
    bool reset_level = true;
    bool commit_pulse = false;
    uint64_t zone_pair = 0;

    // classification agent
    std::deque<ngh::ClassifyRequest> requests;
    int request_gap_max = 0;
    int request_wait = 0;
    bool driving = false;
    ngh::ClassifyRequest current;
    bool inflight = false;
    ngh::ClassifyResult expected;
    uint64_t accept_cycle = 0;
    uint64_t last_accept = 0;
    bool have_last_accept = false;
    bool stalled = false;   // a host access stole cycles from the scan in flight
    std::vector<uint64_t> hits = std::vector<uint64_t>(ngh::RULES);
    std::deque<std::pair<uint64_t, int>> recent_hits;   // cycle, rule
    // checks of the unit's own answer, made before the comparison with the model
    std::function<void(const ngh::ClassifyResult&)> on_response;
    std::deque<std::pair<uint16_t, std::string>> scenario;

    // register agent
    std::deque<RegOp> ops;
    bool op_active = false;
    RegOp op;
    uint64_t op_start = 0;
    int op_wait = 0;
    uint32_t expect = 0;
    uint64_t hit_low = 0;
    int hit_rule = 0;
    std::function<void(const RegOp&, uint32_t)> on_ack;

    // commit bookkeeping, one bit of parity as in the unit
    bool pending = false;
    bool prev_ack = false;

    void step()
    {
        // drive the coming edge
        top->rst = reset_level;
        top->commit = commit_pulse;
        top->zone_pair_permit = zone_pair;

        if (!driving && !requests.empty()) {
            if (request_wait > 0) {
                request_wait--;
            } else {
                current = requests.front();
                requests.pop_front();
                driving = true;
            }
        }
        top->req_valid = driving;
        pack_request(top->req, current);

        if (!op_active && !ops.empty()) {
            if (op_wait < ops.front().gap) {
                op_wait++;
            } else {
                op = ops.front();
                ops.pop_front();
                op_active = true;
                op_start = cycle;
                op_wait = 0;
            }
        }
        top->reg_valid = op_active;
        top->reg_req = (uint64_t(op.write) << 48) | (uint64_t(op.addr) << 32) | op.wdata;

        top->clk = 0;
        top->eval();
        observe();
        commit_pulse = false;

        top->clk = 1;
        top->eval();
        cycle++;
    }

    void observe()
    {
        bool resp = top->resp_valid;
        bool ack = top->reg_ack;

        if (reset_level) {
            check(!top->req_ready, "req_ready high in reset");
            check(!ack, "reg_ack in reset");
            check(!resp, "resp_valid in reset");
            inflight = false;
            op_active = false;
            driving = false;
            progress = cycle;
            if (pending) {
                model.commit();
                pending = false;
            }
            std::fill(hits.begin(), hits.end(), 0);
            recent_hits.clear();
            prev_ack = false;
            return;
        }

        // response
        if (resp) {
            check(inflight, "response without a request");
            bool permit = (top->resp >> 10) & 1;
            uint16_t rule = top->resp & 0x3ff;
            if (on_response) on_response(ngh::ClassifyResult{permit, rule});
            if (!scenario.empty()) {
                check(rule == scenario.front().first, scenario.front().second + ": rule " + hex(rule) +
                                                          ", intended " + hex(scenario.front().first));
                scenario.pop_front();
            }
            check(permit == expected.permit && rule == expected.rule,
                  "response rule " + hex(rule) + " permit " + std::to_string(permit) + ", model rule " +
                      hex(expected.rule) + " permit " + std::to_string(expected.permit));
            int latency = int(cycle - accept_cycle);
            if (!stalled) stats.max_latency = std::max(stats.max_latency, latency);
            inflight = false;
            progress = cycle;
            stats.responses++;
            if (expected.rule & 0x200) {
                stats.defaults++;
            } else {
                hits[expected.rule]++;
                recent_hits.emplace_back(cycle, expected.rule);
            }
        }
        while (!recent_hits.empty() && recent_hits.front().first + 8 < cycle) recent_hits.pop_front();
        if (inflight) check(cycle - accept_cycle < RESPONSE_TIMEOUT, "no response");

        // register answer
        check(!(ack && prev_ack), "reg_ack longer than one cycle");
        prev_ack = ack;
        if (ack) {
            check(op_active && cycle > op_start, "reg_ack without a request");
            uint32_t rdata = top->reg_rdata;
            Access access = access_of(op);
            if (access == Access::HitRead) {
                // the count may move during the read, and counters wrap at 32 bits
                uint64_t span = hits[hit_rule] - hit_low;
                check(uint32_t(rdata - uint32_t(hit_low)) <= span,
                      "hit counter " + std::to_string(hit_rule) + " reads " + hex(rdata) + ", expected " +
                          hex(uint32_t(hit_low)) + " plus at most " + std::to_string(span));
            } else {
                check(rdata == expect, "register " + hex(op.addr) + " reads " + hex(rdata) + ", model " +
                                           hex(expect));
            }
            op_active = false;
            progress = cycle;
            stats.reg_ops++;
            stats.max_ack = std::max(stats.max_ack, int(cycle - op_start));
            if (on_ack) on_ack(op, rdata);
        }
        if (op_active) check(cycle - op_start <= ACK_LIMIT, "no reg_ack within 32 cycles");

        bool host_busy = op_active && cycle > op_start;
        if (inflight && host_busy && (access_of(op) == Access::RuleRead || access_of(op) == Access::RuleWrite))
            stalled = true;

        // commits take effect between classifications
        bool starting = op_active && cycle == op_start;
        bool commit = commit_pulse || (starting && access_of(op) == Access::Commit &&
                                       ((op.wdata >> CLASSIFIER_COMMIT_COMMIT_LSB) & 1));
        if (commit) pending = !pending;
        if (pending && !inflight && !host_busy) {
            model.commit();
            pending = false;
        }

        // register request starts, the model sees it now
        if (starting) {
            expect = 0;
            switch (access_of(op)) {
            case Access::RuleWrite: {
                int offset = op.addr - RULE_BASE;
                model.write_word(offset / RULE_STRIDE, (offset % RULE_STRIDE) / 4, op.wdata);
                break;
            }
            case Access::RuleRead: {
                int offset = op.addr - RULE_BASE;
                expect = model.read_word(offset / RULE_STRIDE, (offset % RULE_STRIDE) / 4);
                break;
            }
            case Access::HitRead: {
                hit_rule = (op.addr - HIT_BASE) / 4;
                uint64_t late = 0;
                for (auto& entry : recent_hits)
                    if (entry.second == hit_rule) late++;
                hit_low = hits[hit_rule] - late;
                break;
            }
            case Access::Status:
                expect = uint32_t(model.active_copy() << CLASSIFIER_STATUS_ACTIVE_LSB) |
                         uint32_t(pending) << STATUS_BUSY_LSB;
                break;
            default:
                break;
            }
        }

        // classification request
        if (top->req_valid && top->req_ready) {
            check(!pending, "classification started while a commit waits");
            model.set_zone_pair_permit(zone_pair);
            expected = model.classify(current);
            inflight = true;
            stalled = false;
            accept_cycle = cycle;
            if (have_last_accept) stats.max_period = std::max(stats.max_period, int(cycle - last_accept));
            last_accept = cycle;
            have_last_accept = true;
            driving = false;
            request_wait = request_gap_max ? int(rng() % (request_gap_max + 1)) : 0;
        }
    }

    void run(int n)
    {
        for (int i = 0; i < n; i++) step();
    }

    // until a request of the queue is taken
    void wait_for_scan()
    {
        for (int i = 0; i < RESPONSE_TIMEOUT && !inflight; i++) step();
        check(inflight, "request not taken");
    }

    bool idle() const { return requests.empty() && !driving && !inflight && ops.empty() && !op_active; }

    // until all queued traffic is done, failing when nothing moves for a while
    void drain()
    {
        while (!idle()) {
            step();
            check(cycle - progress < 2 * RESPONSE_TIMEOUT, "traffic did not drain");
        }
        run(8);   // hit counter increments settle
    }

    // reset, then wait for the hit counter clear
    void reset(int length = 10)
    {
        reset_level = true;
        run(length);
        reset_level = false;
    }

    void start()
    {
        reset();
        run(HIT_CLEAR_CYCLES + 4);
        check(top->req_ready, "req_ready low after the hit counter clear");
    }

    void write_rule(int rule, const std::array<uint32_t, ngh::RULE_WORDS>& words, int gap = 0)
    {
        for (int k = 0; k < ngh::RULE_WORDS; k++) ops.push_back(RegOp{true, rule_addr(rule, k), words[k], gap});
    }

    void classify(const ngh::ClassifyRequest& request) { requests.push_back(request); }

    // host commit through the pulse, as the management unit sends it
    void pulse_commit()
    {
        while (op_active) step();
        commit_pulse = true;
        step();
    }
};

// rule and request generation

ngh::ClassifyRequest random_request(std::mt19937_64& rng)
{
    ngh::ClassifyRequest request;
    request.in_zone = rng() % 8;
    request.out_zone = rng() % 8;
    uint32_t pick = rng() % 20;
    request.protocol = pick < 9 ? ngh::PROTO_TCP : pick < 16 ? ngh::PROTO_UDP : pick < 19 ? ngh::PROTO_ICMP : rng();
    request.src_addr = uint32_t(rng());
    request.dst_addr = uint32_t(rng());
    if (request.protocol == ngh::PROTO_ICMP) {
        request.icmp_type = rng() % 4 ? uint8_t(rng() % 20) : uint8_t(rng());
        // the engine sends zero ports for ICMP, and the rule ports must not matter
        if (rng() % 4 == 0) {
            request.src_port = rng();
            request.dst_port = rng();
        }
    } else {
        request.src_port = rng() % 3 ? 1024 + rng() % 64 : rng();
        request.dst_port = rng() % 2 ? rng() % 1024 : rng();
    }
    return request;
}

uint8_t random_prefix(std::mt19937_64& rng)
{
    static const uint8_t lengths[] = {0, 1, 2, 8, 16, 24, 30, 31, 32, 33, 40, 63};
    return rng() % 3 ? lengths[rng() % sizeof lengths] : uint8_t(rng() % 64);
}

// an address inside or, sometimes, just outside the prefix of base
uint32_t near_address(std::mt19937_64& rng, uint32_t base, uint8_t length)
{
    int compared = std::min<int>(length, 32);
    uint32_t free_bits = compared == 32 ? 0 : ~0u >> compared;
    uint32_t address = (base & ~free_bits) | (uint32_t(rng()) & free_bits);
    if (compared > 0 && rng() % 6 == 0) address ^= 1u << (32 - 1 - rng() % compared);
    return address;
}

void port_range(std::mt19937_64& rng, uint16_t port, uint16_t& low, uint16_t& high)
{
    switch (rng() % 6) {
    case 0: low = 0; high = 0xffff; break;
    case 1: low = port; high = port; break;
    case 2: low = port; high = uint16_t(std::min<int>(0xffff, port + rng() % 100)); break;
    case 3: low = uint16_t(std::max<int>(0, port - int(rng() % 100))); high = port; break;
    case 4: low = uint16_t(port + 1); high = uint16_t(std::min<int>(0xffff, port + 1 + rng() % 50)); break;
    default: {
        uint16_t a = rng(), b = rng();
        low = std::min(a, b);
        high = std::max(a, b);
    }
    }
}

// a rule built around base, so that about half of them match base
std::array<uint32_t, ngh::RULE_WORDS> rule_around(std::mt19937_64& rng, const ngh::ClassifyRequest& base)
{
    ngh::Rule rule;
    rule.valid = rng() % 10 != 0;
    rule.permit = rng() & 1;
    rule.any_in_zone = rng() % 3 == 0;
    rule.in_zone = rng() % 8 ? base.in_zone : rng() % 8;
    rule.any_out_zone = rng() % 3 == 0;
    rule.out_zone = rng() % 8 ? base.out_zone : rng() % 8;
    rule.any_protocol = rng() % 4 == 0;
    rule.protocol = rng() % 10 ? base.protocol : uint8_t(rng());
    rule.src_prefix = random_prefix(rng);
    rule.src_addr = near_address(rng, base.src_addr, rule.src_prefix);
    rule.dst_prefix = random_prefix(rng);
    rule.dst_addr = near_address(rng, base.dst_addr, rule.dst_prefix);
    port_range(rng, base.src_port, rule.src_port_low, rule.src_port_high);
    if (base.protocol == ngh::PROTO_ICMP) {
        uint16_t low, high;
        port_range(rng, base.icmp_type, low, high);
        // bits 15:8 and 31:24 are ignored for ICMP
        rule.dst_port_low = uint16_t((low & 0xff) | (rng() % 3 ? 0 : rng() & 0xff00));
        rule.dst_port_high = uint16_t((std::min<int>(high, 0xff)) | (rng() % 3 ? 0 : rng() & 0xff00));
    } else {
        port_range(rng, base.dst_port, rule.dst_port_low, rule.dst_port_high);
    }
    auto words = rule.to_words();
    // unlisted and reserved bits are kept and never compared
    if (rng() % 4 == 0) {
        words[0] |= uint32_t(rng()) << 19;
        words[2] |= uint32_t(rng()) & ~0x3f3fu;
        words[6] = rng();
        words[7] = rng();
    }
    return words;
}

struct RuleSet {
    std::vector<std::array<uint32_t, ngh::RULE_WORDS>> rules;
    std::vector<ngh::ClassifyRequest> pool;
};

RuleSet random_rule_set(std::mt19937_64& rng)
{
    RuleSet set;
    for (int i = 0; i < 48; i++) set.pool.push_back(random_request(rng));
    for (int r = 0; r < ngh::RULES; r++) {
        if (rng() % 5 == 0) {
            set.rules.push_back(ngh::Rule{}.to_words());   // empty, invalid
            continue;
        }
        set.rules.push_back(rule_around(rng, set.pool[rng() % set.pool.size()]));
    }
    return set;
}

ngh::ClassifyRequest pick_request(std::mt19937_64& rng, const RuleSet& set)
{
    if (rng() % 5 == 0) return random_request(rng);
    ngh::ClassifyRequest request = set.pool[rng() % set.pool.size()];
    // neighbours of the pool entry hit the range and prefix edges
    switch (rng() % 6) {
    case 0: request.src_port += rng() % 3 - 1; break;
    case 1: request.dst_port += rng() % 3 - 1; break;
    case 2: request.src_addr ^= 1u << (rng() % 32); break;
    case 3: request.dst_addr ^= 1u << (rng() % 32); break;
    case 4: request.icmp_type += rng() % 3 - 1; break;
    default: break;
    }
    return request;
}

void load(Bench& bench, const RuleSet& set, int gap)
{
    for (int r = 0; r < ngh::RULES; r++) bench.write_rule(r, set.rules[r], int(bench.rng() % (gap + 1)));
}

// tests

void test_readback(Bench& bench)
{
    bench.start();

    // every word of every rule, both copies, against the model
    for (int round = 0; round < 2; round++) {
        for (int r = 0; r < ngh::RULES; r++)
            for (int k = 0; k < ngh::RULE_WORDS; k++)
                bench.ops.push_back(RegOp{true, rule_addr(r, k), uint32_t(bench.rng()), int(bench.rng() % 3)});
        for (int r = 0; r < ngh::RULES; r++)
            for (int k = 0; k < ngh::RULE_WORDS; k++)
                bench.ops.push_back(RegOp{false, rule_addr(r, k), 0, int(bench.rng() % 3)});
        bench.drain();
        bench.pulse_commit();
        bench.drain();
    }

    // w0 and w2 share blocks, so writes of one must leave the other alone
    for (int i = 0; i < 3000; i++) {
        int r = bench.rng() % ngh::RULES;
        int k = std::array<int, 4>{0, 2, 0, 2}[bench.rng() % 4];
        if (bench.rng() % 4 == 0) k = bench.rng() % 8;
        bool write = bench.rng() % 2;
        bench.ops.push_back(RegOp{write, rule_addr(r, k), uint32_t(bench.rng()), int(bench.rng() % 2)});
        if (bench.rng() % 200 == 0) {
            bench.drain();
            bench.pulse_commit();
        }
    }
    bench.drain();

    // addresses next to the window read zero
    bench.ops.push_back(RegOp{false, uint16_t(RULE_BASE - 4), 0, 0});
    bench.ops.push_back(RegOp{false, uint16_t(hit_addr(ngh::RULES)), 0, 0});
    bench.ops.push_back(RegOp{true, uint16_t(RULE_BASE - 4), 0xffffffff, 0});
    bench.drain();
}

void test_targeted(Bench& bench)
{
    bench.start();
    std::vector<std::pair<ngh::Rule, int>> placed;

    auto base_request = [](uint8_t protocol) {
        ngh::ClassifyRequest request;
        request.in_zone = 2;
        request.out_zone = 5;
        request.protocol = protocol;
        request.src_addr = 0xC0A80A17;
        request.dst_addr = 0x0A000001;
        if (protocol != ngh::PROTO_ICMP) {
            request.src_port = 40000;
            request.dst_port = 443;
        } else {
            request.icmp_type = 8;
        }
        return request;
    };
    auto open_rule = [](uint8_t protocol) {
        ngh::Rule rule;
        rule.valid = true;
        rule.permit = true;
        rule.in_zone = 2;
        rule.out_zone = 5;
        rule.protocol = protocol;
        return rule;
    };

    // each case is classified alone in rule r, and in rules r and 511 against a later catch-all
    struct Case {
        ngh::Rule rule;
        ngh::ClassifyRequest request;
    };
    std::vector<Case> cases;
    for (uint8_t protocol : {ngh::PROTO_TCP, ngh::PROTO_UDP}) {
        for (int edge = 0; edge < 4; edge++) {
            for (int field = 0; field < 2; field++) {
                ngh::Rule rule = open_rule(protocol);
                ngh::ClassifyRequest request = base_request(protocol);
                uint16_t port = field ? request.dst_port : request.src_port;
                uint16_t low = edge == 0 ? port : edge == 1 ? port + 1 : 0;
                uint16_t high = edge == 2 ? port : edge == 3 ? port - 1 : 0xffff;
                if (field) {
                    rule.dst_port_low = low;
                    rule.dst_port_high = high;
                } else {
                    rule.src_port_low = low;
                    rule.src_port_high = high;
                }
                cases.push_back({rule, request});
            }
        }
        // ports 0 and 65535 at the ends of the ranges
        for (uint16_t port : {uint16_t(0), uint16_t(0xffff)}) {
            ngh::Rule rule = open_rule(protocol);
            rule.src_port_low = rule.src_port_high = port;
            rule.dst_port_low = rule.dst_port_high = port;
            ngh::ClassifyRequest request = base_request(protocol);
            request.src_port = request.dst_port = port;
            cases.push_back({rule, request});
            request.src_port = uint16_t(port ^ 1);
            cases.push_back({rule, request});
        }
    }
    for (int side = 0; side < 2; side++) {
        for (uint8_t length : {0, 1, 2, 31, 32, 33, 63}) {
            for (int flip = -1; flip < 32; flip += (flip < 2 || flip > 28) ? 1 : 7) {
                ngh::Rule rule = open_rule(ngh::PROTO_TCP);
                ngh::ClassifyRequest request = base_request(ngh::PROTO_TCP);
                uint32_t address = side ? request.dst_addr : request.src_addr;
                if (flip >= 0) address ^= 1u << flip;
                if (side) {
                    rule.dst_addr = address;
                    rule.dst_prefix = length;
                } else {
                    rule.src_addr = address;
                    rule.src_prefix = length;
                }
                cases.push_back({rule, request});
            }
        }
    }
    for (int low : {7, 8, 9}) {
        for (int high : {7, 8, 9, 255}) {
            ngh::Rule rule = open_rule(ngh::PROTO_ICMP);
            rule.dst_port_low = uint16_t(low | 0xab00);
            rule.dst_port_high = uint16_t(high | 0xcd00);
            rule.src_port_low = 5;   // ignored for ICMP
            rule.src_port_high = 4;
            cases.push_back({rule, base_request(ngh::PROTO_ICMP)});
            ngh::ClassifyRequest request = base_request(ngh::PROTO_ICMP);
            request.icmp_type = 0;
            cases.push_back({rule, request});
            request.icmp_type = 255;
            cases.push_back({rule, request});
        }
    }
    // any fields
    for (int any = 0; any < 8; any++) {
        for (int miss = 0; miss < 3; miss++) {
            ngh::Rule rule = open_rule(ngh::PROTO_UDP);
            rule.any_in_zone = any & 1;
            rule.any_out_zone = any & 2;
            rule.any_protocol = any & 4;
            ngh::ClassifyRequest request = base_request(ngh::PROTO_UDP);
            if (miss == 0) request.in_zone = 3;
            if (miss == 1) request.out_zone = 4;
            if (miss == 2) request.protocol = ngh::PROTO_TCP;
            cases.push_back({rule, request});
        }
    }
    ngh::Rule invalid = open_rule(ngh::PROTO_TCP);
    invalid.valid = false;
    cases.push_back({invalid, base_request(ngh::PROTO_TCP)});

    // place each case in every lane and at both ends of the table
    const int places[] = {0, 1, 2, 3, 4, 255, 508, 509, 510, 511};
    for (size_t c = 0; c < cases.size(); c++) {
        int r = places[c % (sizeof places / sizeof places[0])];
        auto words = cases[c].rule.to_words();
        bench.write_rule(r, words);
        bench.drain();
        bench.pulse_commit();
        bench.classify(cases[c].request);
        bench.drain();
        // clear it in both copies
        bench.write_rule(r, ngh::Rule{}.to_words());
        bench.drain();
        bench.pulse_commit();
        bench.write_rule(r, ngh::Rule{}.to_words());
        bench.drain();
    }

    // first match wins, within a row and across rows
    const std::vector<std::vector<int>> orders = {{5, 6}, {6, 7}, {4, 7}, {3, 4}, {7, 8, 9}, {0, 511}, {100, 300}};
    for (auto& order : orders) {
        for (size_t i = 0; i < order.size(); i++) {
            ngh::Rule rule = open_rule(ngh::PROTO_TCP);
            rule.permit = i % 2;
            bench.write_rule(order[i], rule.to_words());
        }
        bench.drain();
        bench.pulse_commit();
        bench.classify(base_request(ngh::PROTO_TCP));
        bench.drain();
        for (int copy = 0; copy < 2; copy++) {
            for (int r : order) bench.write_rule(r, ngh::Rule{}.to_words());
            bench.drain();
            bench.pulse_commit();
        }
        bench.drain();
    }

    // defaults for every zone pair, both polarities
    for (int polarity = 0; polarity < 2; polarity++) {
        bench.zone_pair = polarity ? 0x5a5aa5a5c3c33c3cull : ~0x5a5aa5a5c3c33c3cull;
        for (int in = 0; in < 8; in++) {
            for (int out = 0; out < 8; out++) {
                ngh::ClassifyRequest request = base_request(ngh::PROTO_UDP);
                request.in_zone = in;
                request.out_zone = out;
                bench.classify(request);
            }
        }
        bench.drain();
    }
}

void test_random(Bench& bench, int rounds)
{
    bench.start();
    bench.request_gap_max = 3;
    for (int round = 0; round < rounds; round++) {
        RuleSet set = random_rule_set(bench.rng);
        bench.zone_pair = bench.rng();

        // load the inactive copy while the active one classifies
        load(bench, set, 6);
        for (int i = 0; i < 400; i++) bench.classify(pick_request(bench.rng, set));
        while (!bench.ops.empty() || bench.op_active) {
            bench.step();
            if (bench.requests.empty()) bench.classify(pick_request(bench.rng, set));
            if (bench.rng() % 3000 == 0) bench.zone_pair = bench.rng();
        }

        // commit in the middle of a scan, then classify from the new copy with reads of the old one
        bench.wait_for_scan();
        bench.run(int(bench.rng() % 60));
        if (round % 2) {
            bench.pulse_commit();
        } else {
            bench.ops.push_back(RegOp{true, CLASSIFIER_COMMIT_ADDR, uint32_t(bench.rng() | 1), 0});
        }
        for (int i = 0; i < 1500; i++) bench.classify(pick_request(bench.rng, set));
        for (int i = 0; i < 1500; i++) {
            int r = bench.rng() % ngh::RULES;
            bench.ops.push_back(RegOp{false, rule_addr(r, bench.rng() % 8), 0, int(5 + bench.rng() % 40)});
            if (i % 50 == 0) bench.ops.push_back(RegOp{false, hit_addr(r), 0, 3});
            if (i % 70 == 0) bench.ops.push_back(RegOp{false, CLASSIFIER_STATUS_ADDR, 0, 3});
        }
        bench.drain();
    }
    check(bench.stats.defaults > 0 && bench.stats.defaults < bench.stats.responses,
          "random traffic hit only defaults or only rules");
}

void test_commit(Bench& bench)
{
    bench.start();
    bench.zone_pair = 0;

    ngh::ClassifyRequest request;
    request.in_zone = 1;
    request.out_zone = 6;
    request.protocol = ngh::PROTO_TCP;
    request.src_addr = 0x0a0b0c0d;
    request.dst_addr = 0x01020304;
    request.src_port = 1234;
    request.dst_port = 80;

    ngh::Rule deny;
    deny.valid = true;
    deny.any_in_zone = deny.any_out_zone = deny.any_protocol = true;
    ngh::Rule permit = deny;
    permit.permit = true;

    // one copy answers with rule 500 (permit) after a long scan, the other with rule 20 (deny)
    bench.write_rule(500, permit.to_words());
    bench.drain();
    bench.pulse_commit();
    bench.write_rule(20, deny.to_words());
    bench.drain();

    auto intend = [&](uint16_t rule, const char* what) { bench.scenario.emplace_back(rule, what); };
    auto start_scan = [&]() {
        bench.classify(request);
        bench.wait_for_scan();
    };
    const char* after_commit = "a classification after a commit used the old copy";

    // a commit during a long scan, by pulse and by the window, with rule 500 active at each start
    for (int way = 0; way < 2; way++) {
        for (int delay : {0, 1, 2, 60, 125, 128, 129, 130}) {
            intend(500, "a classification in progress changed copy");
            intend(20, after_commit);
            start_scan();
            bench.run(delay);
            if (way == 0) {
                bench.pulse_commit();
            } else {
                bench.ops.push_back(RegOp{true, CLASSIFIER_COMMIT_ADDR, 1, 0});
                bench.step();
            }
            bench.classify(request);
            bench.drain();
            bench.pulse_commit();
            bench.drain();
        }
    }

    // a commit in the cycle a request is taken applies to that request
    intend(20, after_commit);
    bench.classify(request);
    bench.pulse_commit();
    bench.drain();
    bench.pulse_commit();
    bench.drain();

    // two commits during one scan cancel
    intend(500, "a classification in progress changed copy");
    intend(500, "two commits during a scan did not cancel");
    start_scan();
    bench.run(10);
    bench.pulse_commit();
    bench.run(3);
    bench.pulse_commit();
    bench.classify(request);
    bench.drain();

    // a rule write while a commit waits reaches the copy about to become active
    bench.write_rule(3, permit.to_words());
    bench.drain();
    intend(500, "a classification in progress changed copy");
    intend(2, "a write during a waiting commit missed the copy about to become active");
    start_scan();
    bench.run(5);
    bench.pulse_commit();
    ngh::Rule zoned = deny;
    zoned.any_in_zone = false;
    zoned.in_zone = 1;
    bench.write_rule(2, zoned.to_words());
    bench.classify(request);
    bench.drain();
    bench.pulse_commit();
    bench.drain();

    // BUSY shows a waiting commit and ACTIVE keeps the old copy
    for (int delay : {0, 50, 120}) {
        start_scan();
        bench.run(delay);
        bench.pulse_commit();
        bench.ops.push_back(RegOp{false, CLASSIFIER_STATUS_ADDR, 0, 0});
        bench.drain();
        bench.ops.push_back(RegOp{false, CLASSIFIER_STATUS_ADDR, 0, 0});
        bench.drain();
        bench.pulse_commit();
        bench.drain();
    }

    // a scan that ends during a host access holds the next request until the commit is taken
    for (int offset = 0; offset < 12; offset++) {
        start_scan();
        bench.pulse_commit();
        while (bench.inflight && bench.cycle - bench.accept_cycle < uint64_t(122 + offset)) bench.step();
        bench.ops.push_back(RegOp{offset % 2 == 1, rule_addr(100, offset % 8), 0x5a5a0000u + offset, 0});
        bench.classify(request);
        bench.drain();
        bench.pulse_commit();
        bench.drain();
    }
}

void test_hits(Bench& bench, int rounds)
{
    bench.start();
    bench.request_gap_max = 2;
    RuleSet set = random_rule_set(bench.rng);
    load(bench, set, 0);
    bench.drain();
    bench.pulse_commit();
    for (int i = 0; i < 1500 * rounds; i++) bench.classify(pick_request(bench.rng, set));
    // reads while counting only bound the value
    for (int i = 0; i < 600; i++) bench.ops.push_back(RegOp{false, hit_addr(bench.rng() % 512), 0, 20});
    bench.drain();

    // quiet, so every counter must be exact; writes are ignored
    for (int r = 0; r < ngh::RULES; r++) bench.ops.push_back(RegOp{true, hit_addr(r), 0xffffffff, 0});
    for (int r = 0; r < ngh::RULES; r++) bench.ops.push_back(RegOp{false, hit_addr(r), 0, 0});
    bench.drain();
    uint64_t total = 0;
    for (auto count : bench.hits) total += count;

    // counters preset near the top through the block contents must wrap to zero
    for (int r = 0; r < ngh::RULES; r++) {
        uint32_t start = 0xffffffffu - uint32_t(r % 64);
        bench.top->rootp->classifier__DOT__hits__DOT__ram__DOT__memory[r] = start;
        bench.hits[r] = start;
    }
    for (int i = 0; i < 1500 * rounds; i++) bench.classify(pick_request(bench.rng, set));
    bench.drain();
    for (int r = 0; r < ngh::RULES; r++) bench.ops.push_back(RegOp{false, hit_addr(r), 0, 0});
    bench.drain();
    int wrapped = 0;
    for (auto count : bench.hits) wrapped += count > 0xffffffffu;
    printf("rule hits %llu, hit counters wrapped %d\n", static_cast<unsigned long long>(total), wrapped);
    check(total > 500 * uint64_t(rounds) && wrapped > 2 * rounds, "too few hits to judge the counters");

}

void test_scan_time(Bench& bench)
{
    bench.start();
    ngh::Rule never;
    never.valid = true;
    never.any_in_zone = never.any_out_zone = never.any_protocol = true;
    never.src_prefix = 32;
    never.src_addr = 0xffffffff;
    for (int r = 0; r < ngh::RULES; r++) bench.write_rule(r, never.to_words());
    bench.drain();
    bench.pulse_commit();
    bench.drain();
    bench.on_response = [](const ngh::ClassifyResult& result) {
        check(result.rule & 0x200, "a rule matched in the worst-case set");
    };

    // back to back, no register traffic, every request scans all 512 rules
    bench.stats = Stats{};
    bench.have_last_accept = false;
    bench.zone_pair = bench.rng();
    for (int i = 0; i < 200; i++) {
        ngh::ClassifyRequest request = random_request(bench.rng);
        request.src_addr &= 0xfffffffe;
        bench.classify(request);
    }
    bench.drain();
    bench.on_response = nullptr;
    printf("scan of 512 rules: latency %d cycles, period %d cycles (limit %d)\n", bench.stats.max_latency,
           bench.stats.max_period, SCAN_LIMIT);
    check(bench.stats.max_latency <= SCAN_LIMIT && bench.stats.max_period <= SCAN_LIMIT,
          "scan time over the limit, latency " + std::to_string(bench.stats.max_latency) + " period " +
              std::to_string(bench.stats.max_period));

    // first rule matches
    never.src_prefix = 0;
    bench.write_rule(0, never.to_words());
    bench.drain();
    bench.pulse_commit();
    bench.drain();
    bench.stats = Stats{};
    bench.have_last_accept = false;
    for (int i = 0; i < 50; i++) bench.classify(random_request(bench.rng));
    bench.drain();
    printf("first-rule match: latency %d cycles, period %d cycles\n", bench.stats.max_latency,
           bench.stats.max_period);
}

void test_reset(Bench& bench)
{
    bench.start();
    bench.request_gap_max = 1;
    RuleSet set = random_rule_set(bench.rng);
    load(bench, set, 0);
    bench.drain();
    bench.pulse_commit();
    load(bench, random_rule_set(bench.rng), 0);
    bench.drain();

    for (int round = 0; round < 6; round++) {
        for (int i = 0; i < 300; i++) bench.classify(pick_request(bench.rng, set));
        for (int i = 0; i < 100; i++)
            bench.ops.push_back(RegOp{false, rule_addr(bench.rng() % 512, bench.rng() % 8), 0, 7});
        bench.run(2000 + int(bench.rng() % 500));

        // mid-traffic, sometimes with a commit waiting; a cut rule write is left out of the model
        if (round % 2) {
            bench.wait_for_scan();
            if (bench.op_active) {
                while (bench.op_active) bench.step();
            }
            bench.pulse_commit();
        }
        bench.requests.clear();
        bench.ops.clear();
        bench.reset(1 + round);

        // first cycle after reset: a rule read, a status read and a hit read answer at once
        int r = bench.rng() % 512;
        bench.ops.push_back(RegOp{false, rule_addr(r, 1), 0, 0});
        bench.ops.push_back(RegOp{false, CLASSIFIER_STATUS_ADDR, 0, 0});
        bench.ops.push_back(RegOp{false, hit_addr(r), 0, 0});
        bench.classify(pick_request(bench.rng, set));
        bench.drain();

        // counters read zero after the clear, rules and active copy are kept
        for (int k = 0; k < 64; k++) bench.ops.push_back(RegOp{false, hit_addr(bench.rng() % 512), 0, 0});
        bench.drain();
    }
}

void test_ready_after_reset(Bench& bench)
{
    // no request is taken until the counters are clear, and one waiting is then served
    bench.reset();
    ngh::ClassifyRequest request = random_request(bench.rng);
    bench.classify(request);
    int waited = 0;
    while (!bench.inflight) {
        bench.step();
        waited++;
        check(waited < HIT_CLEAR_CYCLES + 20, "request not taken after the clear");
    }
    check(waited >= HIT_CLEAR_CYCLES, "request taken during the hit counter clear");
    bench.drain();
}

void test_zone_pair_write(Bench& bench)
{
    bench.start();
    ngh::ClassifyRequest request = random_request(bench.rng);
    request.in_zone = 3;
    request.out_zone = 4;
    request.protocol = ngh::PROTO_UDP;
    const uint64_t bit = 1ull << (3 * 8 + 4);

    // with no valid rule every answer is the default taken when the request was accepted
    bool intended = false;
    int delay = 0;
    bench.on_response = [&](const ngh::ClassifyResult& result) {
        check(result.rule == 0x21c, "a rule answered with no rule loaded");
        check(result.permit == intended, "ZONE_PAIR_PERMIT written " + std::to_string(delay + 1) +
                                             " cycles after the request was taken changed its default");
    };
    for (delay = 0; delay < 6; delay++) {
        for (int polarity = 0; polarity < 2; polarity++) {
            intended = polarity;
            bench.zone_pair = polarity ? bit : ~bit;
            bench.classify(request);
            bench.wait_for_scan();
            bench.run(delay);
            bench.zone_pair ^= bit;
            bench.drain();
        }
    }
    bench.on_response = nullptr;
    check(bench.stats.defaults == 12, "expected 12 default answers, got " + std::to_string(bench.stats.defaults));
}

struct Test {
    const char* name;
    std::function<void(Bench&)> run;
};

}  // namespace

int main(int argc, char** argv)
{
    std::string only;
    uint32_t seed = 1;
    int rounds = 4;
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--test") && i + 1 < argc) only = argv[++i];
        else if (!strcmp(argv[i], "--seed") && i + 1 < argc) seed = uint32_t(strtoul(argv[++i], nullptr, 0));
        else if (!strcmp(argv[i], "--rounds") && i + 1 < argc) rounds = atoi(argv[++i]);
    }

    std::vector<Test> tests = {
        {"readback", test_readback},
        {"targeted", test_targeted},
        {"random", [&](Bench& bench) { test_random(bench, rounds); }},
        {"commit", test_commit},
        {"hits", [&](Bench& bench) { test_hits(bench, rounds); }},
        {"scan_time", test_scan_time},
        {"reset", test_reset},
        {"ready_after_reset", test_ready_after_reset},
        {"zone_pair_write", test_zone_pair_write},
    };

    int failed = 0, ran = 0;
    for (auto& test : tests) {
        if (!only.empty() && only != test.name) continue;
        ran++;
        Bench bench(seed);
        try {
            test.run(bench);
            printf("pass %s (%llu cycles, %llu classifications of which %llu defaults, %llu register accesses "
                   "answered within %d cycles)\n",
                   test.name, static_cast<unsigned long long>(bench.cycle),
                   static_cast<unsigned long long>(bench.stats.responses),
                   static_cast<unsigned long long>(bench.stats.defaults),
                   static_cast<unsigned long long>(bench.stats.reg_ops), bench.stats.max_ack);
        } catch (const Failure& failure) {
            printf("FAIL %s: %s (cycle %llu)\n", test.name, failure.text.c_str(),
                   static_cast<unsigned long long>(bench.cycle));
            failed++;
        }
    }
    if (ran == 0) {
        printf("FAIL no test named %s\n", only.c_str());
        return 1;
    }
    printf("%d of %d tests passed\n", ran - failed, ran);
    return failed ? 1 : 0;
}
