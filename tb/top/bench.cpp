#include "bench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <set>
#include <string>

#include "Vngauruhoe_chip.h"
#include "ngh_regs.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

// the chip's clock input for the SRAM domain; the name sram_clk belongs to the SRAM CLK pin
#ifndef SRAM_CLOCK_INPUT
#define SRAM_CLOCK_INPUT sram_clk_int
#endif

namespace tb {

using namespace ngh_regs;

namespace {

struct EngineCounter {
    const char* name;
    uint16_t address;
    uint64_t ngh::EngineCounters::*field;
};

const EngineCounter ENGINE_COUNTERS[] = {
    {"INSERTS", INSERTS_ADDR, &ngh::EngineCounters::insert},
    {"MOVES", MOVES_ADDR, &ngh::EngineCounters::move},
    {"RST_DELETES", RST_DELETES_ADDR, &ngh::EngineCounters::delete_rst},
    {"LOOKUPS", LOOKUPS_ADDR, &ngh::EngineCounters::lookup},
    {"HITS", HITS_ADDR, &ngh::EngineCounters::hit},
    {"MISSES", MISSES_ADDR, &ngh::EngineCounters::miss},
    {"INSERT_FAILS", INSERT_FAILS_ADDR, &ngh::EngineCounters::insert_fail},
    {"AGE_DELETES", AGE_DELETES_ADDR, &ngh::EngineCounters::delete_age},
    {"CAP_DROPS", CAP_DROPS_ADDR, &ngh::EngineCounters::cap_drop},
    {"FALSE_POSITIVES", FALSE_POSITIVES_ADDR, &ngh::EngineCounters::false_positive},
    {"PENDING_COLLIDE", PENDING_COLLIDE_ADDR, &ngh::EngineCounters::pending_collide},
};

// the two byte counts sit between DROP_BAD and TX_UNDERRUNS in the port block
uint16_t counter_addr(int port, int counter) {
    return port_addr(port, counter == TX_UNDERRUNS ? PORT_TX_UNDERRUNS_ADDR
                                                   : static_cast<uint16_t>(PORT_RX_FRAMES_ADDR + 4 * counter));
}

const EngineCounter& engine_counter(uint16_t address) {
    for (const EngineCounter& counter : ENGINE_COUNTERS)
        if (counter.address == address)
            return counter;
    return ENGINE_COUNTERS[0];
}

// the model keeps every export record, the FIFO limit is checked against the chip's own count
ngh::EngineConfig model_config() {
    ngh::EngineConfig config;
    config.export_depth = 0;
    config.pipelined = OrderStream::visible();
    return config;
}

// In the hardware the SRAM sees its clock 6.955 ns after the internal edge and the data comes
// back through 0.5 ns of board and 0.94 ns of input buffer. In the simulation SRAM CLK rises
// 3.75 ns after the edge and nothing else is delayed, so the read data is late by the
// difference, rounded to 4.6 ns (SRAM timing budget, read capture).
SramTiming board_timing() {
    SramTiming timing;
    timing.board = ns(4.6);
    return timing;
}

constexpr uint32_t TICK_SHORT = 3000;
constexpr uint32_t TICK_HOLD = 0xFFFFFFFF;

std::string export_text(const ngh::ExportRecord& record, bool with_time) {
    ngh::PackedKey key = record.record.key.pack();
    const ngh::FlowState& state = record.record.state;
    char text[128];
    std::snprintf(text, sizeof text, "reason %u key %014llx%016llx state %u opener %u %s rule 0x%03x seen %d",
                  record.reason, static_cast<unsigned long long>(key.hi), static_cast<unsigned long long>(key.lo),
                  state.tcp_state, state.opener, state.permit ? "permit" : "deny", state.rule,
                  with_time ? state.last_seen : -1);
    return text;
}

}  // namespace

Bench::Bench(const Options& chosen)
    : options(chosen), random(chosen.seed), engine(model_config()), scoreboard(scheduler, checks, engine),
      sram(scheduler, checks, chosen.seed, board_timing()),
      spi(scheduler) {
    checks.set_time(&scheduler);
    scoreboard.corrupt_frame = options.corrupt_frame;
    scoreboard.set_latency_bound(options.latency_bound);

    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(options.zero_start ? 0 : 2);
    context_->randSeed(static_cast<int>(options.seed & 0x7FFFFFFF));
    // assertions wait for the first reset, since they cannot hold over the random start values
    context_->assertOn(false);
    chip_ = std::make_unique<Vngauruhoe_chip>(context_.get());
    order_ = std::make_unique<OrderStream>(engine, scoreboard, checks, sram);
    if (!options.plant_order.empty() && !order_->plant(options.plant_order))
        checks.fail("plant", "this build has no order stream to plant a fault in");
    if ((!options.orders_to.empty() || !options.orders_from.empty()) && !OrderStream::visible())
        checks.fail("order_record", "this build has no order stream to record or replay");
    else if (!options.orders_from.empty())
        order_->replay_from(options.orders_from, options.record_header);
    else if (!options.orders_to.empty())
        order_->record_to(options.orders_to, options.record_header);

    // receive clocks: offset from the seed unless given, within 100 ppm with the drift on top
    for (int port = 0; port < ngh::PORTS; ++port) {
        ClockSpec spec;
        double limit = 100.0 - options.drift_ppm;
        spec.offset_ppm = std::isnan(options.rx_ppm[port]) ? random.uniform(-limit, limit) : options.rx_ppm[port];
        spec.drift_ppm = options.drift_ppm;
        spec.drift_period_us = random.uniform(150.0, 400.0);
        spec.drift_phase = random.uniform(0.0, 6.28);
        spec.start = static_cast<Time>(random.below(8000));
        sources.push_back(std::make_unique<RgmiiSource>(scheduler, port, spec));
        sinks.push_back(std::make_unique<RgmiiSink>(scheduler, checks, port, 125.0 * (1.0 + 1e-6 * options.tx_ppm)));
        RgmiiSource& source = *sources.back();
        source.on_progress = [this](const WireEvent& event) { scoreboard.wire_progress(event); };
        source.on_end = [this](const WireEvent& event) { scoreboard.wire_end(event); };
        sinks.back()->on_frame = [this](const Received& frame) { scoreboard.received(frame); };
    }

    // model mirrors the register defaults
    for (int port = 0; port < ngh::PORTS; ++port)
        engine.set_port_zone(port, static_cast<uint8_t>(port % 2));
    engine.set_zone_pair_permit(uint64_t(ZONE_PAIR_PERMIT_LO_DEFAULT) | (uint64_t(ZONE_PAIR_PERMIT_HI_DEFAULT) << 32));
    engine.set_other_permit(static_cast<uint8_t>(OTHER_PERMIT_DEFAULT));
    engine.set_pending_share(static_cast<uint8_t>(PENDING_SHARE_DEFAULT));
    engine.set_unest_cap(static_cast<uint16_t>(UNEST_CAP_DEFAULT));
}

Bench::~Bench() {
    chip_->final();
#if VM_COVERAGE
    if (!options.coverage_file.empty())
        context_->coveragep()->write(options.coverage_file.c_str());
#endif
}

void Bench::start_clocks() {
    ClockSpec core;
    core.mhz = 75.0;
    core.offset_ppm = options.core_ppm;
    // the match stage is read before each rising edge, while the chip holds the values of that cycle
    core_clock_ = std::make_unique<Clock>(scheduler, core, [this](bool level) {
        if (level && scoreboard.room_from_chip()) {
            probe_.sample(*chip_, engine.config().pending_share, decisions_);
            for (const Decision& decision : decisions_)
                scoreboard.decided(decision);
            decisions_.clear();
        }
        if (level && OrderStream::visible())
            order_->sample(*chip_, scheduler.now());
        if (level && watching_passes_)
            pass_probe_.sample(*chip_, scheduler.now(), passes_);
        if (level && scoreboard.release_drops()) {
            drop_probe_.sample(*chip_, scheduler.now(), drops_);
            while (replay_next_ < replayed_.size() && replayed_[replay_next_].at <= scheduler.now())
                drops_.push_back(replayed_[replay_next_++]);
            for (const LatencyDrop& drop : drops_) {
                scoreboard.latency_dropped(drop);
                seen_drops_.push_back(drop);
            }
            drops_.clear();
        }
        chip_->core_clk = level;
    });
    ClockSpec tx;
    tx.mhz = 125.0;
    tx.offset_ppm = options.tx_ppm;
    tx.start = 1300;
    tx_clock_ = std::make_unique<Clock>(scheduler, tx, [this](bool level) { chip_->tx_clk = level; });
    ClockSpec sram_spec;
    sram_spec.mhz = 400.0 / 3.0;
    sram_spec.offset_ppm = options.sram_ppm;
    sram_spec.start = 700;
    sram_clock_ = std::make_unique<Clock>(scheduler, sram_spec, [this](bool level) { chip_->SRAM_CLOCK_INPUT = level; });
    core_clock_->start();
    tx_clock_->start();
    sram_clock_->start();
    for (auto& source : sources)
        source->clock().start();
}

void Bench::replay_drops(std::vector<LatencyDrop> drops) {
    std::sort(drops.begin(), drops.end(), [](const LatencyDrop& a, const LatencyDrop& b) { return a.at < b.at; });
    replayed_ = std::move(drops);
    replay_next_ = 0;
    scoreboard.set_drops_replayed(true);
}

void Bench::settle() {
    // inputs
    uint8_t rxc = 0;
    uint8_t rx_ctl = 0;
    uint32_t rxd = 0;
    for (int port = 0; port < ngh::PORTS; ++port) {
        rxc |= static_cast<uint8_t>(sources[port]->rxc) << port;
        rx_ctl |= static_cast<uint8_t>(sources[port]->rx_ctl) << port;
        rxd |= static_cast<uint32_t>(sources[port]->rxd & 0xF) << (4 * port);
    }
    chip_->rgmii_rxc = rxc;
    chip_->rgmii_rx_ctl = rx_ctl;
    chip_->rgmii_rxd = rxd;
    chip_->spi_sck = spi.sck;
    chip_->spi_cs_n = spi.cs_n;
    chip_->spi_mosi = spi.mosi;
    chip_->board_reset_n = board_reset_n_;
    chip_->pll_a_locked = pll_a_locked_;
    chip_->pll_b_locked = pll_b_locked_;
    chip_->phy_int_n = 0x3;
    // no PHY management or flash model: pulled-up buses read back as ones
    chip_->phy_mdio = static_cast<uint8_t>((chip_->phy_mdio__out & chip_->phy_mdio__en) | (~chip_->phy_mdio__en & 0x3));
    chip_->flash_d = static_cast<uint8_t>((chip_->flash_d__out & chip_->flash_d__en) | (~chip_->flash_d__en & 0xF));
    chip_->sram_dq = sram.bus(sram_pins_);

    chip_->eval();

    // outputs
    for (int port = 0; port < ngh::PORTS; ++port)
        sinks[port]->observe((chip_->rgmii_txc >> port) & 1, (chip_->rgmii_tx_ctl >> port) & 1,
                             (chip_->rgmii_txd >> (4 * port)) & 0xF);
    sram_pins_.a = chip_->sram_a;
    sram_pins_.bw_n = chip_->sram_bw_n;
    sram_pins_.clk = chip_->sram_clk;
    sram_pins_.cen_n = chip_->sram_cen_n;
    sram_pins_.ce_n = chip_->sram_ce_n;
    sram_pins_.adv_ld_n = chip_->sram_adv_ld_n;
    sram_pins_.we_n = chip_->sram_we_n;
    sram_pins_.oe_n = chip_->sram_oe_n;
    sram_pins_.dq_out = chip_->sram_dq__out;
    sram_pins_.dq_en = chip_->sram_dq__en;
    sram.observe(sram_pins_);
    spi.miso = chip_->spi_miso;
}

// runs every event up to the end time, which the clocks never leave without one for long
void Bench::run_for(Time duration) {
    Time end = scheduler.now() + duration;
    while (!timed_out_ && !scheduler.empty() && scheduler.next() <= end) {
        if (scheduler.next() > options.limit) {
            timed_out_ = true;
            checks.fail("timeout", "case ran past its limit of " + std::to_string(options.limit / 1000000) + " us");
            return;
        }
        scheduler.run_step();
        settle();
    }
}

bool Bench::run_until(const std::function<bool()>& done, Time timeout, const std::string& what) {
    Time end = scheduler.now() + timeout;
    while (!done()) {
        if (timed_out_)
            return false;
        if (scheduler.empty() || scheduler.next() > end) {
            checks.fail("timeout", what + " did not finish within " + std::to_string(timeout / 1000000) + " us");
            return false;
        }
        if (scheduler.next() > options.limit) {
            timed_out_ = true;
            checks.fail("timeout", "case ran past its limit of " + std::to_string(options.limit / 1000000) + " us");
            return false;
        }
        scheduler.run_step();
        settle();
    }
    return true;
}

uint32_t Bench::read(uint16_t address) {
    bool done = false;
    uint32_t value = 0;
    spi.transfer(SpiHost::read_frame(address), [&](const Bytes& in) {
        value = SpiHost::read_value(in);
        done = true;
    });
    run_until([&] { return done; }, us(50), "SPI read");
    return value;
}

void Bench::write(uint16_t address, uint32_t value) {
    bool done = false;
    spi.transfer(SpiHost::write_frame(address, value), [&](const Bytes&) { done = true; });
    run_until([&] { return done; }, us(50), "SPI write");
}

bool Bench::wait_filter_ready(Time timeout) {
    Time end = scheduler.now() + timeout;
    while (scheduler.now() < end && !timed_out_) {
        if ((read(STATUS_ADDR) >> STATUS_FILTER_READY_LSB) & 1)
            return true;
        run_for(us(10));
    }
    checks.fail("filter_ready", "STATUS.FILTER_READY not set within " + std::to_string(timeout / 1000000) + " us");
    return false;
}

void Bench::power_up() {
    start_clocks();
    settle();

    // Verilator starts every register at a random value, which an ECP5 never shows because
    // configuration sets each one. The transmit pins are judged once the held reset has had
    // a few clock edges to clear them.
    run_for(us(0.1));
    for (auto& sink : sinks)
        sink->arm();
    run_for(us(0.1));
    pll_a_locked_ = true;
    pll_b_locked_ = true;
    run_for(us(0.8));
    context_->assertOn(true);
    board_reset_n_ = true;
    run_for(us(1));

    uint32_t id = read(ID_ADDR);
    char text[64];
    std::snprintf(text, sizeof text, "ID reads 0x%08x", id);
    checks.expect(id == ID_DEFAULT, "spi_id", text);
    wait_filter_ready(us(400));
}

void Bench::set_port(int port, bool enable, int zone) {
    uint32_t value = (enable ? 1u : 0u) << PORT_CONTROL_ENABLE_LSB | uint32_t(zone) << PORT_CONTROL_ZONE_LSB;
    uint16_t address = port_addr(port, PORT_CONTROL_ADDR);
    write(address, value);
    if (!enable && !OrderStream::visible())
        engine.lane_reset(port);
    scoreboard.lane_reset(port, enable);
    engine.set_port_zone(port, static_cast<uint8_t>(zone));
    uint32_t back = read(address);
    checks.expect((back & 0x71) == value, "register_readback", "PORT_CONTROL of port " + std::to_string(port));
}

void Bench::set_zone_pair_permit(uint64_t bits) {
    write(ZONE_PAIR_PERMIT_LO_ADDR, static_cast<uint32_t>(bits));
    write(ZONE_PAIR_PERMIT_HI_ADDR, static_cast<uint32_t>(bits >> 32));
    engine.set_zone_pair_permit(bits);
    checks.expect(read(ZONE_PAIR_PERMIT_LO_ADDR) == static_cast<uint32_t>(bits), "register_readback",
                  "ZONE_PAIR_PERMIT_LO");
}

void Bench::set_other_permit(uint8_t bits) {
    write(OTHER_PERMIT_ADDR, bits);
    engine.set_other_permit(bits);
    checks.expect(read(OTHER_PERMIT_ADDR) == bits, "register_readback", "OTHER_PERMIT");
}

void Bench::write_rule(int index, const ngh::Rule& rule) {
    std::array<uint32_t, ngh::RULE_WORDS> words = rule.to_words();
    for (int word = 0; word < ngh::RULE_WORDS; ++word)
        write(rule_addr(index, word), words[word]);
    engine.classifier().write_rule(index, rule);
}

void Bench::commit_rules() {
    write(CLASSIFIER_COMMIT_ADDR, 1);
    engine.classifier().commit();
}

Flow Bench::new_flow(int pair, uint8_t protocol) {
    Flow flow;
    flow.pair = pair;
    flow.protocol = protocol;
    uint32_t host = next_host_++;
    flow.inside_addr = 0x0A000000 | (uint32_t(pair) << 16) | (host & 0xFFFF);
    flow.outside_addr = 0xC6120000 | (random.below(0x10000));
    flow.inside_port = static_cast<uint16_t>(1024 + random.below(60000));
    flow.outside_port = static_cast<uint16_t>(random.below(4) == 0 ? 443 : 1 + random.below(65000));
    return flow;
}

uint64_t Bench::send_frame(int port, const Frame& frame, const Impairment& impairment) {
    Record& record = scoreboard.add(port, frame, impairment);
    size_t mark = 0;
    if (record.parsed.kind == ngh::FrameKind::Keyed)
        mark = record.parsed.bytes_needed + 4;
    sources[port]->send(frame.bytes, frame.id, impairment, mark);
    return frame.id;
}

uint64_t Bench::send(const Flow& flow, const FrameSpec& spec, const Impairment& impairment) {
    Frame frame = build_frame(flow, spec, next_id());
    return send_frame(flow.port(spec.side), frame, impairment);
}

bool Bench::drain(Time timeout) {
    auto quiet = [this] {
        for (auto& source : sources)
            if (!source->idle())
                return false;
        return scoreboard.settled();
    };
    bool ok = run_until(quiet, timeout, "drain");
    if (!ok && !timed_out_)
        checks.fail("drain", scoreboard.unsettled(4));
    // stragglers, frames the chip should not send, would show here
    run_for(us(4));
    for (auto& sink : sinks)
        if (sink->busy())
            run_for(us(80));
    return ok;
}

void Bench::establish(const Flow& flow, size_t length) {
    FrameSpec spec;
    spec.length = length;
    spec.tcp_flags = TCP_SYN;
    send(flow, spec);
    drain();
    spec.side = 1;
    spec.tcp_flags = TCP_SYN | TCP_ACK;
    send(flow, spec);
    drain();
    spec.side = 0;
    spec.tcp_flags = TCP_ACK;
    send(flow, spec);
    drain();
}

void Bench::board_reset(Time length) {
    board_reset_n_ = false;
    allow_cut_writes(length);
    engine.core_reset();
    order_->core_reset();
    scoreboard.core_reset();
    scoreboard.allow_cut(scheduler.now(), scheduler.now() + length + us(1));
    run_for(length);
    board_reset_n_ = true;
}

void Bench::pll_a_unlock(Time length) {
    pll_a_locked_ = false;
    allow_cut_writes(length);
    engine.core_reset();
    order_->core_reset();
    scoreboard.core_reset();
    scoreboard.allow_cut(scheduler.now(), scheduler.now() + length + us(1));
    run_for(length);
    pll_a_locked_ = true;
}

void Bench::pll_b_unlock(Time length) {
    pll_b_locked_ = false;
    allow_cut_writes(length);
    if (!OrderStream::visible())
        engine.sram_reset();
    run_for(length);
    pll_b_locked_ = true;
    run_for(ns(100));
}

// Every source of the sram_clk reset (board reset, PLL A or PLL B unlock) stops the SRAM clock,
// which can leave a write between its address and its data. The SRAM then takes an undriven
// word when the clock resumes, so that word is marked unwritten instead of failing the write.
void Bench::allow_cut_writes(Time length) {
    Time until = scheduler.now() + length + ns(100);
    cut_writes_until_ = std::max(cut_writes_until_, until);
    sram.cut_writes = true;
    scheduler.at(until, [this] {
        if (scheduler.now() >= cut_writes_until_)
            sram.cut_writes = false;
    });
}

// counters are read after the statistics scan has caught up
void Bench::check_counters(const std::vector<int>& ports) {
    run_for(us(4));
    std::array<std::array<uint32_t, COUNTERS>, ngh::PORTS> value{};
    for (int port : ports)
        for (int counter = 0; counter < COUNTERS; ++counter)
            value[port][counter] = read(counter_addr(port, counter)) - baseline_[port][counter];
    scoreboard.finish();
    scoreboard.check_counters(value, ports);
}

uint64_t Bench::chip_engine_count(uint16_t address) {
    return static_cast<uint32_t>(read(address) - engine_baseline_[address]);
}

uint64_t Bench::model_engine_count(uint16_t address) const {
    auto found = model_baseline_.find(address);
    uint64_t base = found == model_baseline_.end() ? 0 : found->second;
    return engine.counters().*engine_counter(address).field - base;
}

void Bench::check_engine_counters(uint64_t move_races) {
    run_for(us(4));
    for (uint16_t address : {INSERTS_ADDR, MOVES_ADDR, RST_DELETES_ADDR, PENDING_COLLIDE_ADDR}) {
        uint64_t got = chip_engine_count(address);
        uint64_t want = model_engine_count(address);
        bool ok = address == MOVES_ADDR ? got + move_races >= want && got <= want + move_races : got == want;
        checks.expect(ok, "engine_counter", std::string(engine_counter(address).name) + " is " +
                                                std::to_string(got) + ", model " + std::to_string(want));
    }
    uint32_t flows = read(FLOWS_IN_USE_ADDR);
    checks.expect(flows == engine.flows(), "engine_counter",
                  "FLOWS_IN_USE is " + std::to_string(flows) + ", model " + std::to_string(engine.flows()));
}

// only for cases whose every lookup has a fate the model can place
void Bench::check_lookup_counters() {
    for (uint16_t address :
         {LOOKUPS_ADDR, HITS_ADDR, MISSES_ADDR, FALSE_POSITIVES_ADDR, INSERT_FAILS_ADDR, AGE_DELETES_ADDR}) {
        uint64_t got = chip_engine_count(address);
        uint64_t want = model_engine_count(address);
        checks.expect(got == want, "engine_counter", std::string(engine_counter(address).name) + " is " +
                                                         std::to_string(got) + ", model " + std::to_string(want));
    }
}

// after a core reset the counters restart, so the next checks count from a fresh baseline
void Bench::new_phase() {
    scoreboard.finish();
    scoreboard.clear();
    for (int port = 0; port < ngh::PORTS; ++port)
        for (int counter = 0; counter < COUNTERS; ++counter)
            baseline_[port][counter] = read(counter_addr(port, counter));
    for (const EngineCounter& counter : ENGINE_COUNTERS) {
        engine_baseline_[counter.address] = read(counter.address);
        model_baseline_[counter.address] = engine.counters().*counter.field;
    }
}

void Bench::set_timeouts(uint16_t unest, uint16_t est, uint16_t tcp, uint16_t closing) {
    const uint16_t addresses[4] = {TIMEOUT_UNEST_ADDR, TIMEOUT_EST_ADDR, TIMEOUT_TCP_ADDR, TIMEOUT_CLOSING_ADDR};
    const uint16_t values[4] = {unest, est, tcp, closing};
    for (int k = 0; k < 4; ++k) {
        write(addresses[k], values[k]);
        checks.expect(read(addresses[k]) == values[k], "register_readback",
                      "TIMEOUT register " + std::to_string(k));
    }
    engine.set_timeouts(unest, est, tcp, closing);
}

void Bench::set_unest_cap(uint16_t cap) {
    write(UNEST_CAP_ADDR, cap);
    checks.expect(read(UNEST_CAP_ADDR) == cap, "register_readback", "UNEST_CAP");
    engine.set_unest_cap(cap);
}

// A TICK_DIV below the running count wraps at once, which gives one tick at a known time.
// The hold value written next keeps the short period from ending in a second tick.
void Bench::tick() {
    if (last_tick_ && scheduler.now() < last_tick_ + us(45))
        run_for(last_tick_ + us(45) - scheduler.now());
    // the pipelined build's model takes the chip's time with each decision, so the tick is counted first
    uint16_t now = static_cast<uint16_t>((engine.now() + 1) & ngh::TIME_MASK);
    write(TICK_DIV_ADDR, TICK_SHORT);
    last_tick_ = scheduler.now();
    engine.set_now(now);
    if (OrderStream::visible())
        order_->tick(now);
    else
        engine.age_sweep(now);
    write(TICK_DIV_ADDR, TICK_HOLD);
    checks.expect(read(TICK_DIV_ADDR) == TICK_HOLD, "register_readback", "TICK_DIV");
    uint32_t seen = read(NOW_ADDR) & ngh::TIME_MASK;
    checks.expect(seen == now, "aging_now", "NOW is " + std::to_string(seen) + ", expected " + std::to_string(now));
}

// The pipelined engine's sweep can outlast the idle figure, and its model ages only by the engine's
// commits, so that build also waits for the sweep to end.
void Bench::wait_sweep() {
    if (scheduler.now() < last_tick_ + options.sweep)
        run_for(last_tick_ + options.sweep - scheduler.now());
    if (OrderStream::visible())
        run_until([this] { return !order_->sweeping(); }, 4 * options.sweep, "aging sweep");
}

std::vector<ngh::ExportRecord> Bench::read_exports(size_t limit) {
    std::vector<ngh::ExportRecord> records;
    uint32_t status = read(EXPORT_STATUS_ADDR);
    size_t waiting = (status >> EXPORT_STATUS_RECORDS_LSB) & ((1u << EXPORT_STATUS_RECORDS_WIDTH) - 1);
    for (size_t n = 0; n < waiting && n < limit && !timed_out_; ++n) {
        uint32_t word[5];
        for (uint32_t& value : word)
            value = read(EXPORT_DATA_ADDR);
        ngh::SramWords sram{};
        for (int bit = 0; bit < 144; ++bit) {
            uint32_t value = bit < 128 ? (word[bit / 32] >> (bit % 32)) & 1 : (word[4] >> (bit - 128)) & 1;
            sram[bit / 36] |= uint64_t(value) << (bit % 36);
        }
        ngh::ExportRecord record;
        record.reason = static_cast<uint8_t>((word[4] >> 16) & 3);
        record.record = ngh::FlowRecord::from_words(sram);
        checks.expect((word[4] >> 18) == 0, "export_format", "EXPORT_DATA word 4 has bits set above the reason");
        records.push_back(record);
    }
    return records;
}

std::vector<ngh::ExportRecord> Bench::model_exports() {
    std::vector<ngh::ExportRecord> records;
    ngh::ExportRecord record;
    while (engine.pop_export(record))
        records.push_back(record);
    return records;
}

// Exports are compared as a multiset. last_seen is compared for aged flows only, because an RST
// export carries the image its lookup read.
void Bench::compare_exports(const std::vector<ngh::ExportRecord>& chip, std::vector<ngh::ExportRecord> model,
                            bool complete) {
    std::multiset<std::string> expected;
    for (const ngh::ExportRecord& record : model)
        expected.insert(export_text(record, record.reason == ngh::EXP_AGED));
    for (const ngh::ExportRecord& record : chip) {
        std::string text = export_text(record, record.reason == ngh::EXP_AGED);
        auto found = expected.find(text);
        if (checks.expect(found != expected.end(), "export_record", "unexpected export, " + text))
            expected.erase(found);
    }
    if (complete)
        for (const std::string& text : expected)
            checks.fail("export_record", "missing export, " + text);
}

}  // namespace tb
