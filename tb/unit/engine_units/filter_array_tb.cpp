#include <array>
#include <cstdio>
#include <deque>
#include <random>
#include <vector>

#include "Vfilter_array.h"
#include "verilated.h"

namespace {

constexpr int BUCKETS = 16384;
constexpr int CLEAR_CYCLES = 16385;

using Bucket = std::array<uint16_t, 4>;

struct Request {
    bool read = false;
    uint32_t read_bucket = 0;
    bool write = false;
    uint32_t write_bucket = 0;
    int write_position = 0;
    uint16_t write_fp = 0;
};

class Bench {
public:
    Bench() : memory_(BUCKETS) {}

    // one cycle: drive, update the model as the design sees this cycle, then the clock edge
    void step(const Request& request, bool clear = false)
    {
        dut_.read_valid = request.read;
        dut_.read_bucket = request.read_bucket;
        dut_.write_valid = request.write;
        dut_.write_bucket = request.write_bucket;
        dut_.write_position = request.write_position;
        dut_.write_fp = request.write_fp;
        dut_.clear = clear;

        bool ready = cycle_ > clear_until_ && cleared_;
        expect(dut_.ready == ready, "ready");
        if (clear) {
            // reads whose result is not out yet are dropped
            if (!reads_.empty() && reads_.back().issued == cycle_ - 1)
                reads_.pop_back();
            clear_until_ = cycle_ + CLEAR_CYCLES - 1;
            cleared_ = true;
            ready = false;
            for (auto& bucket : memory_)
                bucket = {0, 0, 0, 0};
        }
        if (request.write && ready) {
            memory_[request.write_bucket][request.write_position] = request.write_fp;
            writes_++;
        }
        // a read sees every write made up to the cycle after it
        for (auto& read : reads_)
            if (read.issued == cycle_ - 1)
                read.expected = memory_[read.bucket];
        if (request.read && ready) {
            reads_.push_back({cycle_, request.read_bucket, {}});
            if (request.write && request.write_bucket == request.read_bucket)
                same_cycle_forwards_++;
        }
        if (request.write && ready && !reads_.empty() && reads_.front().issued == cycle_ - 1 &&
            request.write_bucket == reads_.front().bucket)
            next_cycle_forwards_++;
        tick();
    }

    void reset()
    {
        dut_.reset = 1;
        dut_.clear = 0;
        dut_.read_valid = 0;
        dut_.write_valid = 0;
        reads_.clear();
        dut_.eval();
        tick();
        dut_.reset = 0;
        cleared_ = false;
        clear_until_ = 0;
        expect(dut_.ready == 0, "ready low after reset");
    }

    int errors() const { return errors_; }
    uint64_t cycle() const { return cycle_; }
    void report() const
    {
        std::printf("filter_array: %llu results, %llu writes, %llu same-cycle and %llu next-cycle "
                    "forwards, %d errors\n",
                    (unsigned long long)results_, (unsigned long long)writes_,
                    (unsigned long long)same_cycle_forwards_,
                    (unsigned long long)next_cycle_forwards_, errors_);
    }
    uint64_t same_cycle_forwards() const { return same_cycle_forwards_; }
    uint64_t next_cycle_forwards() const { return next_cycle_forwards_; }

    void expect(bool condition, const char* what)
    {
        if (!condition) {
            if (errors_ < 20)
                std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, what);
            errors_++;
        }
    }

private:
    struct Read {
        uint64_t issued;
        uint32_t bucket;
        Bucket expected;
    };

    void tick()
    {
        dut_.clk = 1;
        dut_.eval();
        cycle_++;
        bool due = !reads_.empty() && reads_.front().issued + 2 == cycle_;
        expect(dut_.result_valid == due, due ? "result missing" : "unexpected result");
        if (due && dut_.result_valid) {
            const Read& read = reads_.front();
            for (int position = 0; position < 4; position++) {
                uint16_t fp = (dut_.result >> (12 * position)) & 0xfff;
                if (fp != read.expected[position] && errors_ < 20)
                    std::printf("bucket %u position %d: %03x, model %03x\n", read.bucket, position,
                                fp, read.expected[position]);
                expect(fp == read.expected[position], "result differs from the model");
            }
            results_++;
        }
        if (due)
            reads_.pop_front();
        dut_.clk = 0;
        dut_.eval();
    }

    Vfilter_array dut_;
    std::vector<Bucket> memory_;
    std::deque<Read> reads_;
    uint64_t cycle_ = 0;
    uint64_t clear_until_ = 0;
    bool cleared_ = false;
    uint64_t results_ = 0, writes_ = 0, same_cycle_forwards_ = 0, next_cycle_forwards_ = 0;
    int errors_ = 0;
};

class Traffic {
public:
    explicit Traffic(uint64_t seed) : rng_(seed)
    {
        for (auto& bucket : hot_)
            bucket = rng_() % BUCKETS;
    }

    Request next(int read_percent, int write_percent)
    {
        Request request;
        request.read = int(rng_() % 100) < read_percent;
        request.read_bucket = bucket();
        request.write = int(rng_() % 100) < write_percent;
        request.write_bucket = bucket();
        request.write_position = rng_() & 3;
        request.write_fp = rng_() & 0xfff;
        return request;
    }

    uint32_t random_bucket() { return rng_() % BUCKETS; }

private:
    uint32_t bucket() { return (rng_() & 3) ? hot_[rng_() % hot_.size()] : rng_() % BUCKETS; }

    std::mt19937_64 rng_;
    std::array<uint32_t, 6> hot_;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Traffic traffic(0xf117e4);
    bench.reset();

    // nothing is valid before the first clear
    for (int i = 0; i < 10; i++)
        bench.step(traffic.next(100, 50));

    // clear with traffic offered throughout, which must be ignored
    bench.step(traffic.next(100, 50), true);
    for (int i = 1; i < CLEAR_CYCLES; i++)
        bench.step(traffic.next(100, 100));

    // every bucket reads zero, the first read in the first ready cycle
    for (uint32_t bucket = 0; bucket < BUCKETS; bucket++) {
        Request request;
        request.read = true;
        request.read_bucket = bucket;
        bench.step(request);
    }

    // random traffic over a few hot buckets, at several mixes
    const int mixes[][2] = {{100, 100}, {90, 30}, {50, 90}, {100, 10}};
    for (const auto& mix : mixes)
        for (int i = 0; i < 60000; i++)
            bench.step(traffic.next(mix[0], mix[1]));

    // a clear in mid-traffic, then an access in the first ready cycle
    bench.step(traffic.next(100, 100), true);
    for (int i = 1; i < CLEAR_CYCLES; i++)
        bench.step(traffic.next(100, 100));
    for (int i = 0; i < 20000; i++)
        bench.step(traffic.next(100, 60));

    // a reset in mid-traffic, then clear and traffic again
    bench.reset();
    for (int i = 0; i < 5; i++)
        bench.step(traffic.next(100, 50));
    bench.step(traffic.next(100, 100), true);
    for (int i = 1; i < CLEAR_CYCLES; i++)
        bench.step(traffic.next(50, 50));
    for (int i = 0; i < 20000; i++)
        bench.step(traffic.next(100, 60));
    Request idle;
    bench.step(idle);
    bench.step(idle);

    bench.report();
    bool forwarded = bench.same_cycle_forwards() > 1000 && bench.next_cycle_forwards() > 1000;
    if (!forwarded)
        std::printf("FAIL too few forwarding cases\n");
    bool pass = bench.errors() == 0 && forwarded;
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
