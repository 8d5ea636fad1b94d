#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmgmt.h"
#include "Vmgmt___024root.h"
#include "ngh_regs.h"
#include "verilated.h"

using namespace ngh_regs;

namespace {

using Time = uint64_t;  // ps

constexpr Time CORE_PERIOD = 13333;
Time SPI_HALF = 50000;  // 10 MHz

// field positions of the packed structs in ngh_pkg
constexpr int LANE_EVENTS_W = 41;
constexpr int LANE_EVENTS_WORDS = (8 * LANE_EVENTS_W + 31) / 32;
constexpr int LANE_CFG_W = 41;
constexpr int STROBES = 19;
constexpr int STROBE_MSB = LANE_EVENTS_W - 1;
constexpr int LANE_REGISTERS = STROBES + 2;

// strobes 0 to 17 count at their own index, the byte counts take 18 and 19 and
// the underrun strobe 18 counts at 20
constexpr int register_of(int strobe) { return strobe < 18 ? strobe : strobe + 2; }

template <typename T>
uint64_t get_bits(const T& word, int lsb, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) value |= uint64_t((word[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
    return value;
}

template <typename T>
void set_bits(T& word, int lsb, int width, uint64_t value) {
    for (int i = 0; i < width; i++) {
        int bit = lsb + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1) word[bit / 32] |= mask;
        else word[bit / 32] &= ~mask;
    }
}

struct Failure {
    std::string text;
};

class Bench {
public:
    Bench() : top(std::make_unique<Vmgmt>(context.get())) {
        top->clk = 0;
        top->rst = 1;
        top->spi_sck = 0;
        top->spi_cs_n = 1;
        top->spi_mosi = 0;
        top->phy_mdio_i = 3;
        top->phy_int_n = 3;
        top->flash_d1_i = 0;
        top->pll_a_locked = 1;
        top->pll_b_locked = 1;
        top->filter_ready = 1;
        top->flows_in_use = 0;
        top->sram_reset_active = 0;
        top->link_up = 0;
        top->lane_epoch = 0;
        top->engine_events = 0;
        top->export_valid = 0;
        top->classifier_ack = 0;
        top->classifier_rdata = 0;
        for (int i = 0; i < LANE_EVENTS_WORDS; i++) top->lane_events[i] = 0;
        for (int i = 0; i < 5; i++) top->export_record[i] = 0;
        top->eval();
    }

    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vmgmt> top;
    Time now = 0;
    uint64_t cycles = 0;
    std::vector<std::function<void()>> before_edge;  // drive inputs for the coming edge
    std::vector<std::function<void()>> after_edge;   // observe outputs of the edge
    Time miso_changed = 0;
    bool miso_last = false;
    std::vector<std::string> errors;

    void check(bool ok, const std::string& text) {
        if (!ok) throw Failure{text};
    }

    void eval() {
        top->eval();
        if (top->spi_cs_n) check(!top->spi_miso_oe, "MISO driven while CS# high");
        bool miso = top->spi_miso && top->spi_miso_oe;
        if (miso != miso_last) {
            miso_last = miso;
            miso_changed = now;
        }
    }

    // runs every clock edge up to time t
    void run_until(Time t) {
        while (true) {
            Time rise = (now / CORE_PERIOD + 1) * CORE_PERIOD;
            Time fall = rise - CORE_PERIOD / 2;
            Time next = fall > now ? fall : rise;
            if (next > t) break;
            now = next;
            if (next == rise) {
                for (auto& f : before_edge) f();
                top->clk = 1;
                eval();
                cycles++;
                for (auto& f : after_edge) f();
            } else {
                top->clk = 0;
                eval();
            }
        }
        now = t;
    }

    void run_cycles(int n) { run_until(now + Time(n) * CORE_PERIOD); }

    // next posedge, then a little past it
    void to_cycle_start() { run_until((now / CORE_PERIOD + 1) * CORE_PERIOD + 1000); }

    void reset(int n = 20) {
        top->rst = 1;
        eval();
        run_cycles(n);
        to_cycle_start();
        top->rst = 0;
        eval();
    }

    // SPI host, mode 0, samples MISO on the rising edge
    std::vector<bool> spi_frame(const std::vector<bool>& bits, bool raise_cs = true) {
        std::vector<bool> in;
        top->spi_cs_n = 0;
        eval();
        for (bool b : bits) {
            top->spi_mosi = b;
            eval();
            run_until(now + SPI_HALF);
            in.push_back(top->spi_miso);
            miso_sample_times.push_back(now - miso_changed);
            miso_driven.push_back(top->spi_miso_oe);
            top->spi_sck = 1;
            eval();
            run_until(now + SPI_HALF);
            top->spi_sck = 0;
            eval();
        }
        if (raise_cs) {
            run_until(now + SPI_HALF);
            top->spi_cs_n = 1;
            eval();
            run_until(now + 2 * SPI_HALF);
        }
        return in;
    }
    std::vector<Time> miso_sample_times;
    std::vector<bool> miso_driven;

    static void push(std::vector<bool>& bits, uint64_t value, int width) {
        for (int i = width - 1; i >= 0; i--) bits.push_back((value >> i) & 1);
    }

    void write(uint16_t addr, uint32_t value) {
        std::vector<bool> bits;
        push(bits, SPI_WRITE, 8);
        push(bits, addr, 16);
        push(bits, value, 32);
        spi_frame(bits);
    }

    uint32_t read(uint16_t addr) {
        std::vector<bool> bits;
        push(bits, SPI_READ, 8);
        push(bits, addr, 16);
        push(bits, 0, 8);
        push(bits, 0, 32);
        miso_sample_times.clear();
        miso_driven.clear();
        auto in = spi_frame(bits);
        uint32_t value = 0;
        for (int i = 32; i < 64; i++) value = (value << 1) | in[i];
        // setup of every data bit at the host's sampling edge
        for (int i = 32; i < 64; i++) {
            check(miso_driven[i], "MISO not driven at bit " + std::to_string(i));
            check(miso_sample_times[i] >= 15000, "MISO setup under 15 ns at bit " + std::to_string(i));
        }
        return value;
    }

    uint32_t lane_cfg_field(int port, int lsb, int width) {
        return uint32_t(get_bits(top->lane_cfg, port * LANE_CFG_W + lsb, width));
    }
};

// engine_cfg_t field positions
constexpr int CFG_CLOSING = 0, CFG_TCP = 11, CFG_EST = 22, CFG_UNEST = 33, CFG_SHARE = 44, CFG_CAP = 52,
              CFG_ZONE = 68, CFG_PERMIT = 92, CFG_SEED = 156;
// lane_cfg_t
constexpr int LCFG_HOLD = 0, LCFG_LATENCY = 20, LCFG_OTHER = 36, LCFG_ZONE = 37, LCFG_ENABLE = 40;

std::string hex(uint64_t v) {
    char text[32];
    snprintf(text, sizeof text, "0x%llX", static_cast<unsigned long long>(v));
    return text;
}

void expect_eq(Bench& b, uint64_t got, uint64_t want, const std::string& what) {
    b.check(got == want, what + ": got " + hex(got) + ", want " + hex(want));
}

// register access over SPI
void test_spi_registers(Bench& b) {
    b.reset();
    b.run_cycles(300);

    expect_eq(b, b.read(ID_ADDR), ID_DEFAULT, "ID");
    expect_eq(b, b.read(RELEASE_ADDR), RELEASE_DEFAULT, "RELEASE");
    expect_eq(b, b.read(TICK_DIV_ADDR), TICK_DIV_DEFAULT, "TICK_DIV reset");
    expect_eq(b, b.read(TIMEOUT_UNEST_ADDR), TIMEOUT_UNEST_DEFAULT, "TIMEOUT_UNEST reset");
    expect_eq(b, b.read(TIMEOUT_EST_ADDR), TIMEOUT_EST_DEFAULT, "TIMEOUT_EST reset");
    expect_eq(b, b.read(TIMEOUT_TCP_ADDR), TIMEOUT_TCP_DEFAULT, "TIMEOUT_TCP reset");
    expect_eq(b, b.read(TIMEOUT_CLOSING_ADDR), TIMEOUT_CLOSING_DEFAULT, "TIMEOUT_CLOSING reset");
    expect_eq(b, b.read(UNEST_CAP_ADDR), UNEST_CAP_DEFAULT, "UNEST_CAP reset");
    expect_eq(b, b.read(LATENCY_LIMIT_ADDR), LATENCY_LIMIT_DEFAULT, "LATENCY_LIMIT reset");
    expect_eq(b, b.read(HOLD_LIMIT_ADDR), HOLD_LIMIT_DEFAULT, "HOLD_LIMIT reset");
    expect_eq(b, b.read(ZONE_PAIR_PERMIT_LO_ADDR), ZONE_PAIR_PERMIT_LO_DEFAULT, "ZONE_PAIR_PERMIT_LO reset");
    expect_eq(b, b.read(FLASH_CONTROL_ADDR), FLASH_CONTROL_DEFAULT, "FLASH_CONTROL reset");
    for (int n = 0; n < 8; n++)
        expect_eq(b, b.read(port_addr(n, PORT_CONTROL_ADDR)),
                  n % 2 ? PORT_CONTROL_OUTSIDE_DEFAULT : PORT_CONTROL_DEFAULT, "PORT_CONTROL reset");

    // configuration after reset
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_UNEST, 11), TIMEOUT_UNEST_DEFAULT, "engine_cfg.timeout_unest");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_CAP, 16), UNEST_CAP_DEFAULT, "engine_cfg.unest_cap");
    expect_eq(b, b.lane_cfg_field(3, LCFG_ZONE, 3), 1, "lane_cfg[3].zone");
    expect_eq(b, b.lane_cfg_field(3, LCFG_LATENCY, 16), LATENCY_LIMIT_DEFAULT, "lane_cfg[3].latency_limit");

    // read-write registers
    struct Case {
        uint16_t addr;
        uint32_t value;
        uint32_t mask;
    };
    std::vector<Case> cases = {
        {TICK_DIV_ADDR, 0x12345678, 0xFFFFFFFF},       {TIMEOUT_UNEST_ADDR, 0xFFFFF7AB, 0x7FF},
        {TIMEOUT_EST_ADDR, 0x00000123, 0x7FF},         {TIMEOUT_TCP_ADDR, 0x000007FF, 0x7FF},
        {TIMEOUT_CLOSING_ADDR, 0x00000005, 0x7FF},     {UNEST_CAP_ADDR, 0xABCD1234, 0xFFFF},
        {PENDING_SHARE_ADDR, 0x00000155, 0xFF},        {LATENCY_LIMIT_ADDR, 0x0001BEEF, 0xFFFF},
        {HOLD_LIMIT_ADDR, 0xFFF54321, 0xFFFFF},        {ZONE_PAIR_PERMIT_LO_ADDR, 0xDEADBEEF, 0xFFFFFFFF},
        {ZONE_PAIR_PERMIT_HI_ADDR, 0x0BADF00D, 0xFFFFFFFF}, {OTHER_PERMIT_ADDR, 0x000000A6, 0xFF},
        {IRQ_ENABLE_ADDR, 0x00000000, 0x1FFF},
    };
    for (auto& c : cases) b.write(c.addr, c.value);
    for (auto& c : cases) expect_eq(b, b.read(c.addr), c.value & c.mask, "readback of " + hex(c.addr));

    expect_eq(b, get_bits(b.top->engine_cfg, CFG_UNEST, 11), 0x7AB, "engine_cfg.timeout_unest");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_EST, 11), 0x123, "engine_cfg.timeout_est");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_TCP, 11), 0x7FF, "engine_cfg.timeout_tcp");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_CLOSING, 11), 5, "engine_cfg.timeout_closing");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_CAP, 16), 0x1234, "engine_cfg.unest_cap");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_SHARE, 8), 0x55, "engine_cfg.pending_share");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_PERMIT, 64), 0x0BADF00DDEADBEEFull, "engine_cfg.zone_pair_permit");

    // ports
    for (int n = 0; n < 8; n++) b.write(port_addr(n, PORT_CONTROL_ADDR), ((7 - n) << 4) | (n & 1));
    for (int n = 0; n < 8; n++) {
        expect_eq(b, b.read(port_addr(n, PORT_CONTROL_ADDR)), ((7 - n) << 4) | (n & 1), "PORT_CONTROL");
        expect_eq(b, b.lane_cfg_field(n, LCFG_ENABLE, 1), n & 1, "lane_cfg.enable");
        expect_eq(b, b.lane_cfg_field(n, LCFG_ZONE, 3), 7 - n, "lane_cfg.zone");
        expect_eq(b, b.lane_cfg_field(n, LCFG_OTHER, 1), (0xA6 >> (7 - n)) & 1, "lane_cfg.other_permit");
        expect_eq(b, b.lane_cfg_field(n, LCFG_LATENCY, 16), 0xBEEF, "lane_cfg.latency_limit");
        expect_eq(b, b.lane_cfg_field(n, LCFG_HOLD, 20), 0x54321, "lane_cfg.hold_limit");
        expect_eq(b, get_bits(b.top->engine_cfg, CFG_ZONE + 3 * n, 3), 7 - n, "engine_cfg.port_zone");
    }
    b.top->link_up = 0x5A;
    b.top->lane_epoch = 0xE4B1;
    for (int n = 0; n < 8; n++)
        expect_eq(b, b.read(port_addr(n, PORT_STATUS_ADDR)), ((0x5A >> n) & 1) | (((0xE4B1 >> (2 * n)) & 3) << 4),
                  "PORT_STATUS");

    // hash seed is write-only and not reset by a core reset
    b.write(HASH_SEED_LO_ADDR, 0x01234567);
    b.write(HASH_SEED_HI_ADDR, 0x89ABCDEF);
    expect_eq(b, b.read(HASH_SEED_LO_ADDR), 0, "HASH_SEED_LO reads zero");
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_SEED, 64), 0x89ABCDEF01234567ull, "engine_cfg.hash_seed");
    b.reset();
    b.run_cycles(300);
    expect_eq(b, get_bits(b.top->engine_cfg, CFG_SEED, 64), 0x89ABCDEF01234567ull, "hash_seed after reset");
    expect_eq(b, b.read(TICK_DIV_ADDR), TICK_DIV_DEFAULT, "TICK_DIV after reset");

    // status inputs
    b.top->pll_b_locked = 0;
    b.top->filter_ready = 1;
    b.top->sram_reset_active = 1;
    expect_eq(b, b.read(STATUS_ADDR), 0b1101, "STATUS");
    b.top->pll_b_locked = 1;
    b.top->sram_reset_active = 0;
    b.top->flows_in_use = 0x1F00D;
    expect_eq(b, b.read(FLOWS_IN_USE_ADDR), 0x1F00D, "FLOWS_IN_USE");

    // an unknown command and a short write change nothing
    std::vector<bool> bits;
    Bench::push(bits, 0x0A, 8);
    Bench::push(bits, TICK_DIV_ADDR, 16);
    Bench::push(bits, 0x11111111, 32);
    b.spi_frame(bits);
    bits.clear();
    Bench::push(bits, SPI_WRITE, 8);
    Bench::push(bits, TICK_DIV_ADDR, 16);
    Bench::push(bits, 0x2222, 31);
    b.spi_frame(bits);
    expect_eq(b, b.read(TICK_DIV_ADDR), TICK_DIV_DEFAULT, "TICK_DIV after bad frames");

    // flush and commit pulses
    int flushes = 0, commits = 0;
    b.after_edge.push_back([&] {
        flushes += b.top->flush;
        commits += b.top->classifier_commit;
    });
    b.write(CONTROL_ADDR, 1);
    b.write(CLASSIFIER_COMMIT_ADDR, 1);
    b.write(CONTROL_ADDR, 0);
    b.after_edge.clear();
    expect_eq(b, flushes, 1, "flush pulses");
    expect_eq(b, commits, 1, "commit pulses");
    expect_eq(b, b.read(CONTROL_ADDR), 0, "CONTROL reads zero");
}

