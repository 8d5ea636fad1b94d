#pragma once

#include <deque>
#include <functional>
#include <memory>

#include "frames.hpp"
#include "sim.hpp"

namespace tb {

struct Impairment {
    int rx_er_at = -1;      // frame byte that carries RX_ER
    int stop_at = -1;       // frame byte at which RXC stops
    Time stop_for = 0;
    int preamble = 7;
    int gap = 12;           // idle byte times after the frame
};

// progress of one frame on the wire, reported to the scoreboard
struct WireEvent {
    int port = 0;
    uint64_t handle = 0;
    size_t bytes = 0;       // frame bytes presented so far
    bool ended = false;
    bool stopped = false;   // RXC stopped inside the frame
    Time time = 0;
};

// PHY transmit side towards the chip, with the PHY's own RXC delay
class RgmiiSource {
public:
    RgmiiSource(Scheduler& scheduler, int port, const ClockSpec& spec);

    bool rxc = false;
    bool rx_ctl = false;
    uint8_t rxd = 0xD;

    // mark: frame byte count at which on_progress is called once, 0 for none
    void send(const Bytes& bytes, uint64_t handle, const Impairment& impairment = {}, size_t mark = 0);
    void stop_clock(Time duration);
    bool idle() const { return !active_ && queue_.empty() && gap_left_ == 0; }
    bool clock_stopped() const { return stopped_; }
    size_t queued() const { return queue_.size() + (active_ ? 1 : 0); }
    Clock& clock() { return clock_; }
    int port() const { return port_; }

    std::function<void(const WireEvent&)> on_progress;
    std::function<void(const WireEvent&)> on_end;

private:
    struct Job {
        Bytes bytes;
        uint64_t handle;
        Impairment impairment;
        size_t mark;
    };
    struct Symbol {
        uint8_t data = 0xDD;   // in-band status: link up, 1000 Mb/s, full duplex
        bool dv = false;
        bool er = false;
    };

    void edge(bool rising);
    Symbol next_symbol();
    void finish(bool stopped, size_t bytes);

    Scheduler& scheduler_;
    int port_;
    Clock clock_;
    std::deque<Job> queue_;
    bool active_ = false;
    size_t index_ = 0;
    int gap_left_ = 0;
    bool stopped_ = false;
    Time resume_at_ = 0;
    Symbol current_;
};

struct Received {
    int port = 0;
    Bytes bytes;            // after the SFD, FCS included
    int preamble = 0;       // 0x55 bytes before the SFD
    bool sfd = false;
    bool tx_er = false;
    int er_bytes = 0;       // bytes sent with TX_ER
    bool er_last = false;   // the last byte carries TX_ER
    int gap = 0;            // idle byte times before the frame, -1 for the first one
    Time start = 0;
    Time end = 0;
};

// PHY receive side from the chip: TXC leaves edge-aligned and the PHY samples 2 ns later
class RgmiiSink {
public:
    RgmiiSink(Scheduler& scheduler, Checks& checks, int port, double mhz = 125.0, Time sample_delay = ns(2));

    // called after every evaluation with the chip's outputs
    void observe(bool txc, bool tx_ctl, uint8_t txd);
    // the pins are judged only from here on
    void arm() { armed_ = true; }

    std::function<void(const Received&)> on_frame;
    uint64_t frames() const { return frames_; }
    bool busy() const { return in_frame_; }

private:
    void sample(bool rising);

    Scheduler& scheduler_;
    Checks& checks_;
    int port_;
    Time period_;
    Time sample_delay_;
    bool txc_ = false;
    bool ctl_ = false;
    uint8_t txd_ = 0;
    bool armed_ = false;
    bool started_ = false;
    Time last_edge_ = 0;
    Time last_rise_ = 0;
    bool have_rise_ = false;
    bool en_ = false;
    uint8_t low_ = 0;
    bool in_frame_ = false;
    Bytes raw_;
    bool tx_er_ = false;
    int er_bytes_ = 0;
    bool er_last_ = false;
    int idle_ = -1;
    Time start_ = 0;
    uint64_t frames_ = 0;
};

}  // namespace tb
