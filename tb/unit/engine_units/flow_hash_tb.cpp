#include <cstdio>
#include <cstdlib>
#include <deque>
#include <iterator>
#include <random>
#include <vector>

#include "Vflow_hash.h"
#include "ngh_model.hpp"
#include "verilated.h"

namespace {

constexpr int LATENCY = 3;
// per byte table, sixteen high values, sixteen low values and a last pass of writes
constexpr int FILL_CYCLES = (ngh::NIBBLES + 1) / 2 * 33 * ngh::HASH_ROUNDS + 1;
constexpr int FILTER_CLEAR_CYCLES = 16384;

// the engine accepts lookups only when both the filter clear and the fill are done
static_assert(FILL_CYCLES < FILTER_CLEAR_CYCLES, "table fill outlasts the filter clear");

struct Expected {
    uint32_t sequence;
    ngh::HashResult result;
};

ngh::PackedKey random_key(std::mt19937_64* rng)
{
    ngh::PackedKey key;
    if (!rng)
        return key;
    key.lo = (*rng)();
    key.hi = (*rng)() & ((1ull << (ngh::KEY_W - 64)) - 1);
    return key;
}

class Bench {
public:
    Bench() { dut_.clk = 0; }

    void tick()
    {
        dut_.clk = 1;
        dut_.eval();
        cycle_++;
        check_outputs();
        dut_.clk = 0;
        dut_.eval();
    }

    void reset()
    {
        idle_inputs();
        dut_.reset = 1;
        pipeline_.clear();
        dut_.eval();
        tick();
        tick();
        dut_.reset = 0;
        expect(dut_.ready == 0, "ready low after reset");
    }

    // returns the number of cycles from the fill cycle to the first ready cycle;
    // keys offered while the tables fill must be ignored
    int fill(uint64_t seed, std::mt19937_64* traffic = nullptr)
    {
        dut_.seed = seed;
        dut_.fill = 1;
        pipeline_.clear();
        model_.set_seed(seed);
        drive(random_key(traffic), traffic != nullptr);
        dut_.fill = 0;
        int cycles = 1;
        while (!dut_.ready && cycles < 2 * FILTER_CLEAR_CYCLES) {
            drive(random_key(traffic), traffic != nullptr);
            cycles++;
        }
        return cycles;
    }

    void drive(const ngh::PackedKey& key, bool valid)
    {
        dut_.in_valid = valid;
        dut_.in_key[0] = uint32_t(key.lo);
        dut_.in_key[1] = uint32_t(key.lo >> 32);
        dut_.in_key[2] = uint32_t(key.hi);
        dut_.in_key[3] = uint32_t(key.hi >> 32) & 0x3fffff;
        dut_.in_user = sequence_;
        if (valid && dut_.ready && !dut_.fill)
            pipeline_.push_back({cycle_ + LATENCY, {sequence_, model_.hash(key)}});
        sequence_++;
        tick();
        dut_.in_valid = 0;
    }

    // a fill drops every hash still in the pipeline
    void drop_pipeline() { pipeline_.clear(); }

    void drain()
    {
        for (int i = 0; i <= LATENCY; i++)
            tick();
        expect(pipeline_.empty(), "every hash came out");
    }

    Vflow_hash& dut() { return dut_; }
    const ngh::FlowHash& model() const { return model_; }
    int errors() const { return errors_; }
    int hashes() const { return hashes_; }
    int zero_fixes() const { return zero_fixes_; }

    void expect(bool condition, const char* what)
    {
        if (!condition) {
            if (errors_ < 20)
                std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, what);
            errors_++;
        }
    }

private:
    struct Pending {
        uint64_t due;
        Expected expected;
    };

    void idle_inputs()
    {
        dut_.in_valid = 0;
        dut_.fill = 0;
        dut_.seed = 0;
    }

    void check_outputs()
    {
        bool due = !pipeline_.empty() && pipeline_.front().due == cycle_;
        if (dut_.out_valid != due) {
            expect(false, due ? "hash missing at its fixed latency" : "unexpected out_valid");
            if (due)
                pipeline_.pop_front();
            return;
        }
        if (!due)
            return;
        Expected e = pipeline_.front().expected;
        pipeline_.pop_front();
        hashes_++;
        if (e.result.h >> ngh::BUCKET_W == 0)
            zero_fixes_++;
        expect(dut_.out_user == e.sequence, "user field out of order");
        if (dut_.out_i1 != e.result.i1 && errors_ < 3)
            std::printf("seq %u: i1 %04x f %03x i2 %04x, model i1 %04x f %03x i2 %04x\n", e.sequence,
                        dut_.out_i1, dut_.out_f, dut_.out_i2, e.result.i1, e.result.fp, e.result.i2);
        expect(dut_.out_i1 == e.result.i1, "i1 differs from the model");
        expect(dut_.out_f == e.result.fp, "f differs from the model");
        expect(dut_.out_i2 == e.result.i2, "i2 differs from the model");
    }