// a reset inside a transfer must not decode its remaining bits
void test_spi_reset_mid_transfer(Bench& b) {
    b.reset();
    b.run_cycles(300);

    // the tail after the reset is itself a complete write frame
    std::vector<bool> head, tail;
    Bench::push(head, SPI_WRITE, 8);
    Bench::push(head, TIMEOUT_TCP_ADDR, 12);
    Bench::push(tail, SPI_WRITE, 8);
    Bench::push(tail, TIMEOUT_EST_ADDR, 16);
    Bench::push(tail, 0x55, 32);
    Bench::push(tail, 0, 12);

    b.spi_frame(head, false);
    b.top->rst = 1;
    b.eval();
    b.run_cycles(10);
    b.to_cycle_start();
    b.top->rst = 0;
    b.eval();
    b.spi_frame(tail);

    expect_eq(b, b.read(TIMEOUT_EST_ADDR), TIMEOUT_EST_DEFAULT, "TIMEOUT_EST after straddling frame");
    expect_eq(b, b.read(TIMEOUT_TCP_ADDR), TIMEOUT_TCP_DEFAULT, "TIMEOUT_TCP after straddling frame");

    // the next transfer is taken
    b.write(TIMEOUT_EST_ADDR, 77);
    expect_eq(b, b.read(TIMEOUT_EST_ADDR), 77, "TIMEOUT_EST after recovery");
}

