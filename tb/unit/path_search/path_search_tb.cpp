#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vpath_search.h"
#include "ngh_model.hpp"
#include "verilated.h"

namespace {

constexpr int SLOTS = int(ngh::BUCKETS) * 4;

std::map<std::string, int> failures;
std::map<std::string, int> passes;

bool check(bool ok, const char* name, const char* format, ...)
{
    if (ok) {
        passes[name]++;
        return true;
    }
    if (++failures[name] <= 5) {
        char text[512];
        va_list args;
        va_start(args, format);
        vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("FAIL %s: %s\n", name, text);
    }
    return false;
}

uint32_t bucket_of(uint32_t slot) { return slot >> 2; }

uint64_t bucket_word(const std::vector<uint16_t>& filter, uint32_t bucket)
{
    uint64_t word = 0;
    for (int p = 0; p < 4; p++)
        word |= uint64_t(filter[ngh::slot_index(bucket, p)]) << (12 * p);
    return word;
}

bool bucket_full(const std::vector<uint16_t>& filter, uint32_t bucket)
{
    for (int p = 0; p < 4; p++)
        if (filter[ngh::slot_index(bucket, p)] == 0)
            return false;
    return true;
}

struct Grants {
    double probability = 1.0;
    double stretch_chance = 0.0;   // chance per cycle that a withheld stretch begins
    int stretch_max = 0;
};

struct Outcome {
    bool completed = false;
    bool found = false;
    int depth = 0;
    std::array<uint32_t, 3> source{};
    std::array<uint32_t, 3> destination{};
    std::array<uint16_t, 3> fingerprint{};
    uint32_t target = 0;
    int reads = 0;
    int cycles = 0;
    int granted = 0;
    std::vector<uint64_t> returned;   // data of every read returned during the search
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed), filter(SLOTS, 0)
    {
        dut_.clk = 0;
        dut_.rst = 1;
        dut_.eval();
        for (int k = 0; k < 3; k++)
            cycle();
        dut_.rst = 0;
    }

    void set_grants(const Grants& grants) { grants_ = grants; }

    // one cycle: drive, look at the outputs before the edge, then the edge
    void cycle(bool start = false, uint32_t i1 = 0, uint32_t i2 = 0)
    {
        dut_.clk = 0;
        dut_.start = start;
        dut_.start_i1 = i1;
        dut_.start_i2 = i2;
        dut_.rd_valid = pipe_[1].valid;
        dut_.rd_data = pipe_[1].valid ? bucket_word(filter, pipe_[1].bucket) : 0x5a5a5a5a5a5aull;
        dut_.rd_grant = draw_grant();
        dut_.eval();

        if (pipe_[1].valid && pipe_[1].generation == generation_)
            returned_.push_back(dut_.rd_data);

        bool in_reset = dut_.rst;
        if (!in_reset) {
            check(!dut_.rd_req || dut_.busy, "protocol", "rd_req while not busy at cycle %ld", now_);
            // a request may be withdrawn when the search ends, but never changed
            check(!waiting_ || !dut_.rd_req || dut_.rd_bucket == waiting_bucket_, "protocol",
                  "request changed before its grant at cycle %ld", now_);
            if (waiting_ && !dut_.rd_req)
                withdrawn_ = true;
            check(!withdrawn_ || !dut_.rd_req, "protocol", "request after a withdrawn one at cycle %ld", now_);
            check(!dut_.done || !dut_.busy, "protocol", "busy with done at cycle %ld", now_);
        }
        bool accepted = dut_.rd_req && dut_.rd_grant;
        uint32_t accepted_bucket = dut_.rd_bucket;
        waiting_ = !in_reset && dut_.rd_req && !dut_.rd_grant;
        waiting_bucket_ = dut_.rd_bucket;
        if (accepted)
            granted_++;

        busy_ = dut_.busy;
        request_ = dut_.rd_req;
        done_ = dut_.done;
        if (done_) {
            capture();
            withdrawn_ = false;
        }

        // the next search may start in the done cycle
        if (done_ && chain_) {
            dut_.start = 1;
            dut_.start_i1 = chain_->first;
            dut_.start_i2 = chain_->second;
            dut_.eval();
        }

        dut_.clk = 1;
        dut_.eval();
        pipe_[1] = pipe_[0];
        pipe_[0] = {accepted, accepted_bucket, generation_};
        now_++;
    }