    Vflow_hash dut_;
    ngh::FlowHash model_;
    std::deque<Pending> pipeline_;
    uint64_t cycle_ = 0;
    uint32_t sequence_ = 0;
    int errors_ = 0;
    int hashes_ = 0;
    int zero_fixes_ = 0;
};

// keys whose raw fingerprint is zero, found with the model
std::vector<ngh::PackedKey> zero_fingerprint_keys(const ngh::FlowHash& model, std::mt19937_64& rng,
                                                   int count)
{
    std::vector<ngh::PackedKey> keys;
    while (int(keys.size()) < count) {
        ngh::PackedKey key = random_key(&rng);
        if (model.hash(key).h >> ngh::BUCKET_W == 0)
            keys.push_back(key);
    }
    return keys;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::mt19937_64 rng(0x5eed0001);
    Bench bench;
    bench.reset();

    // nothing is accepted before the first fill
    bench.drive(random_key(&rng), true);
    bench.drain();

    const uint64_t seeds[] = {ngh::HASH_SEED_DEFAULT, 0, ~0ull, 0x0123456789abcdefull,
                              0x5a17c0ffee0ddba1ull, 0x723f45b48d59e424ull, rng(), rng()};
    const int zero_wanted = 6 * int(std::size(seeds));
    int fill_cycles = 0;
    for (uint64_t seed : seeds) {
        fill_cycles = bench.fill(seed);
        bench.expect(fill_cycles == FILL_CYCLES, "fill time");

        // every table entry through keys whose bytes are all one value
        for (int value = 0; value < 256; value++) {
            ngh::PackedKey key;
            for (int n = 0; n < ngh::NIBBLES; n++) {
                uint64_t nibble = uint64_t(n % 2 ? value >> 4 : value & 15);
                int bit = 4 * n;
                if (bit < 64)
                    key.lo |= nibble << bit;
                else
                    key.hi |= nibble << (bit - 64);
            }
            key.hi &= (1ull << (ngh::KEY_W - 64)) - 1;
            bench.drive(key, true);
        }

        // single-bit keys
        for (int bit = 0; bit < ngh::KEY_W; bit++) {
            ngh::PackedKey key;
            if (bit < 64)
                key.lo = 1ull << bit;
            else
                key.hi = 1ull << (bit - 64);
            bench.drive(key, true);
        }

        for (const auto& key : zero_fingerprint_keys(bench.model(), rng, 6))
            bench.drive(key, true);

        // random keys, back to back and with gaps
        for (int i = 0; i < 4000; i++)
            bench.drive(random_key(&rng), (rng() & 3) != 0);
        bench.drain();
    }

    // a fill in mid-traffic drops the hashes in flight and ignores keys until ready
    for (int i = 0; i < 5; i++)
        bench.drive(random_key(&rng), true);
    bench.expect(bench.fill(0x1111222233334444ull, &rng) == FILL_CYCLES, "fill time in traffic");
    for (int i = 0; i < 500; i++)
        bench.drive(random_key(&rng), true);
    bench.drain();

    // reset in mid-traffic, then the first cycle after the refill
    for (int i = 0; i < 3; i++)
        bench.drive(random_key(&rng), true);
    bench.reset();
    bench.drive(random_key(&rng), true);
    bench.drain();
    bench.fill(ngh::HASH_SEED_DEFAULT);
    bench.drive(random_key(&rng), true);
    bench.drain();

    std::printf("flow_hash: fill %d cycles, %d hashes, %d zero fingerprints, %d errors\n", fill_cycles,
                bench.hashes(), bench.zero_fixes(), bench.errors());
    if (bench.zero_fixes() < zero_wanted)
        std::printf("FAIL too few zero-fingerprint cases\n");
    bool pass = bench.errors() == 0 && bench.zero_fixes() >= zero_wanted;
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