// CS# falls in the first cycle after the reset ends
void test_spi_first_cycle(Bench& b) {
    for (int shift = 0; shift < 4; shift++) {
        b.top->spi_cs_n = 1;
        b.top->rst = 1;
        b.eval();
        b.run_cycles(20);
        b.to_cycle_start();
        b.top->rst = 0;
        b.eval();
        b.run_until(b.now + Time(shift) * 3000);
        b.write(TIMEOUT_CLOSING_ADDR, 0x300 + shift);
        expect_eq(b, b.read(TIMEOUT_CLOSING_ADDR), 0x300 + shift, "write in the first cycle after reset");
    }

    // and a read
    b.top->rst = 1;
    b.eval();
    b.run_cycles(20);
    b.to_cycle_start();
    b.top->rst = 0;
    b.eval();
    expect_eq(b, b.read(ID_ADDR), ID_DEFAULT, "read in the first cycle after reset");
}

// clause 22 PHY on one bus
struct PhyModel {
    int address = 0;
    int delay = 0;  // core cycles from MDC rise to a new output bit
    uint16_t regs[32] = {};
    bool last_mdc = false;
    uint64_t shift = 0;
    int count = 0;  // bits since the preamble
    int ones = 0;
    bool in_frame = false;
    bool reading = false;
    int read_bit = -1;
    bool drive = false, value = true;
    std::vector<std::pair<int, bool>> pending;  // (cycles left, output) changes
    int writes = 0, reads = 0;
    int last_rise = -1, period = 0, high = 0, mdc_rose_at = 0;