    // runs a search to its done pulse, starting the next one in that cycle when it is given
    Outcome search(uint32_t i1, uint32_t i2, bool started = false,
                   const std::pair<uint32_t, uint32_t>* next = nullptr, int timeout = 200000)
    {
        returned_.clear();
        granted_ = 0;
        generation_++;
        chain_ = next;
        long begin = now_;
        if (started) {
            begin--;
        } else {
            check(!dut_.busy, "protocol", "start given while busy");
            cycle(true, i1, i2);
        }
        int dones = 0;
        Outcome outcome;
        for (int k = 0; k < timeout; k++) {
            cycle();
            if (!done_)
                check(busy_, "protocol", "busy low before done at cycle %ld", now_);
            if (done_) {
                dones++;
                outcome = result_;
                outcome.cycles = int(now_ - begin - 1);
                break;
            }
        }
        check(dones == 1, "protocol", "no done within %d cycles", timeout);
        outcome.completed = dones == 1;
        outcome.granted = granted_;
        outcome.returned = returned_;
        check(!pipe_[0].valid && !pipe_[1].valid, "protocol", "reads still in flight at done");
        chain_ = nullptr;
        if (next)
            return outcome;

        // the done pulse lasts one cycle and the search stays quiet afterwards
        for (int k = 0; k < 4; k++) {
            cycle();
            check(!done_ && !busy_ && !request_, "protocol", "activity after done");
        }
        return outcome;
    }

    // starts a search and resets the design after some cycles
    bool reset_during(uint32_t i1, uint32_t i2, int after, int length)
    {
        generation_++;
        cycle(true, i1, i2);
        bool ended = false;
        for (int k = 0; k < after; k++) {
            cycle();
            ended |= done_;
        }

        // reads granted before the reset still return afterwards
        dut_.rst = 1;
        dut_.eval();
        for (int k = 0; k < length; k++) {
            cycle();
            check(!busy_ && !request_ && !done_, "reset", "activity during reset");
        }
        dut_.rst = 0;
        waiting_ = false;
        withdrawn_ = false;
        return !ended;
    }


private:
    struct Read {
        bool valid = false;
        uint32_t bucket = 0;
        int generation = 0;
    };

    bool draw_grant()
    {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        if (withheld_ > 0) {
            withheld_--;
            return false;
        }
        if (grants_.stretch_max > 0 && unit(random_) < grants_.stretch_chance) {
            withheld_ = 1 + int(random_() % grants_.stretch_max);
            return false;
        }
        return unit(random_) < grants_.probability;
    }

    void capture()
    {
        result_ = Outcome();
        result_.found = dut_.found;
        result_.depth = dut_.depth;
        for (int k = 0; k < 3; k++) {
            result_.source[k] = uint32_t(dut_.move_src >> (16 * k)) & 0xffff;
            result_.destination[k] = uint32_t(dut_.move_dst >> (16 * k)) & 0xffff;
            result_.fingerprint[k] = uint32_t(dut_.move_fp >> (12 * k)) & 0xfff;
        }
        result_.target = dut_.target_slot;
        result_.reads = dut_.reads;
    }

    Vpath_search dut_;
    std::mt19937_64 random_;
    Grants grants_;
    int withheld_ = 0;
    std::array<Read, 2> pipe_{};
    bool waiting_ = false;
    bool withdrawn_ = false;
    uint32_t waiting_bucket_ = 0;
    bool busy_ = false;
    bool request_ = false;
    bool done_ = false;
    Outcome result_;
    std::vector<uint64_t> returned_;
    int granted_ = 0;
    int generation_ = 0;
    const std::pair<uint32_t, uint32_t>* chain_ = nullptr;
    long now_ = 0;

public:
    std::vector<uint16_t> filter;
};

// breadth-first tree of a search as the model builds it, without stopping at a free slot

struct Tree {
    std::array<std::set<uint32_t>, 4> targets;   // alternate buckets read at depth 1 to 3
    bool free_found = false;
    int pruned = 0;
};

