#include "sram.hpp"

#include <cstdio>
#include <string>

namespace tb {

namespace {

std::string address_text(uint32_t address) {
    char text[64];
    std::snprintf(text, sizeof text, "0x%05x (slot %u word %u)", address, address >> 3, address & 7);
    return text;
}

uint64_t lane_mask(int lane) { return 0x1FFull << (9 * lane); }

}  // namespace

SramModel::SramModel(Scheduler& scheduler, Checks& checks, uint64_t seed, SramTiming timing)
    : scheduler_(scheduler), checks_(checks), timing_(timing), random_(seed), memory_(WORDS), written_(WORDS) {
    for (auto& word : memory_)
        word = random_.next() & MASK;
    floating_ = random_.next() & MASK;
}

bool SramModel::peek(uint32_t address, uint64_t& value) const {
    value = memory_[address & (WORDS - 1)];
    return written_[address & (WORDS - 1)] == 0xF;
}

void SramModel::poke(uint32_t address, uint64_t value) {
    memory_[address & (WORDS - 1)] = value & MASK;
    written_[address & (WORDS - 1)] = 0xF;
}

uint64_t SramModel::bus(const SramPins& pins) const {
    uint64_t sram = (drive_ && !pins.oe_n) ? MASK : 0;
    uint64_t chip = pins.dq_en & ~sram & MASK;
    return (sram & value_) | (chip & pins.dq_out) | (~sram & ~chip & floating_ & MASK);
}

void SramModel::observe(const SramPins& pins) {
    if (!started_) {
        started_ = true;
        previous_ = pins;
        return;
    }
    // inputs are taken as they stood before the edge, as the part's hold time would have it
    if (pins.clk && !previous_.clk)
        clock_edge(previous_);

    if (owns_ && !pins.oe_n && (pins.dq_en & MASK)) {
        char text[96];
        std::snprintf(text, sizeof text, "chip drives DQ (enable 0x%09llx) while the SRAM drives it",
                      static_cast<unsigned long long>(pins.dq_en & MASK));
        checks_.fail("sram_contention", text);
    }
    previous_ = pins;
}

void SramModel::clock_edge(const SramPins& pins) {
    ++stats_.cycles;
    floating_ = random_.next() & MASK;
    if (pins.cen_n) {
        ++stats_.stalled;
        return;
    }

    // address stage
    Op op;
    if (!pins.adv_ld_n) {
        if (!pins.ce_n) {
            op.valid = true;
            op.write = !pins.we_n;
            op.address = pins.a & (WORDS - 1);
            op.bw_n = pins.bw_n;
            load_ = op;
            burst_ = 0;
        } else {
            load_ = Op{};
            ++stats_.deselects;
        }
    } else if (load_.valid) {
        // linear burst on A[1:0]
        ++burst_;
        op = load_;
        op.address = (load_.address & ~3u) | ((load_.address + burst_) & 3u);
        op.bw_n = pins.bw_n;
    } else {
        ++stats_.deselects;
    }

    // read data leaves after the next enabled edge, write data is taken at the second,
    // so reads and writes hold the bus in the same cycle
    Op read = pipe_[0];
    Op data = pipe_[1];
    pipe_[1] = pipe_[0];
    pipe_[0] = op;

    if (op.valid && on_access)
        on_access(op.address, op.write);
    if (op.valid && op.write && last_was_read_)
        ++stats_.read_to_write;
    if (op.valid && !op.write && accessed_ && !last_was_read_)
        ++stats_.write_to_read;
    if (op.valid) {
        last_was_read_ = !op.write;
        accessed_ = true;
    }

    if (data.valid && data.write) {
        ++stats_.writes;
        if (check_reserved && (data.address & 4))
            checks_.fail("sram_reserved", "write to reserved word " + address_text(data.address));
        for (int lane = 0; lane < 4; ++lane) {
            if (data.bw_n & (1 << lane))
                continue;
            uint64_t mask = lane_mask(lane);
            // an sram_clk reset may cut a write between its address and its data, which leaves
            // the word unknown: it is marked unwritten, so that reading it later still fails
            if ((pins.dq_en & mask) != mask && cut_writes) {
                written_[data.address] &= static_cast<uint8_t>(~(1 << lane));
                ++stats_.cut_writes;
                continue;
            }
            if ((pins.dq_en & mask) != mask)
                checks_.fail("sram_write_undriven", "write data lane " + std::to_string(lane) +
                                                        " not driven at " + address_text(data.address));
            memory_[data.address] = (memory_[data.address] & ~mask) | (pins.dq_out & mask);
            written_[data.address] |= 1 << lane;
        }
    }

    if (read.valid && !read.write) {
        ++stats_.reads;
        start_read(read.address);
    } else {
        release();
    }
}

// The part leaves low-Z after tCLZ with data still settling, so a capture before
// tCO sees a poison value rather than the word. The bus is owned per cycle for the
// contention check, while the values on it arrive later by the board delay. Each read
// schedules its own changes, which fall in time order without cancelling each other.
void SramModel::start_read(uint32_t address) {
    uint64_t word = memory_[address];
    if (written_[address] != 0xF)
        checks_.fail("sram_read_unwritten", "read of unwritten " + address_text(address));
    uint64_t poison = random_.next() & MASK;
    bool continuing = reading_;
    reading_ = true;

    scheduler_.after(timing_.clock_to_low_z, [this] { owns_ = true; });
    scheduler_.after(timing_.board + (continuing ? timing_.output_hold : timing_.clock_to_low_z), [this, poison] {
        drive_ = true;
        value_ = poison;
    });
    scheduler_.after(timing_.board + timing_.clock_to_output, [this, word] { value_ = word; });
}

void SramModel::release() {
    owns_ = false;
    if (!reading_)
        return;
    reading_ = false;
    uint64_t poison = random_.next() & MASK;
    scheduler_.after(timing_.board + timing_.output_hold, [this, poison] { value_ = poison; });
    scheduler_.after(timing_.board + timing_.clock_to_high_z, [this] {
        if (!reading_)
            drive_ = false;
    });
}

}  // namespace tb