    void schedule(bool d, bool v) { pending.push_back({delay, d && v ? 1 : (d ? 0 : -1)}); }
};

void phy_step(PhyModel& phy, bool mdc, bool line, int cycle) {
    // output changes with their delay
    for (auto it = phy.pending.begin(); it != phy.pending.end();) {
        if (it->first-- <= 0) {
            int v = it->second;
            phy.drive = v >= 0;
            phy.value = v == 1;
            it = phy.pending.erase(it);
        } else {
            ++it;
        }
    }
    if (mdc && !phy.last_mdc) {
        if (phy.last_rise >= 0) phy.period = cycle - phy.last_rise;
        phy.last_rise = cycle;
        phy.mdc_rose_at = cycle;
        if (!phy.in_frame) {
            if (line) {
                phy.ones++;
            } else if (phy.ones >= 32) {
                phy.in_frame = true;
                phy.count = 1;
                phy.shift = 0;
            } else {
                phy.ones = 0;
            }
        } else {
            phy.count++;
            phy.shift = (phy.shift << 1) | line;
            // ST second bit, OP, PHYAD, REGAD complete after 14 bits
            if (phy.count == 14) {
                int st = (phy.shift >> 12) & 1;
                int op = (phy.shift >> 10) & 3;
                int pa = (phy.shift >> 5) & 31;
                int ra = phy.shift & 31;
                phy.reading = op == 2;
                phy.read_bit = -1;
                if (st != 1 || pa != phy.address || (op != 1 && op != 2)) {
                    phy.in_frame = false;
                    phy.ones = 0;
                } else if (phy.reading) {
                    phy.read_bit = ra;
                }
            } else if (phy.reading && phy.count == 15) {
                phy.schedule(true, false);  // second turnaround bit
            } else if (phy.reading && phy.count >= 16 && phy.count < 32) {
                int k = 31 - phy.count;
                phy.schedule(true, (phy.regs[phy.read_bit] >> k) & 1);
            } else if (phy.reading && phy.count == 32) {
                phy.schedule(false, true);
                phy.reads++;
                phy.in_frame = false;
                phy.ones = 0;
            } else if (!phy.reading && phy.count == 32) {
                int ta = (phy.shift >> 16) & 3;
                int ra = (phy.shift >> 18) & 31;
                if (ta == 2) {
                    phy.regs[ra] = phy.shift & 0xFFFF;
                    phy.writes++;
                }
                phy.in_frame = false;
                phy.ones = 0;
            }
        }
    }
    if (!mdc && phy.last_mdc) phy.high = cycle - phy.mdc_rose_at;
    phy.last_mdc = mdc;
}

void test_mdio(Bench& b) {
    for (int delay : {0, 22}) {
        b.reset();
        b.run_cycles(300);
        PhyModel phys[2];
        phys[0].address = 3;
        phys[1].address = 17;
        for (auto& p : phys) p.delay = delay;
        phys[1].regs[2] = 0x0141;
        phys[0].regs[30] = 0xBEEF;
        bool contention = false;
        int cycle = 0;
        b.before_edge.push_back([&] {
            uint8_t in = 0;
            for (int s = 0; s < 2; s++) {
                bool dut = (b.top->phy_mdio_oe >> s) & 1;
                auto& p = phys[s];
                if (dut && p.drive) contention = true;
                bool line = dut ? (b.top->phy_mdio_o >> s) & 1 : (p.drive ? p.value : true);
                phy_step(p, (b.top->phy_mdc >> s) & 1, line, cycle);
                bool after = p.drive ? p.value : true;
                in |= (dut ? ((b.top->phy_mdio_o >> s) & 1) : after) << s;
            }
            b.top->phy_mdio_i = in;
            cycle++;
        });

        // writes on both buses
        b.write(MDIO0_DATA_ADDR, 0x1234);
        b.write(MDIO0_COMMAND_ADDR, (1 << MDIO0_COMMAND_WRITE_LSB) | (3 << MDIO0_COMMAND_PHY_LSB) | 9);
        b.write(MDIO1_DATA_ADDR, 0xA5C3);
        b.write(MDIO1_COMMAND_ADDR, (1 << MDIO1_COMMAND_WRITE_LSB) | (17 << MDIO1_COMMAND_PHY_LSB) | 31);
        int polls = 0;
        while ((b.read(MDIO0_COMMAND_ADDR) >> 31) || (b.read(MDIO1_COMMAND_ADDR) >> 31)) b.check(++polls < 100, "MDIO busy");
        expect_eq(b, phys[0].writes, 1, "PHY 0 writes");
        expect_eq(b, phys[1].writes, 1, "PHY 1 writes");
        expect_eq(b, phys[0].regs[9], 0x1234, "PHY 0 register 9");
        expect_eq(b, phys[1].regs[31], 0xA5C3, "PHY 1 register 31");
        expect_eq(b, phys[0].period, 32, "MDC period in core cycles");
        expect_eq(b, phys[0].high, 16, "MDC high time in core cycles");

        // reads
        b.write(MDIO0_COMMAND_ADDR, (3 << MDIO0_COMMAND_PHY_LSB) | 30);
        b.write(MDIO1_COMMAND_ADDR, (17 << MDIO1_COMMAND_PHY_LSB) | 2);
        polls = 0;
        while ((b.read(MDIO0_COMMAND_ADDR) >> 31) || (b.read(MDIO1_COMMAND_ADDR) >> 31)) b.check(++polls < 100, "MDIO busy");
        expect_eq(b, b.read(MDIO0_DATA_ADDR), 0xBEEF, "MDIO0 read data");
        expect_eq(b, b.read(MDIO1_DATA_ADDR), 0x0141, "MDIO1 read data");
        expect_eq(b, b.read(MDIO0_COMMAND_ADDR), (3 << MDIO0_COMMAND_PHY_LSB) | 30, "MDIO0 command readback");
        expect_eq(b, phys[0].reads + phys[1].reads, 2, "PHY reads");
        b.check(!contention, "MDIO driven by both ends");
        b.before_edge.clear();
    }
}