Tree explore(const std::vector<uint16_t>& filter, uint32_t i1, uint32_t i2)
{
    struct Node {
        uint32_t slot;
        int parent;
        int depth;
    };
    Tree tree;
    std::vector<Node> nodes;
    for (uint32_t bucket : {i1, i2})
        for (int p = 0; p < 4; p++)
            nodes.push_back({ngh::slot_index(bucket, p), -1, 1});
    for (size_t n = 0; n < nodes.size(); n++) {
        Node node = nodes[n];
        uint32_t target = bucket_of(node.slot) ^ ngh::hash_g(filter[node.slot]);
        tree.targets[node.depth].insert(target);
        if (!bucket_full(filter, target)) {
            tree.free_found = true;
            continue;
        }
        if (node.depth == 3)
            continue;
        for (int p = 0; p < 4; p++) {
            uint32_t child = ngh::slot_index(target, p);
            bool on_path = false;
            for (int k = int(n); k >= 0; k = nodes[k].parent)
                on_path |= nodes[k].slot == child;
            if (on_path)
                tree.pruned++;
            else
                nodes.push_back({child, int(n), node.depth + 1});
        }
    }
    return tree;
}

// checks of one search against the filter it ran on and the model's insert

bool check_outcome(const Outcome& out, const std::vector<uint16_t>& filter, uint32_t i1, uint32_t i2,
                   const ngh::TableInsert* model)
{
    bool ok = out.completed;
    bool roots_full = bucket_full(filter, i1) && bucket_full(filter, i2);

    // length
    if (out.found && roots_full)
        ok &= check(out.depth >= 1 && out.depth <= 3, "length", "path of depth %d returned", out.depth);
    ok &= check(out.reads <= 170 && out.granted <= 172, "length", "%d reads, %d granted", out.reads, out.granted);

    // path validity, carried out on a copy of the filter
    if (out.found) {
        std::vector<uint16_t> after = filter;
        bool valid = true;
        for (int k = 0; k < out.depth; k++) {
            uint32_t source = out.source[k];
            uint32_t destination = out.destination[k];
            uint16_t fp = out.fingerprint[k];
            valid &= check(fp != 0 && after[source] == fp, "valid", "move %d source %04x holds %03x, not %03x", k,
                           source, after[source], fp);
            valid &= check(after[destination] == 0, "valid", "move %d destination %04x not free", k, destination);
            valid &= check(bucket_of(destination) == (bucket_of(source) ^ ngh::hash_g(fp)), "valid",
                           "move %d from bucket %04x to %04x is not the alternate", k, bucket_of(source),
                           bucket_of(destination));
            if (k > 0)
                valid &= check(destination == out.source[k - 1], "valid", "move %d does not fill the slot just left", k);
            after[destination] = fp;
            after[source] = 0;
        }
        for (int k = out.depth; k < 3; k++)
            valid &= check(out.source[k] == 0 && out.destination[k] == 0 && out.fingerprint[k] == 0, "valid",
                           "unused move %d not zero", k);
        valid &= check(after[out.target] == 0, "valid", "target %04x not free after the moves", out.target);
        valid &= check(bucket_of(out.target) == i1 || bucket_of(out.target) == i2, "valid",
                       "target %04x not in a bucket of the key", out.target);
        if (out.depth > 0)
            valid &= check(out.target == out.source[out.depth - 1], "valid", "target is not the last source");
        ok &= valid;
    }

    // read count against the reads that actually came back
    bool counted = out.reads >= 1 && out.reads <= int(out.returned.size()) &&
                   int(out.returned.size()) == out.granted && out.granted - out.reads <= 2;
    ok &= check(counted, "reads", "%d reads counted, %d granted, %zu returned", out.reads, out.granted,
                out.returned.size());
    if (counted) {
        auto has_free = [](uint64_t word) {
            for (int p = 0; p < 4; p++)
                if (((word >> (12 * p)) & 0xfff) == 0)
                    return true;
            return false;
        };
        int first_free = 0;
        for (int k = 0; k < int(out.returned.size()) && !first_free; k++)
            if (has_free(out.returned[k]))
                first_free = k + 1;
        if (out.found)
            ok &= check(first_free == out.reads, "reads", "first free bucket at read %d, %d counted", first_free,
                        out.reads);
        else
            ok &= check(first_free == 0 && out.reads == out.granted, "reads",
                        "no path with a free bucket at read %d, %d of %d counted", first_free, out.reads, out.granted);
    }

    // the model's own search
    if (model) {
        bool same = out.found == model->ok && out.reads == model->filter_reads;
        if (model->ok) {
            same &= out.depth == int(model->moves.size()) && out.target == model->slot;
            for (size_t k = 0; k < model->moves.size() && k < 3; k++)
                same &= out.source[k] == model->moves[k].from_slot && out.destination[k] == model->moves[k].to_slot &&
                        out.fingerprint[k] == filter[model->moves[k].from_slot];
        }
        ok &= check(same, "model", "rtl found %d depth %d target %04x reads %d, model ok %d depth %zu target %04x reads %d",
                    out.found, out.depth, out.target, out.reads, model->ok, model->moves.size(), model->slot,
                    model->filter_reads);
    }
    return ok;
}

