#include "rgmii.hpp"

#include <cstdlib>
#include <string>

namespace tb {

RgmiiSource::RgmiiSource(Scheduler& scheduler, int port, const ClockSpec& spec)
    : scheduler_(scheduler), port_(port),
      clock_(scheduler, spec, [this](bool level) { edge(level); }) {}

void RgmiiSource::send(const Bytes& bytes, uint64_t handle, const Impairment& impairment, size_t mark) {
    queue_.push_back(Job{bytes, handle, impairment, mark});
}

void RgmiiSource::stop_clock(Time duration) {
    stopped_ = true;
    resume_at_ = scheduler_.now() + duration;
    if (active_)
        finish(true, index_ > static_cast<size_t>(queue_.front().impairment.preamble + 1)
                         ? index_ - queue_.front().impairment.preamble - 1 : 0);
}

void RgmiiSource::finish(bool stopped, size_t bytes) {
    Job job = std::move(queue_.front());
    queue_.pop_front();
    active_ = false;
    gap_left_ = job.impairment.gap;
    if (on_end)
        on_end(WireEvent{port_, job.handle, bytes, true, stopped, scheduler_.now()});
}

RgmiiSource::Symbol RgmiiSource::next_symbol() {
    Symbol idle;
    if (!active_) {
        if (gap_left_ > 0) {
            --gap_left_;
            return idle;
        }
        if (queue_.empty())
            return idle;
        active_ = true;
        index_ = 0;
    }

    Job& job = queue_.front();
    size_t header = job.impairment.preamble + 1;
    if (job.impairment.stop_at >= 0 && index_ == header + job.impairment.stop_at) {
        stopped_ = true;
        resume_at_ = scheduler_.now() + job.impairment.stop_for;
        finish(true, job.impairment.stop_at);
        return idle;
    }

    Symbol symbol;
    symbol.dv = true;
    if (index_ + 1 < header) {
        symbol.data = 0x55;
    } else if (index_ + 1 == header) {
        symbol.data = 0xD5;
    } else {
        size_t at = index_ - header;
        symbol.data = job.bytes[at];
        symbol.er = static_cast<int>(at) == job.impairment.rx_er_at;
        if (job.mark && at + 1 == job.mark && on_progress)
            on_progress(WireEvent{port_, job.handle, job.mark, false, false, scheduler_.now()});
    }
    ++index_;
    if (index_ == header + job.bytes.size())
        finish(false, job.bytes.size());
    return symbol;
}

// RXC and the data it carries change together: in a zero-delay simulation this is the
// centred data of the PHY delay, and it halves the events per port
void RgmiiSource::edge(bool rising) {
    if (stopped_) {
        if (!rising || scheduler_.now() < resume_at_)
            return;
        stopped_ = false;
    }
    if (rising) {
        current_ = next_symbol();
        if (stopped_)
            return;
        rxd = current_.data & 0xF;
        rx_ctl = current_.dv;
    } else {
        rxd = current_.data >> 4;
        rx_ctl = current_.dv ^ current_.er;
    }
    rxc = rising;
}

RgmiiSink::RgmiiSink(Scheduler& scheduler, Checks& checks, int port, double mhz, Time sample_delay)
    : scheduler_(scheduler), checks_(checks), port_(port), period_(static_cast<Time>(1e6 / mhz + 0.5)),
      sample_delay_(sample_delay) {}

void RgmiiSink::observe(bool txc, bool tx_ctl, uint8_t txd) {
    if (!armed_)
        return;
    Time now = scheduler_.now();
    std::string where = "port " + std::to_string(port_);
    // the first look only settles the pins, an edge needs two looks
    if (!started_) {
        started_ = true;
        txc_ = txc;
        ctl_ = tx_ctl;
        txd_ = txd;
        last_edge_ = now;
        return;
    }

    if (txc != txc_) {
        last_edge_ = now;
        if (txc) {
            // a gap over 1.5 periods is a stopped clock, not a period error
            if (have_rise_ && now - last_rise_ < period_ * 3 / 2) {
                long long error = static_cast<long long>(now - last_rise_) - static_cast<long long>(period_);
                checks_.expect(std::llabs(error) <= 3, "txc_period",
                               where + " TXC period off by " + std::to_string(error) + " ps");
            }
            last_rise_ = now;
            have_rise_ = true;
        }
        bool rising = txc;
        scheduler_.after(sample_delay_, [this, rising] { sample(rising); });
    } else if ((tx_ctl != ctl_ || txd != txd_) && now != last_edge_) {
        checks_.fail("tx_alignment", where + " TX_CTL/TXD changed away from a TXC edge");
    }
    txc_ = txc;
    ctl_ = tx_ctl;
    txd_ = txd;
}

void RgmiiSink::sample(bool rising) {
    if (rising) {
        en_ = ctl_;
        low_ = txd_ & 0xF;
        return;
    }
    bool er = en_ ^ ctl_;
    uint8_t byte = low_ | static_cast<uint8_t>((txd_ & 0xF) << 4);

    if (en_) {
        if (!in_frame_) {
            in_frame_ = true;
            raw_.clear();
            tx_er_ = false;
            er_bytes_ = 0;
            start_ = scheduler_.now();
        }
        raw_.push_back(byte);
        tx_er_ |= er;
        er_bytes_ += er;
        er_last_ = er;
        return;
    }

    if (er)
        checks_.fail("tx_er_idle", "port " + std::to_string(port_) + " TX_ER without TX_EN");
    if (in_frame_) {
        in_frame_ = false;
        Received frame;
        frame.port = port_;
        frame.tx_er = tx_er_;
        frame.er_bytes = er_bytes_;
        frame.er_last = er_last_;
        frame.gap = idle_;
        frame.start = start_;
        frame.end = scheduler_.now();
        size_t at = 0;
        while (at < raw_.size() && raw_[at] == 0x55)
            ++at;
        frame.preamble = static_cast<int>(at);
        frame.sfd = at < raw_.size() && raw_[at] == 0xD5;
        frame.bytes.assign(raw_.begin() + (frame.sfd ? at + 1 : at), raw_.end());
        idle_ = 1;
        ++frames_;
        if (on_frame)
            on_frame(frame);
        return;
    }
    if (idle_ >= 0)
        ++idle_;
}

}  // namespace tb