void test_export(Bench& b) {
    b.reset();
    b.run_cycles(300);
    std::mt19937_64 random(7);

    // push until well past full, every cycle
    std::vector<std::vector<uint32_t>> accepted;
    int lost = 0, engine_lost = 0, full_cycles = 0;
    std::vector<uint32_t> offered(5);
    bool pushing = true;
    b.before_edge.push_back([&] {
        if (!pushing) {
            b.top->export_valid = 0;
            b.top->engine_events = 0;
            return;
        }
        for (int w = 0; w < 5; w++) offered[w] = uint32_t(random());
        offered[4] &= 0x3FFFF;
        for (int w = 0; w < 5; w++) b.top->export_record[w] = offered[w];
        b.top->export_valid = random() % 3 != 0;
        bool skip = random() % 5 == 0;
        b.top->engine_events = skip ? 0x004 : 0;   // export_lost
        engine_lost += skip;
        if (b.top->export_full) full_cycles++;
        if (b.top->export_valid) {
            if (b.top->export_full) lost++;
            else accepted.push_back(offered);
        }
    });
    b.run_cycles(3000);
    pushing = false;
    b.run_cycles(400);
    b.before_edge.clear();

    b.check(full_cycles > 1000, "export_full never held");
    expect_eq(b, accepted.size(), 204, "records accepted into an empty FIFO");
    uint32_t status = b.read(EXPORT_STATUS_ADDR);
    expect_eq(b, status & 0xFF, 204, "EXPORT_STATUS.RECORDS when full");
    expect_eq(b, (status >> EXPORT_STATUS_FULL_LSB) & 1, 1, "EXPORT_STATUS.FULL");
    expect_eq(b, b.read(EXPORT_LOST_ADDR), uint32_t(lost + engine_lost), "EXPORT_LOST");

    // drain in order, five reads each
    for (size_t r = 0; r < accepted.size(); r++) {
        for (int w = 0; w < 5; w++)
            expect_eq(b, b.read(EXPORT_DATA_ADDR), accepted[r][w],
                      "record " + std::to_string(r) + " word " + std::to_string(w));
        if (r == 0) expect_eq(b, b.read(EXPORT_STATUS_ADDR), 203, "EXPORT_STATUS after one record");
    }
    expect_eq(b, b.read(EXPORT_STATUS_ADDR), 0, "EXPORT_STATUS when drained");
    expect_eq(b, b.read(EXPORT_DATA_ADDR), 0, "EXPORT_DATA when empty");
    b.check(!b.top->export_full, "export_full when empty");

    // a record pushed after an empty read is read whole
    b.to_cycle_start();
    for (int w = 0; w < 5; w++) b.top->export_record[w] = 0x1000 + w;
    b.top->export_valid = 1;
    b.run_cycles(1);
    b.top->export_valid = 0;
    for (int w = 0; w < 5; w++) expect_eq(b, b.read(EXPORT_DATA_ADDR), 0x1000 + w, "single record");
}