// table filled with random flows through the model

class Table {
public:
    explicit Table(uint64_t seed) : random_(seed) {}

    ngh::FlowRecord random_record()
    {
        static const uint8_t protocols[3] = {ngh::PROTO_ICMP, ngh::PROTO_TCP, ngh::PROTO_UDP};
        ngh::FlowRecord record;
        record.key.pair = random_() & 3;
        record.key.protocol = protocols[random_() % 3];
        record.key.inside_addr = uint32_t(random_());
        record.key.outside_addr = uint32_t(random_());
        record.key.inside_port = uint16_t(random_());
        record.key.outside_port = uint16_t(random_());
        return record;
    }

    void fill_to(double load)
    {
        while (table.load() < load) {
            ngh::FlowRecord record = random_record();
            if (table.insert(record).ok)
                keys_.push_back(record.key.pack());
        }
    }

    // a new flow whose buckets are both full
    ngh::FlowRecord blocked_record(ngh::HashResult& where)
    {
        for (;;) {
            ngh::FlowRecord record = random_record();
            where = table.locate(record.key.pack());
            bool full = true;
            for (int p = 0; p < 4; p++)
                full &= table.occupied(ngh::slot_index(where.i1, p)) && table.occupied(ngh::slot_index(where.i2, p));
            if (full)
                return record;
        }
    }

    void snapshot(std::vector<uint16_t>& filter) const
    {
        for (int s = 0; s < SLOTS; s++)
            filter[s] = table.fingerprint(s);
    }

    void inserted(const ngh::FlowRecord& record) { keys_.push_back(record.key.pack()); }

    // keeps the load steady after an insert
    void drop_one()
    {
        while (!keys_.empty()) {
            size_t k = random_() % keys_.size();
            ngh::PackedKey key = keys_[k];
            keys_[k] = keys_.back();
            keys_.pop_back();
            if (table.erase(key))
                return;
        }
    }

    std::mt19937_64& random() { return random_; }

    ngh::FlowTable table;

private:
    std::mt19937_64 random_;
    std::vector<ngh::PackedKey> keys_;
};

struct Tally {
    std::map<int, int> depth;   // -1 for no path
    std::map<int, std::pair<int, int>> latency;
    int pruned = 0;
    int squashed = 0;

    void add(const Outcome& out, bool pruned_case)
    {
        int key = out.found ? out.depth : -1;
        depth[key]++;
        pruned += pruned_case;
        squashed += out.granted - out.reads;
    }

    void time(const Outcome& out)
    {
        int key = out.found ? out.depth : -1;
        auto entry = latency.find(key);
        if (entry == latency.end())
            latency[key] = {out.cycles, out.cycles};
        else
            entry->second = {std::min(entry->second.first, out.cycles), std::max(entry->second.second, out.cycles)};
    }
};

// one search on a blocked flow, checked against the model, which then inserts it
bool run_blocked(Bench& bench, Table& table, const ngh::FlowRecord& record, Tally& tally, Outcome* last = nullptr)
{
    ngh::HashResult where = table.table.locate(record.key.pack());
    table.snapshot(bench.filter);
    Tree tree = explore(bench.filter, where.i1, where.i2);
    Outcome out = bench.search(where.i1, where.i2);
    ngh::TableInsert model = table.table.insert(record);
    bool ok = check_outcome(out, bench.filter, where.i1, where.i2, &model);
    if (model.ok)
        table.inserted(record);
    tally.add(out, tree.pruned > 0);
    if (last)
        *last = out;
    return ok;
}

// random fills and grants

