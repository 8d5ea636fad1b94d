#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <vector>

#include "sim.hpp"

namespace tb {

struct SramPins {
    uint32_t a = 0;
    uint8_t bw_n = 0xF;
    bool clk = false;
    bool cen_n = true;
    bool ce_n = true;
    bool adv_ld_n = false;
    bool we_n = true;
    bool oe_n = true;
    uint64_t dq_out = 0;
    uint64_t dq_en = 0;
};

// Output timing of a 200 MHz pipelined NoBL part, assumed figures. board moves the read
// data by the I/O and board delay that a zero-delay simulation lacks.
struct SramTiming {
    Time clock_to_output = ns(3.0);
    Time output_hold = ns(1.3);
    Time clock_to_low_z = ns(1.3);
    Time clock_to_high_z = ns(3.0);
    Time board = 0;
};

struct SramStats {
    uint64_t cycles = 0;
    uint64_t stalled = 0;     // CEN# high
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t deselects = 0;
    uint64_t read_to_write = 0;
    uint64_t write_to_read = 0;
    uint64_t cut_writes = 0;
};

class SramModel {
public:
    static constexpr uint32_t WORDS = 1u << 19;
    static constexpr uint64_t MASK = (1ull << 36) - 1;

    SramModel(Scheduler& scheduler, Checks& checks, uint64_t seed, SramTiming timing = {});

    // after every evaluation
    void observe(const SramPins& pins);
    // the bus as the chip reads it
    uint64_t bus(const SramPins& pins) const;

    bool peek(uint32_t address, uint64_t& value) const;
    void poke(uint32_t address, uint64_t value);
    const SramStats& stats() const { return stats_; }
    bool driving() const { return drive_; }

    // reserved words 4 to 7 of a slot are never written by the chip
    bool check_reserved = true;
    bool cut_writes = false;     // set by the bench while the chip's SRAM side is reset

    // every access as the part registers it, for cases that time themselves by the chip's own operations
    std::function<void(uint32_t address, bool write)> on_access;

private:
    struct Op {
        bool valid = false;
        bool write = false;
        uint32_t address = 0;
        uint8_t bw_n = 0xF;
    };

    void clock_edge(const SramPins& pins);
    void start_read(uint32_t address);
    void release();

    Scheduler& scheduler_;
    Checks& checks_;
    SramTiming timing_;
    Random random_;
    std::vector<uint64_t> memory_;
    std::vector<uint8_t> written_;   // byte lanes written, one bit each
    SramPins previous_;
    bool started_ = false;
    std::array<Op, 2> pipe_{};
    Op load_;
    uint32_t burst_ = 0;
    bool last_was_read_ = false;
    bool accessed_ = false;

    bool drive_ = false;
    bool owns_ = false;
    bool reading_ = false;
    uint64_t value_ = 0;
    uint64_t floating_ = 0;
    SramStats stats_;
};

}  // namespace tb