// a record offered on every cycle is taken until the FIFO holds 204
void test_export_back_to_back(Bench& b) {
    b.reset();
    b.run_cycles(300);
    std::mt19937_64 random(13);
    std::vector<std::vector<uint32_t>> taken;
    std::vector<int> refused;

    // offers count records on consecutive cycles and notes which were refused
    auto offer = [&](int count) {
        int offered = 0;
        refused.clear();
        b.before_edge.push_back([&] {
            if (offered == count) {
                b.top->export_valid = 0;
                return;
            }
            std::vector<uint32_t> words(5);
            for (auto& word : words) word = uint32_t(random());
            words[4] &= 0x3FFFF;
            for (int w = 0; w < 5; w++) b.top->export_record[w] = words[w];
            b.top->export_valid = 1;
            b.top->eval();
            if (b.top->export_full) refused.push_back(offered);
            else taken.push_back(words);
            offered++;
        });
        b.run_cycles(count + 20);
        b.before_edge.clear();
    };

    // fill from empty, one more than fits
    offer(205);
    b.check(refused.size() == 1 && refused[0] == 204,
            std::to_string(refused.size()) + " records refused, the first at " +
                std::to_string(refused.empty() ? -1 : refused[0]) + ", expected only record 204");
    expect_eq(b, taken.size(), 204, "records taken on consecutive cycles");
    uint32_t status = b.read(EXPORT_STATUS_ADDR);
    expect_eq(b, status & 0xFF, 204, "EXPORT_STATUS.RECORDS after the run");
    expect_eq(b, (status >> EXPORT_STATUS_FULL_LSB) & 1, 1, "EXPORT_STATUS.FULL at 204 records");
    expect_eq(b, b.read(EXPORT_LOST_ADDR), 1, "EXPORT_LOST after one refused record");

    // one record read makes room for exactly one
    for (int w = 0; w < 5; w++) expect_eq(b, b.read(EXPORT_DATA_ADDR), taken[0][w], "record 0 word " + std::to_string(w));
    taken.erase(taken.begin());
    b.run_cycles(10);
    offer(2);
    b.check(refused.size() == 1 && refused[0] == 1, "after one record read, the next must be taken and the one after refused");
    expect_eq(b, b.read(EXPORT_LOST_ADDR), 2, "EXPORT_LOST after the second refusal");

    // every record taken reads back whole and in order
    for (size_t r = 0; r < taken.size(); r++)
        for (int w = 0; w < 5; w++)
            expect_eq(b, b.read(EXPORT_DATA_ADDR), taken[r][w],
                      "record " + std::to_string(r + 1) + " word " + std::to_string(w));
    expect_eq(b, b.read(EXPORT_STATUS_ADDR), 0, "EXPORT_STATUS when drained");
}

void test_counters(Bench& b) {
    b.reset();
    b.run_cycles(5);
    std::mt19937_64 random(11);
    uint64_t lane[8][LANE_REGISTERS] = {};
    uint64_t engine[13] = {};
    int phase = 0;
    int burst_port = 0, burst_strobe = 0, burst_left = 0;
    int next_rx[8] = {}, next_tx[8] = {};
    bool running = true;
    b.before_edge.push_back([&] {
        for (int i = 0; i < LANE_EVENTS_WORDS; i++) b.top->lane_events[i] = 0;
        b.top->engine_events = 0;
        if (!running) return;
        phase++;
        for (int n = 0; n < 8; n++) {
            int lsb = n * LANE_EVENTS_W;
            // frames with byte counts, at least 40 cycles apart
            if (phase >= next_rx[n] && random() % 4 == 0) {
                int bytes = 64 + random() % 1459;
                set_bits(b.top->lane_events, lsb + STROBE_MSB, 1, 1);
                set_bits(b.top->lane_events, lsb + 11, 11, bytes);
                lane[n][0]++;
                lane[n][18] += bytes;
                next_rx[n] = phase + 40;
            }
            if (phase >= next_tx[n] && random() % 4 == 0) {
                int bytes = 64 + random() % 1459;
                set_bits(b.top->lane_events, lsb + STROBE_MSB - 7, 1, 1);
                set_bits(b.top->lane_events, lsb + 0, 11, bytes);
                lane[n][7]++;
                lane[n][19] += bytes;
                next_tx[n] = phase + 40;
            }
            for (int k = 1; k < STROBES; k++) {
                if (k == 7) continue;
                if (random() % 97 == 0) {
                    set_bits(b.top->lane_events, lsb + STROBE_MSB - k, 1, 1);
                    lane[n][register_of(k)]++;
                }
            }
        }
        // a strobe held for 150 cycles, longer than a scan
        if (burst_left == 0 && random() % 500 == 0) {
            burst_port = random() % 8;
            burst_strobe = 1 + random() % (STROBES - 1);
            if (burst_strobe == 7) burst_strobe = 8;
            burst_left = 150;
        }
        if (burst_left > 0) {
            int bit = burst_port * LANE_EVENTS_W + STROBE_MSB - burst_strobe;
            if (!get_bits(b.top->lane_events, bit, 1)) {
                set_bits(b.top->lane_events, bit, 1, 1);
                lane[burst_port][register_of(burst_strobe)]++;
            }
            burst_left--;
        }
        // engine: lookups every cycle, the rest at random
        uint16_t e = 1 << 12;
        engine[0]++;
        for (int j = 1; j < 13; j++)
            if (random() % 3 == 0) {
                e |= 1 << (12 - j);
                engine[j]++;
            }
        b.top->engine_events = e;
    });

    b.run_cycles(30000);
    running = false;
    b.run_cycles(400);

    static const uint16_t engine_addr[13] = {LOOKUPS_ADDR,      HITS_ADDR,     MISSES_ADDR,   FALSE_POSITIVES_ADDR,
                                             INSERTS_ADDR,      INSERT_FAILS_ADDR, MOVES_ADDR, AGE_DELETES_ADDR,
                                             RST_DELETES_ADDR,  RESET_DROPS_ADDR, EXPORT_LOST_ADDR, CAP_DROPS_ADDR,
                                             PENDING_COLLIDE_ADDR};
    for (int j = 0; j < 13; j++)
        expect_eq(b, b.read(engine_addr[j]), uint32_t(engine[j]), "engine counter " + std::to_string(j));
    for (int n = 0; n < 8; n++)
        for (int k = 0; k < LANE_REGISTERS; k++)
            expect_eq(b, b.read(port_addr(n, PORT_RX_FRAMES_ADDR + 4 * k)), uint32_t(lane[n][k]),
                      "port " + std::to_string(n) + " counter " + std::to_string(k));

    // an underrun strobe on every cycle for over two scans, read by its own address
    int underrun_port = 5;
    int underrun_left = 600;
    b.before_edge.push_back([&] {
        if (underrun_left == 0) return;
        set_bits(b.top->lane_events, underrun_port * LANE_EVENTS_W + STROBE_MSB - 18, 1, 1);
        lane[underrun_port][20]++;
        underrun_left--;
    });
    b.run_cycles(800);
    expect_eq(b, lane[underrun_port][20] >= 600, 1, "underrun strobes driven");
    expect_eq(b, b.read(port_addr(underrun_port, PORT_TX_UNDERRUNS_ADDR)), uint32_t(lane[underrun_port][20]),
              "TX_UNDERRUNS after a strobe on every cycle");
    expect_eq(b, b.read(port_addr(underrun_port ^ 1, PORT_TX_UNDERRUNS_ADDR)), uint32_t(lane[underrun_port ^ 1][20]),
              "TX_UNDERRUNS of the partner port");
    b.before_edge.pop_back();

    // counting goes on while the host reads
    running = true;
    b.run_cycles(1);
    uint32_t first = b.read(LOOKUPS_ADDR);
    b.run_cycles(2000);
    running = false;
    b.run_cycles(400);
    expect_eq(b, b.read(LOOKUPS_ADDR), uint32_t(engine[0]), "LOOKUPS after reads in traffic");
    b.check(first < engine[0], "LOOKUPS did not advance");

    // a core reset clears every counter
    b.before_edge.clear();
    b.reset();
    b.run_cycles(300);
    expect_eq(b, b.read(LOOKUPS_ADDR), 0, "LOOKUPS after reset");
    expect_eq(b, b.read(port_addr(7, PORT_TX_BYTES_ADDR)), 0, "TX_BYTES after reset");
}