void random_loads(Tally& tally)
{
    Table table(11);
    Bench bench(12);
    std::mt19937_64 random(13);
    const double loads[] = {0.80, 0.85, 0.90, 0.95, 0.98};
    const int trials[] = {300, 300, 400, 600, 600};
    for (int level = 0; level < 5; level++) {
        table.fill_to(loads[level]);
        std::map<int, int> reached;
        for (int trial = 0; trial < trials[level]; trial++) {
            Grants grants;
            grants.probability = 0.05 + 0.95 * double(random() % 1000) / 999.0;
            bench.set_grants(grants);
            ngh::HashResult where;
            ngh::FlowRecord record = table.blocked_record(where);
            Outcome out;
            bool ok = run_blocked(bench, table, record, tally, &out);
            if (ok && out.found)
                table.drop_one();
            reached[out.found ? out.depth : -1]++;
        }
        std::printf("load %.2f: depth 1 %d, depth 2 %d, depth 3 %d, no path %d\n", loads[level], reached[1],
                    reached[2], reached[3], reached[-1]);
    }
}

// latency per depth with a grant in every cycle

void latency(Tally& tally)
{
    Table table(21);
    Bench bench(22);
    table.fill_to(0.98);
    Grants always;
    bench.set_grants(always);
    for (int trial = 0; trial < 600; trial++) {
        ngh::HashResult where;
        ngh::FlowRecord record = table.blocked_record(where);
        Outcome out;
        run_blocked(bench, table, record, tally, &out);
        tally.time(out);
    }
}

// a flow with no path, then one slot freed at a chosen depth

bool blocked_without_path(Table& table, ngh::FlowRecord& record, ngh::HashResult& where, Tree& tree,
                          std::vector<uint16_t>& filter)
{
    for (int attempt = 0; attempt < 100000; attempt++) {
        record = table.blocked_record(where);
        table.snapshot(filter);
        tree = explore(filter, where.i1, where.i2);
        if (!tree.free_found)
            return true;
    }
    return false;
}

void directed(Tally& tally)
{
    Table table(31);
    Bench bench(32);
    table.fill_to(0.99);
    std::mt19937_64& random = table.random();
    std::vector<uint16_t> filter(SLOTS);

    struct Case {
        const char* name;
        Grants grants;
    };
    Grants always;
    Grants sparse;
    sparse.probability = 0.3;
    Grants withheld;
    withheld.probability = 0.7;
    withheld.stretch_chance = 0.02;
    withheld.stretch_max = 2000;

    for (const Case& c : {Case{"grant every cycle", always}, Case{"sparse grants", sparse},
                          Case{"grants withheld", withheld}}) {
        bench.set_grants(c.grants);
        std::map<int, int> reached;

        // free slot at depth 1, 2 and 3
        for (int depth = 1; depth <= 3; depth++) {
            for (int made = 0, attempt = 0; made < 20 && attempt < 2000; attempt++) {
                ngh::FlowRecord record;
                ngh::HashResult where;
                Tree tree;
                if (!blocked_without_path(table, record, where, tree, filter))
                    break;
                std::vector<uint32_t> candidates;
                for (uint32_t bucket : tree.targets[depth]) {
                    bool shallower = bucket == where.i1 || bucket == where.i2;
                    for (int d = 1; d < depth; d++)
                        shallower |= tree.targets[d].count(bucket) > 0;
                    if (!shallower)
                        candidates.push_back(bucket);
                }
                if (candidates.empty())
                    continue;
                uint32_t bucket = candidates[random() % candidates.size()];
                table.table.erase_slot(ngh::slot_index(bucket, random() % 4));
                Outcome out;
                run_blocked(bench, table, record, tally, &out);
                reached[out.found ? out.depth : -1]++;
                check(out.found && out.depth == depth, "coverage", "%s: case for depth %d gave found %d depth %d",
                      c.name, depth, out.found, out.depth);
                made++;
            }
        }

        // no path, and no path with a child left out because it is its parent's slot
        for (int made = 0, pruned = 0, attempt = 0; (made < 20 || pruned < 5) && attempt < 20000; attempt++) {
            ngh::FlowRecord record;
            ngh::HashResult where;
            Tree tree;
            if (!blocked_without_path(table, record, where, tree, filter))
                break;
            if (made >= 20 && tree.pruned == 0)
                continue;
            Outcome out;
            run_blocked(bench, table, record, tally, &out);
            reached[out.found ? out.depth : -1]++;
            check(!out.found && out.reads == 170 - tree.pruned, "coverage",
                  "%s: no-path case gave found %d reads %d, %d pruned", c.name, out.found, out.reads, tree.pruned);
            made++;
            pruned += tree.pruned > 0;
        }
        std::printf("%s: depth 1 %d, depth 2 %d, depth 3 %d, no path %d\n", c.name, reached[1], reached[2],
                    reached[3], reached[-1]);
        check(reached[1] > 0 && reached[2] > 0 && reached[3] > 0 && reached[-1] > 0, "coverage",
              "%s: a directed case was never reached", c.name);
    }

    // a bucket of the new flow has a free slot after all
    bench.set_grants(always);
    for (int trial = 0; trial < 40; trial++) {
        ngh::HashResult where;
        table.blocked_record(where);
        table.snapshot(bench.filter);
        uint32_t freed = ngh::slot_index(trial & 1 ? where.i2 : where.i1, random() % 4);
        bench.filter[freed] = 0;
        Outcome out = bench.search(where.i1, where.i2);
        check_outcome(out, bench.filter, where.i1, where.i2, nullptr);
        tally.time(out);
        check(out.found && out.depth == 0 && out.target == freed && out.reads == 1 + (trial & 1), "root",
              "free slot %04x gave found %d depth %d target %04x reads %d", freed, out.found, out.depth, out.target,
              out.reads);
    }
}

