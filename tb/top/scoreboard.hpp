#pragma once

#include <array>
#include <deque>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "frames.hpp"
#include "ngh_regs.h"
#include "ngh_model.hpp"
#include "observe.hpp"
#include "rgmii.hpp"
#include "sim.hpp"

namespace tb {

// lane counters in register order, less the two byte counts ahead of TX_UNDERRUNS
enum Counter {
    RX_FRAMES, RX_FCS, RX_ERR, RX_RUNT, RX_GIANT, RX_OVERRUN, RX_MALFORMED, TX_FRAMES, TX_ABORTS,
    DROP_DENY, DROP_CAP, DROP_LATENCY, DROP_HOLD, DROP_BUFFER, DROP_RESET, DROP_OTHER, DROP_NOSTATE, DROP_BAD,
    TX_UNDERRUNS, COUNTERS
};
const char* counter_name(int counter);

enum class Wire { good, fcs, rx_er, runt, giant, stopped };

struct Record {
    uint64_t id = 0;
    int port = 0;
    Bytes bytes;
    size_t id_offset = 0;
    Wire wire = Wire::good;
    ngh::ParsedFrame parsed;
    std::string flow;              // ingress port and key, for order within the flow
    Time queued = 0;
    Time end = 0;
    bool ended = false;
    bool looked_up = false;
    Time keyed = 0;                // key and the four bytes after it across the pins
    bool deferred = false;         // needs pending room, so the model takes it when the chip decides it
    ngh::Handle handle = 0;
    bool verdict = false;
    uint8_t code = 0;
    bool loose = false;            // fate depends on timing the model cannot see
    bool detached = false;         // its lane was reset, the model has closed it
    bool must_abort = false;       // long bad frame that cut-through must have started
    bool must_underrun = false;    // cut through and then starved, so the transmit FIFO must run dry
    bool may_release = false;      // may still find its flow pending, so V_FWD_NEW is as good as V_FWD_HIT
    bool seen = false;
    bool aborted = false;
    bool underrun = false;         // left with TX_ER on its last byte alone
    Time verdict_seen = 0;         // pipelined build: the engine's verdict reached the lane
    Time out_first = 0;
    Time out_start = 0;            // first preamble byte out
    Time out_last = 0;
};

class Scoreboard {
public:
    Scoreboard(Scheduler& scheduler, Checks& checks, ngh::FlowEngine& engine);

    // frames are registered before they are queued on the PHY
    Record& add(int port, const Frame& frame, const Impairment& impairment);
    void wire_progress(const WireEvent& event);
    void wire_end(const WireEvent& event);
    void received(const Received& frame);

    // frames in flight around a reset may go either way
    void loosen(Time from, Time to, int port = -1);
    void set_overload(bool on) { overload_.fill(on); }
    // a port whose receive clock outruns tx_clk loses its surplus frames at the latency limit
    void set_overload(int port, bool on) { overload_[port] = on; }
    void set_latency_bound(Time bound) { latency_bound_ = bound; }
    // an established frame may be dropped at the latency limit, but only while a released frame
    // holds the wire of its egress
    void set_release_drops(bool on) { release_drops_ = on; }
    bool release_drops() const { return release_drops_; }
    void latency_dropped(const LatencyDrop& drop) { latency_drops_.push_back(drop); }
    // the drops come from the RTL run of the same case and seed
    void set_drops_replayed(bool on) { drops_replayed_ = on; }

    // A lookup that needs a pending entry or an attachment enters the model when the chip's match
    // stage decides it, with the room the chip had in that cycle, so cap drops of full tables and
    // shares are predicted. Only the RTL build can see the decisions.
    void set_room_from_chip(bool on);
    bool room_from_chip() const { return room_from_chip_; }
    void decided(const Decision& decision);

    // With the pipelined engine the model takes every lookup when the engine picks it, in match
    // order, and every end status when the engine applies it (OrderStream).
    bool ordered() const { return ordered_; }
    Record* picked(int lane, const ngh::PackedKey& key, Time stamped);
    void bind(Record& record, ngh::Handle handle);
    void model_verdict(const ngh::Verdict& verdict);

    void clear();
    void lane_reset(int port, bool enabled);
    void core_reset();
    // a reset of the transmit side cuts the frame on the wire, which then leaves short and unmarked
    void allow_cut(Time from, Time to) { cut_from_ = from; cut_to_ = to; }
    bool settled() const;          // every frame that must come out has come out
    std::string unsettled(size_t most) const;
    void finish();                 // fate of every frame
    void check_counters(const std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS>& value,
                        const std::vector<int>& ports);

    // a planted fault: one byte of the n-th received frame is flipped before checking
    uint64_t corrupt_frame = 0;

    size_t frames() const { return records_.size(); }
    uint64_t forwarded() const { return forwarded_; }
    Time worst_latency() const { return worst_latency_; }
    uint64_t latency_frames() const { return latency_frames_; }
    Time mean_latency() const { return latency_frames_ ? latency_sum_ / latency_frames_ : 0; }
    const std::map<uint64_t, Record>& records() const { return records_; }
    Record& record(uint64_t id) { return records_.at(id); }
    uint64_t received_frames() const { return received_; }

private:
    bool may_forward(const Record& record) const;
    bool awaiting_verdict(const Record& record) const;
    bool may_drop_late(const Record& record) const {
        return release_drops_ && record.parsed.kind == ngh::FrameKind::Keyed && record.verdict &&
               record.code == ngh::V_FWD_HIT;
    }
    void look_up(Record& record);
    bool released_at(int port, Time at, std::string& nearest) const;
    const Record* dropped_frame(const LatencyDrop& drop) const;
    void expect_fate(const Record& record, int counter, bool certain);

    Scheduler& scheduler_;
    Checks& checks_;
    ngh::FlowEngine& engine_;
    std::map<uint64_t, Record> records_;
    std::unordered_map<std::string, uint64_t> by_content_;
    std::map<ngh::Handle, uint64_t> by_handle_;
    std::map<std::string, std::vector<uint64_t>> flows_;
    std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS> low_{};
    std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS> high_{};
    std::array<uint32_t, ngh::PORTS> tx_low_{};
    std::array<uint32_t, ngh::PORTS> tx_high_{};
    std::array<uint32_t, ngh::PORTS> abort_count_{};
    std::array<bool, ngh::PORTS> enabled_{{true, true, true, true, true, true, true, true}};
    std::array<bool, ngh::PORTS> overload_{};
    Time latency_bound_ = us(2);
    Time hold_bound_ = ns(ngh_regs::HOLD_LIMIT_DEFAULT * 40.0 / 3.0) + us(1);
    Time worst_latency_ = 0;
    Time latency_sum_ = 0;
    uint64_t latency_frames_ = 0;
    Time cut_from_ = 0;
    Time cut_to_ = 0;
    uint64_t forwarded_ = 0;
    uint64_t received_ = 0;
    bool release_drops_ = false;
    bool drops_replayed_ = false;
    std::vector<LatencyDrop> latency_drops_;
    bool room_from_chip_ = false;
    bool ordered_ = false;
    mutable uint64_t settled_below_ = 0;   // every frame with a lower id has its final fate
    ngh::TableRoom chip_room_;
    std::array<std::deque<uint64_t>, ngh::PORTS> lookups_;   // keyed frames of each lane, not yet decided
};

}  // namespace tb
