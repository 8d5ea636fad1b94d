#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <string>

#include "pipe_fields.hpp"
#include "sim.hpp"

class Vngauruhoe_chip;

namespace tb {

// what the order stream takes from the pipelined engine and the lanes before one rising core_clk edge
struct OrderCycle {
    bool reset = false;
    uint16_t lane_epochs = 0;
    uint16_t now = 0;
    int control = 0;
    bool takeover = false;
    bool sweep_busy = false;
    bool maintain_empty = true;         // maintenance register holds no operation

    bool takeover_start = false;
    int epoch_start = -1;               // lane whose EV_EPOCH the new-flow unit took
    bool offer = false;                 // insert offer taken by maintenance
    ngh::PackedKey offer_key;
    bool abandon = false;               // abandon made by the new-flow unit, seen in release_go
    ngh::PackedKey abandon_key;
    bool order_valid = false;
    pipetb::Order order;
    bool filter_write = false;          // port B write
    uint16_t filter_write_fp = 0;
    uint32_t filter_write_slot = 0;
    bool push_match = false;            // event pushes, of which kind and release entry are kept
    bool push_record = false;
    pipetb::Event event_match;
    pipetb::Event event_record;
    bool delete_commit = false;         // match_loop M2 holds a delete commit
    bool arrival = false;               // first pass of a lane lookup at M1
    pipetb::Op arrival_op;
    bool room_valid = false;
    pipetb::OrderRoom room;
    uint8_t verdict_valid = 0;
    std::array<uint16_t, 8> verdict{};
    uint8_t stamped = 0;                // lanes that stamped a descriptor at the 64th byte
    std::array<uint8_t, 8> stamp_index{};
};

// Reads a cycle from the engine's internal signals. Only the RTL build of the pipelined engine can.
bool engine_readable();
void read_engine(Vngauruhoe_chip& chip, OrderCycle& cycle);

// The record holds one line for every cycle that differs from an idle one, numbered by core_clk edge,
// so a build without the engine's signals can run the model in the RTL's match order.
class OrderWriter {
public:
    bool open(const std::string& path, const std::string& header);
    void write(uint64_t number, Time at, const OrderCycle& cycle);
    bool close(uint64_t number, Time at);
    bool is_open() const { return file_ != nullptr; }
    ~OrderWriter();

private:
    std::FILE* file_ = nullptr;
    OrderCycle last_;
    bool first_ = true;
};

class OrderReader {
public:
    // an empty error means the record is open and its header is the one expected
    std::string open(const std::string& path, const std::string& header);
    // the cycle with the given number, or an error if the record names another time for it
    std::string next(uint64_t number, Time at, OrderCycle& cycle);
    // whether the run ended where the recorded one did, with every line taken; after an error the
    // record gives idle cycles and no further error
    std::string finish(uint64_t number, Time at);
    bool is_open() const { return file_ != nullptr; }
    ~OrderReader();

private:
    std::string read_line();
    std::FILE* file_ = nullptr;
    std::string path_;
    std::string line_;
    uint64_t line_number_ = 0;
    uint64_t next_cycle_ = 0;
    Time next_at_ = 0;
    bool ended_ = false;
    bool broken_ = false;
    uint64_t end_cycle_ = 0;
    Time end_at_ = 0;
    OrderCycle base_;
};

}  // namespace tb