// resets in mid-search, each followed by a search in the first cycle after the reset

void resets(Tally& tally)
{
    Table table(41);
    Bench bench(42);
    table.fill_to(0.99);
    std::mt19937_64& random = table.random();
    std::vector<uint16_t> filter(SLOTS);
    int interrupted = 0;
    for (int trial = 0; trial < 200; trial++) {
        Grants grants;
        grants.probability = trial % 3 == 0 ? 1.0 : 0.5;
        bench.set_grants(grants);

        ngh::FlowRecord first;
        ngh::HashResult where;
        Tree tree;
        blocked_without_path(table, first, where, tree, filter);
        bench.filter = filter;
        int after = int(random() % 200);
        int length = 1 + int(random() % 3);
        interrupted += bench.reset_during(where.i1, where.i2, after, length);

        ngh::FlowRecord second = table.blocked_record(where);
        Outcome out;
        bool ok = run_blocked(bench, table, second, tally, &out);
        check(ok, "reset", "search after a reset at cycle %d of the one before was wrong", after);
    }
    std::printf("resets: %d searches cut short\n", interrupted);
    check(interrupted > 100, "coverage", "only %d resets fell inside a search", interrupted);
}

// back-to-back searches, each started in the done cycle of the one before

void back_to_back(Tally& tally)
{
    Table table(51);
    Bench bench(52);
    table.fill_to(0.95);
    Grants always;
    bench.set_grants(always);
    ngh::HashResult where;
    ngh::FlowRecord current = table.blocked_record(where);
    bool started = false;
    for (int trial = 0; trial < 100; trial++) {
        // the next flow's buckets stay full through this insert, which only fills a slot
        ngh::HashResult next_where;
        ngh::FlowRecord next = table.blocked_record(next_where);
        std::pair<uint32_t, uint32_t> chain{next_where.i1, next_where.i2};
        bool last = trial == 99;

        table.snapshot(bench.filter);
        Outcome out = bench.search(where.i1, where.i2, started, last ? nullptr : &chain);
        ngh::TableInsert model = table.table.insert(current);
        check_outcome(out, bench.filter, where.i1, where.i2, &model);
        if (model.ok)
            table.inserted(current);
        tally.add(out, false);

        current = next;
        where = next_where;
        started = !last;
    }
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Tally tally;

    random_loads(tally);
    directed(tally);
    resets(tally);
    back_to_back(tally);
    latency(tally);

    std::printf("\nsearches by result\n");
    for (auto& [depth, count] : tally.depth)
        std::printf("  %-8s %6d\n", depth < 0 ? "no path" : std::to_string(depth).c_str(), count);
    std::printf("searches with a child left out: %d, reads dropped after a hit: %d\n", tally.pruned, tally.squashed);
    std::printf("\ncycles from start to done, grant every cycle\n");
    for (auto& [depth, range] : tally.latency)
        std::printf("  %-8s %4d .. %4d\n", depth < 0 ? "no path" : std::to_string(depth).c_str(), range.first,
                    range.second);

    std::printf("\nchecks passed:");
    for (auto& [name, count] : passes)
        std::printf(" %s %d", name.c_str(), count);
    std::printf("\n");
    if (!failures.empty()) {
        for (auto& [name, count] : failures)
            std::printf("FAIL %s: %d failures\n", name.c_str(), count);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