void test_tick(Bench& b) {
    b.reset();
    b.run_cycles(300);
    b.write(TICK_DIV_ADDR, 10);
    std::vector<uint64_t> ticks;
    std::vector<uint32_t> nows;
    b.after_edge.push_back([&] {
        if (b.top->tick) {
            ticks.push_back(b.cycles);
            nows.push_back(b.top->now);
        }
    });
    b.run_cycles(3000);
    b.after_edge.clear();
    b.check(ticks.size() >= 290, "too few ticks");
    for (size_t i = 1; i < ticks.size(); i++) {
        expect_eq(b, ticks[i] - ticks[i - 1], 10, "tick period");
        expect_eq(b, nows[i], (nows[i - 1] + 1) & 0x7FF, "now steps by one");
    }
    uint32_t now = b.read(NOW_ADDR);
    b.check(now >= nows.back() && now < 0x800, "NOW register");

    for (uint32_t div : {0u, 1u}) {
        b.write(TICK_DIV_ADDR, div);
        int count = 0;
        b.after_edge.push_back([&] { count += b.top->tick; });
        b.run_cycles(100);
        b.after_edge.clear();
        expect_eq(b, count, 100, "ticks at TICK_DIV " + std::to_string(div));
    }

    // default is one per 75,000,000 cycles, not run in full
    b.reset();
    int count = 0;
    b.after_edge.push_back([&] { count += b.top->tick; });
    b.run_cycles(100000);
    b.after_edge.clear();
    expect_eq(b, count, 0, "ticks in 100,000 cycles at the default");
}

void test_irq(Bench& b) {
    b.reset();
    b.run_cycles(300);
    b.check(b.top->mgmt_int_n, "mgmt_int_n asserted after reset");

    b.top->link_up = 0x04;
    b.run_cycles(5);
    b.check(b.top->mgmt_int_n, "mgmt_int_n asserted while disabled");
    expect_eq(b, b.read(IRQ_STATUS_ADDR), 0x04, "IRQ_STATUS link change");
    b.write(IRQ_ENABLE_ADDR, 0x1FFF);
    b.run_cycles(3);
    b.check(!b.top->mgmt_int_n, "mgmt_int_n not asserted");
    b.write(IRQ_STATUS_ADDR, 0x04);
    b.run_cycles(3);
    b.check(b.top->mgmt_int_n, "mgmt_int_n after clear");

    // edge sources
    b.top->engine_events = 1 << 7;  // insert_fail
    b.run_cycles(1);
    b.top->engine_events = 0;
    b.top->sram_reset_active = 1;
    b.run_cycles(5);
    expect_eq(b, b.read(IRQ_STATUS_ADDR), (1 << IRQ_STATUS_INSERT_FAIL_LSB) | (1 << IRQ_STATUS_SRAM_RESET_LSB),
              "IRQ_STATUS edge sources");
    b.write(IRQ_STATUS_ADDR, 0xFFFFFFFF);
    expect_eq(b, b.read(IRQ_STATUS_ADDR), 0, "edge sources clear while the level stays");
    b.top->sram_reset_active = 0;

    // level sources come back until their cause goes
    b.top->phy_int_n = 0b10;
    b.run_cycles(5);
    b.write(IRQ_STATUS_ADDR, 0xFFFFFFFF);
    expect_eq(b, b.read(IRQ_STATUS_ADDR), 1 << IRQ_STATUS_PHY_LSB, "PHY level source");
    expect_eq(b, (b.read(PHY_CONTROL_ADDR) >> PHY_CONTROL_INT_LSB) & 3, 1, "PHY_CONTROL.INT");
    b.top->phy_int_n = 0b11;
    b.run_cycles(5);
    b.write(IRQ_STATUS_ADDR, 0xFFFFFFFF);
    expect_eq(b, b.read(IRQ_STATUS_ADDR), 0, "PHY level source released");
    b.check(b.top->mgmt_int_n, "mgmt_int_n with nothing pending");

    b.to_cycle_start();
    for (int w = 0; w < 5; w++) b.top->export_record[w] = w;
    b.top->export_valid = 1;
    b.run_cycles(1);
    b.top->export_valid = 0;
    b.run_cycles(10);
    b.check(!b.top->mgmt_int_n, "mgmt_int_n for an export record");
    b.write(IRQ_ENABLE_ADDR, 0x1FFF & ~(1 << IRQ_ENABLE_EXPORT_LSB));
    b.run_cycles(3);
    b.check(b.top->mgmt_int_n, "mgmt_int_n with EXPORT disabled");
}

