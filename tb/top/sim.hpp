#pragma once

#include <cmath>
#include <cstdint>
#include <functional>
#include <map>
#include <queue>
#include <string>
#include <vector>

namespace tb {

using Time = uint64_t;  // picoseconds

constexpr Time ns(double value) { return static_cast<Time>(value * 1000.0 + 0.5); }
constexpr Time us(double value) { return static_cast<Time>(value * 1000000.0 + 0.5); }

class Scheduler {
public:
    using Action = std::function<void()>;

    Time now() const { return now_; }
    bool empty() const { return queue_.empty(); }
    Time next() const { return queue_.top().time; }

    void at(Time time, Action action) {
        if (time < now_)
            time = now_;
        queue_.push(Event{time, order_++, std::move(action)});
    }
    void after(Time delay, Action action) { at(now_ + delay, std::move(action)); }

    // events added at the current time by these actions run in the same step
    void run_step() {
        now_ = queue_.top().time;
        while (!queue_.empty() && queue_.top().time == now_) {
            Action action = std::move(const_cast<Event&>(queue_.top()).action);
            queue_.pop();
            action();
        }
    }

private:
    struct Event {
        Time time;
        uint64_t order;
        Action action;
        bool operator>(const Event& other) const {
            return time != other.time ? time > other.time : order > other.order;
        }
    };
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> queue_;
    Time now_ = 0;
    uint64_t order_ = 0;
};

struct ClockSpec {
    double mhz = 125.0;
    double offset_ppm = 0.0;
    double drift_ppm = 0.0;        // amplitude of a slow sine on top of the offset
    double drift_period_us = 200.0;
    double drift_phase = 0.0;      // radians
    Time start = 0;
};

// A free-running clock whose half periods follow offset + drift. Edge times are
// accumulated in double precision, so a 1 ppm offset is kept on average even though
// a single half period moves by well under a picosecond.
class Clock {
public:
    using Edge = std::function<void(bool level)>;

    Clock(Scheduler& scheduler, ClockSpec spec, Edge edge)
        : scheduler_(scheduler), spec_(spec), edge_(std::move(edge)) {}

    void start() {
        if (running_)
            return;
        running_ = true;
        ++generation_;
        next_edge_ = std::max<double>(static_cast<double>(scheduler_.now()), static_cast<double>(spec_.start));
        schedule();
    }

    // the level is held, as a stopped oscillator or a gated PHY clock would
    void stop() {
        running_ = false;
        ++generation_;
    }

    bool running() const { return running_; }
    bool level() const { return level_; }
    const ClockSpec& spec() const { return spec_; }
    void set_offset(double ppm) { spec_.offset_ppm = ppm; }

    double ppm_at(Time time) const {
        double phase = 2.0 * M_PI * static_cast<double>(time) / (spec_.drift_period_us * 1e6) + spec_.drift_phase;
        return spec_.offset_ppm + spec_.drift_ppm * std::sin(phase);
    }

    double nominal_half_ps() const { return 1e6 / (2.0 * spec_.mhz); }

private:
    void schedule() {
        uint64_t generation = generation_;
        scheduler_.at(static_cast<Time>(std::llround(next_edge_)), [this, generation] {
            if (generation != generation_)
                return;
            level_ = !level_;
            edge_(level_);
            next_edge_ += nominal_half_ps() * (1.0 - 1e-6 * ppm_at(scheduler_.now()));
            schedule();
        });
    }

    Scheduler& scheduler_;
    ClockSpec spec_;
    Edge edge_;
    bool running_ = false;
    bool level_ = false;
    uint64_t generation_ = 0;
    double next_edge_ = 0.0;
};

// a deterministic generator, so a seed names a run exactly
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
    uint64_t next() {
        state_ ^= state_ >> 12;
        state_ ^= state_ << 25;
        state_ ^= state_ >> 27;
        return state_ * 0x2545F4914F6CDD1Dull;
    }
    uint32_t below(uint32_t limit) { return limit ? static_cast<uint32_t>(next() % limit) : 0; }
    double uniform(double low, double high) {
        return low + (high - low) * static_cast<double>(next() >> 11) / 9007199254740992.0;
    }

private:
    uint64_t state_;
};

// failures are counted per check name, so a report shows which check tripped
class Checks {
public:
    void pass(const std::string& name) { ++passed_; (void)name; }
    void fail(const std::string& name, const std::string& detail);
    bool expect(bool condition, const std::string& name, const std::string& detail) {
        if (condition)
            pass(name);
        else
            fail(name, detail);
        return condition;
    }
    uint64_t passed() const { return passed_; }
    uint64_t failed() const { return failed_; }
    const std::map<std::string, uint64_t>& failed_by_name() const { return failed_by_name_; }
    void set_time(const Scheduler* scheduler) { scheduler_ = scheduler; }
    bool quiet = false;

private:
    uint64_t passed_ = 0;
    uint64_t failed_ = 0;
    uint64_t printed_ = 0;
    std::map<std::string, uint64_t> failed_by_name_;
    const Scheduler* scheduler_ = nullptr;
};

}  // namespace tb
