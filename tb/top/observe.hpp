#pragma once

#include <array>
#include <memory>
#include <string>
#include <vector>

#include "ngh_model.hpp"
#include "sim.hpp"

class Vngauruhoe_chip;

namespace tb {

class Scoreboard;
class SramModel;

// a lane lookup that the match stage decided, with the room its miss had in that cycle
struct Decision {
    int lane = 0;
    ngh::PackedKey key;
    ngh::TableRoom room;
};

// Reads the match stage of the RTL build through the signals that tb/top/observe.vlt makes public.
// The netlist and port-only builds have no such signals, and there visible() is false.
class DecisionProbe {
public:
    static bool visible();
    // called before every rising core_clk edge; adds the decisions made at the edge before
    void sample(Vngauruhoe_chip& chip, uint8_t pending_share, std::vector<Decision>& out);

private:
    bool primed_ = false;
    bool pending_room_ = true;
    bool attachment_room_ = true;
    uint64_t owned_ = 0;
    // per lookup context of the match stage
    std::array<bool, 16> undecided_{};
    std::array<int, 16> lane_{};
    std::array<ngh::PackedKey, 16> key_{};
};

// a lane lookup at the match stage, on its first pass or going round again
struct LookupPass {
    Time at = 0;
    int lane = 0;
    ngh::PackedKey key;
    bool again = false;
};

// Reads every pass of a lane lookup through the match stage of either RTL build. The netlist and
// port-only builds have a stand-in whose visible() is false.
class PassProbe {
public:
    static bool visible();
    void sample(Vngauruhoe_chip& chip, Time now, std::vector<LookupPass>& out);
};

// a frame that the egress of a lane dropped at the latency limit, with the time at which the lane
// stamped its 64th byte, which names the frame
struct LatencyDrop {
    int lane = 0;
    Time at = 0;
    Time stamped = 0;
};

// Reads the egress decisions of every lane in the RTL build, as DecisionProbe does the match stage.
class DropProbe {
public:
    static bool visible();
    void sample(Vngauruhoe_chip& chip, Time now, std::vector<LatencyDrop>& out);

private:
    std::array<std::array<Time, 128>, ngh::PORTS> stamped_{};
};

// Drives the model in the match order of the pipelined engine, from its order and order_room streams,
// as the engine's own testbench does. The builds with PIPELINED_ENGINE have it, the netlist build
// through the record of the RTL run. Elsewhere visible() is false and the model is driven from the pins.
class OrderStream {
public:
    OrderStream(ngh::FlowEngine& model, Scoreboard& scoreboard, Checks& checks, SramModel& sram);
    ~OrderStream();
    static bool visible();
    // called before every rising core_clk edge
    void sample(Vngauruhoe_chip& chip, Time now);
    void core_reset();
    // the model's own sweep at a tick, which the engine's age commits must then match
    void tick(uint16_t now);
    bool sweeping() const;
    // a planted fault: the fifth verdict of the engine with its code changed, the first age commit
    // or abandon not given to the model, or the first move given with its destination in the next bucket
    bool plant(const std::string& fault);
    // The RTL build can write what it reads from the engine to a record, and any build can run the
    // model from such a record instead of the engine. The header names the case and seed.
    void record_to(const std::string& path, const std::string& header);
    void replay_from(const std::string& path, const std::string& header);
    void finish();
    std::string summary() const;

private:
    struct State;
    std::unique_ptr<State> state_;
};

}  // namespace tb