// classifier register port served by a model with a random latency
void test_classifier(Bench& b) {
    b.reset();
    b.run_cycles(300);
    std::mt19937 random(5);
    std::map<uint16_t, uint32_t> memory;
    int wait = -1, requests = 0;
    uint64_t last_req = 0;
    bool valid_seen = false;
    b.after_edge.push_back([&] {
        b.top->classifier_ack = 0;
        if (!b.top->classifier_valid) {
            valid_seen = false;
            return;
        }
        uint64_t req = b.top->classifier_req;
        if (valid_seen) {
            b.check(req == last_req, "classifier request changed before ack");
        }
        if (!valid_seen) {
            valid_seen = true;
            last_req = req;
            wait = random() % 12;
            requests++;
        }
        if (wait-- == 0) {
            uint16_t addr = (req >> 32) & 0xFFFF;
            bool write = (req >> 48) & 1;
            b.check(addr == CLASSIFIER_STATUS_ADDR || (addr >= RULE_BASE && addr < HIT_BASE + 4 * 512),
                    "address outside the window forwarded: " + hex(addr));
            if (write) memory[addr] = uint32_t(req);
            b.top->classifier_rdata = write ? 0 : (memory.count(addr) ? memory[addr] : addr * 3u);
            b.top->classifier_ack = 1;
            valid_seen = false;
        }
    });

    std::vector<std::pair<uint16_t, uint32_t>> writes;
    for (int i = 0; i < 40; i++) {
        int rule = random() % 512, word = random() % 8;
        uint16_t addr = rule_addr(rule, word);
        uint32_t value = random();
        b.write(addr, value);
        writes.push_back({addr, value});
    }
    std::map<uint16_t, uint32_t> last;
    for (auto& w : writes) last[w.first] = w.second;
    for (auto& w : last) expect_eq(b, b.read(w.first), w.second, "rule word " + hex(w.first));
    expect_eq(b, b.read(hit_addr(511)), hit_addr(511) * 3u, "hit counter");
    expect_eq(b, b.read(CLASSIFIER_STATUS_ADDR), CLASSIFIER_STATUS_ADDR * 3u, "CLASSIFIER_STATUS");
    int before = requests;
    b.read(ID_ADDR);
    b.read(0x0500);
    b.read(0x07FC);
    b.read(HIT_BASE + 4 * 512);
    b.write(CLASSIFIER_COMMIT_ADDR, 1);
    expect_eq(b, requests, before, "requests outside the window");
    expect_eq(b, requests, 40 + int(last.size()) + 2, "requests forwarded");
    b.after_edge.clear();
    b.top->classifier_ack = 0;
}

void test_flash_phy(Bench& b) {
    b.top->rst = 1;
    b.eval();
    b.run_cycles(5);
    expect_eq(b, b.top->phy_reset_n, 0, "phy_reset_n during core reset");
    b.to_cycle_start();
    b.top->rst = 0;
    b.eval();
    b.run_cycles(300);
    expect_eq(b, b.top->phy_reset_n, 3, "phy_reset_n after core reset");
    b.write(PHY_CONTROL_ADDR, 2);
    expect_eq(b, b.top->phy_reset_n, 1, "phy_reset_n of the right side");
    expect_eq(b, b.read(PHY_CONTROL_ADDR) & 3, 2, "PHY_CONTROL.RESET");

    auto* root = b.top->rootp;
    expect_eq(b, b.top->flash_cs_n, 1, "flash_cs_n after reset");
    expect_eq(b, b.top->flash_d_oe, 0xD, "flash_d_oe");
    expect_eq(b, (b.top->flash_d_o >> 2) & 3, 3, "flash D2 and D3 held high");
    for (uint32_t v = 0; v < 8; v++) {
        b.write(FLASH_CONTROL_ADDR, v);
        expect_eq(b, b.top->flash_cs_n, v & 1, "flash_cs_n");
        expect_eq(b, root->mgmt__DOT__flash__DOT__cclk__DOT__pin, (v >> 1) & 1, "CCLK through USRMCLK");
        expect_eq(b, b.top->flash_d_o & 1, (v >> 2) & 1, "flash D0");
    }
    b.top->flash_d1_i = 1;
    expect_eq(b, (b.read(FLASH_CONTROL_ADDR) >> FLASH_CONTROL_D1_LSB) & 1, 1, "flash D1 high");
    b.top->flash_d1_i = 0;
    expect_eq(b, (b.read(FLASH_CONTROL_ADDR) >> FLASH_CONTROL_D1_LSB) & 1, 0, "flash D1 low");
}

struct Test {
    const char* name;
    void (*run)(Bench&);
};

const Test TESTS[] = {
    {"spi_registers", test_spi_registers},
    {"spi_reset_mid_transfer", test_spi_reset_mid_transfer},
    {"spi_first_cycle", test_spi_first_cycle},
    {"mdio", test_mdio},
    {"export", test_export},
    {"export_back_to_back", test_export_back_to_back},
    {"counters", test_counters},
    {"tick", test_tick},
    {"irq", test_irq},
    {"classifier", test_classifier},
    {"flash_phy", test_flash_phy},
};

}  // namespace

int main(int argc, char** argv) {
    std::string only;
    for (int i = 1; i < argc; i++)
        if (!strcmp(argv[i], "--test") && i + 1 < argc) only = argv[++i];
        else if (!strcmp(argv[i], "--spi-half") && i + 1 < argc) SPI_HALF = strtoull(argv[++i], nullptr, 10);

    int passed = 0, failed = 0;
    for (auto& t : TESTS) {
        if (!only.empty() && only != t.name) continue;
        Bench bench;
        try {
            t.run(bench);
            printf("PASS %s\n", t.name);
            passed++;
        } catch (const Failure& f) {
            printf("FAIL %s: %s (cycle %llu)\n", t.name, f.text.c_str(), static_cast<unsigned long long>(bench.cycles));
            failed++;
        }
    }
    if (passed + failed == 0) {
        printf("no test named %s\n", only.c_str());
        return 2;
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
