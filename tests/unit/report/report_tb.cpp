// Report path testbench driver

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vreport_tb.h"
#include "Vreport_tb___024root.h"
#include "verilated.h"

#ifndef LANES
#define LANES 4
#endif

struct Tone {
    uint32_t meta;
    uint32_t nbits;
    uint32_t lambda1;
    uint32_t lambda2;
    uint32_t angles[7];
};

struct Beat {
    uint32_t data[8];
    bool last;
};

static void parse_hex(const std::string &text, uint32_t *words, int count) {
    memset(words, 0, sizeof(uint32_t) * count);
    int bit = 0;
    for (int i = (int)text.size() - 1; i >= 0 && bit < 32 * count; --i, bit += 4) {
        char c = text[i];
        uint32_t nibble = (c >= '0' && c <= '9') ? c - '0' : (c | 0x20) - 'a' + 10;
        words[bit / 32] |= nibble << (bit % 32);
    }
}

static void set_bits(uint32_t *target, int offset, const uint32_t *source, int width) {
    for (int i = 0; i < width; ++i) {
        int from = (source[i / 32] >> (i % 32)) & 1;
        int to = offset + i;
        target[to / 32] = (target[to / 32] & ~(1u << (to % 32))) | ((uint32_t)from << (to % 32));
    }
}

template <std::size_t N>
static void put(VlWide<N> &signal, int offset, const uint32_t *source, int width) {
    set_bits(signal.data(), offset, source, width);
}

template <typename T>
static void put(T &signal, int offset, const uint32_t *source, int width) {
    uint64_t value = signal;
    uint32_t words[2] = {(uint32_t)value, (uint32_t)(value >> 32)};
    set_bits(words, offset, source, width);
    signal = (T)(((uint64_t)words[1] << 32) | words[0]);
}

static long argument(int argc, char **argv, const char *name, long fallback) {
    std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i) {
        if (strncmp(argv[i], key.c_str(), key.size()) == 0) return strtol(argv[i] + key.size(), nullptr, 0);
    }
    return fallback;
}

static std::string text_argument(int argc, char **argv, const char *name) {
    std::string key = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i) {
        if (strncmp(argv[i], key.c_str(), key.size()) == 0) return std::string(argv[i] + key.size());
    }
    return "";
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::string path = text_argument(argc, argv, "vectors");
    long seed = argument(argc, argv, "seed", 1);
    long max_delay = argument(argc, argv, "delay", 0);
    long ready_percent = argument(argc, argv, "ready", 100);
    long hold_at = argument(argc, argv, "holdat", -1);
    long hold_cycles = argument(argc, argv, "hold", 0);
    long reset_at = argument(argc, argv, "resetat", -1);
    long timeout = argument(argc, argv, "timeout", 2000000);
    long expect_full = argument(argc, argv, "expectfull", 0);

    // Read vectors
    std::vector<Tone> tones;
    std::vector<Beat> expected;
    std::ifstream input(path);
    if (!input) {
        printf("FAIL cannot open vectors %s\n", path.c_str());
        return 1;
    }
    std::string line;
    while (std::getline(input, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string kind;
        fields >> kind;
        if (kind == "T") {
            std::string meta, nbits, lambda1, lambda2, angles;
            fields >> meta >> nbits >> lambda1 >> lambda2 >> angles;
            Tone tone;
            tone.meta = strtoul(meta.c_str(), nullptr, 16);
            tone.nbits = strtoul(nbits.c_str(), nullptr, 16);
            tone.lambda1 = strtoul(lambda1.c_str(), nullptr, 16);
            tone.lambda2 = strtoul(lambda2.c_str(), nullptr, 16);
            parse_hex(angles, tone.angles, 7);
            tones.push_back(tone);
        } else if (kind == "R") {
            std::string last, data;
            fields >> last >> data;
            Beat beat;
            beat.last = last == "1";
            parse_hex(data, beat.data, 8);
            expected.push_back(beat);
        } else {
            printf("FAIL unparsed vector line: %s\n", line.c_str());
            return 1;
        }
    }
    printf("loaded %zu tones and %zu report beats from %s\n", tones.size(), expected.size(), path.c_str());

    Vreport_tb *top = new Vreport_tb;
    std::mt19937 rng(seed);

    std::deque<size_t> queue[LANES];
    long delay[LANES];
    bool presenting[LANES];
    auto load_queues = [&]() {
        for (int l = 0; l < LANES; ++l) {
            queue[l].clear();
            delay[l] = 0;
            presenting[l] = false;
        }
        for (size_t n = 0; n < tones.size(); ++n) queue[n % LANES].push_back(n);
    };
    load_queues();

    size_t beat_index = 0;
    long errors = 0;
    long cycle = 0;
    long accepted = 0;
    long first_accept = -1;
    long last_accept = -1;
    long full_stall = 0;
    long longest_stall = 0;
    long stall_run = 0;
    long hold_errors = 0;
    bool held = false;
    Beat held_beat;
    long report_start = -1;
    long report_beats = 0;
    double best_rate = 0.0;
    double worst_rate = 1e9;
    long cut_beats = 0;
    bool in_reset = false;
    long full_cycles = 0;
    long delta_cycles = 0;
    long delta_longest = 0;

    auto set_rst = [&](int value) {
        top->rst = value;
        top->port_rst = value;
    };

    // Reset
    set_rst(1);
    top->rpt_ready = 0;
    top->lane_valid = 0;
    for (int i = 0; i < 8; ++i) {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    }
    set_rst(0);

    while (beat_index < expected.size() && cycle < timeout) {
        top->clk = 0;
        top->eval();

        // Mid-traffic reset restarts the whole sequence
        if (cycle == reset_at) {
            in_reset = true;
            printf("reset at cycle %ld after %zu beats\n", cycle, beat_index);
        }
        if (in_reset) {
            set_rst(1);
            if (cycle >= reset_at + 6) {
                in_reset = false;
                set_rst(0);
                load_queues();
                beat_index = 0;
                held = false;
            }
        }

        // Lane records, each lane with its own random delay
        uint32_t valid = 0;
        for (int l = 0; l < LANES; ++l) {
            if (!presenting[l] && !queue[l].empty()) {
                if (delay[l] == 0) {
                    presenting[l] = true;
                } else {
                    --delay[l];
                }
            }
            if (presenting[l] && !in_reset) {
                const Tone &tone = tones[queue[l].front()];
                valid |= 1u << l;
                put(top->lane_angles, 208 * l, tone.angles, 208);
                uint32_t bits = tone.nbits;
                put(top->lane_angle_bits, 8 * l, &bits, 8);
                put(top->lane_lambda1, 32 * l, &tone.lambda1, 32);
                put(top->lane_lambda2, 32 * l, &tone.lambda2, 32);
                put(top->lane_meta, 32 * l, &tone.meta, 32);
            }
        }
        top->lane_valid = valid;

        // Report port back pressure
        bool ready = (long)(rng() % 100) < ready_percent;
        if (hold_at >= 0 && cycle >= hold_at && cycle < hold_at + hold_cycles) ready = false;
        top->rpt_ready = ready;
        top->eval();

        // Held beat must not change
        if (held && !in_reset) {
            bool same = top->rpt_valid && top->rpt_last == held_beat.last;
            for (int i = 0; i < 8; ++i) same = same && top->rpt_data[i] == held_beat.data[i];
            if (!same) {
                ++hold_errors;
                if (hold_errors < 5) printf("  beat changed while rpt_ready was low at cycle %ld\n", cycle);
            }
        }
        held = top->rpt_valid && !ready && !in_reset;
        if (held) {
            held_beat.last = top->rpt_last;
            for (int i = 0; i < 8; ++i) held_beat.data[i] = top->rpt_data[i];
        }
        // The first reset cycle is before any reset edge, so a beat may still go
        if (in_reset && cycle > reset_at && top->rpt_valid) {
            ++errors;
            printf("  rpt_valid high during reset at cycle %ld\n", cycle);
        }

        // Lane handshakes
        uint32_t lane_ready = top->lane_ready;
        bool taken = false;
        for (int l = 0; l < LANES; ++l) {
            if ((valid >> l) & 1 && (lane_ready >> l) & 1) {
                queue[l].pop_front();
                presenting[l] = false;
                delay[l] = max_delay ? (long)(rng() % (max_delay + 1)) : 0;
                ++accepted;
                taken = true;
                if (first_accept < 0) first_accept = cycle;
                last_accept = cycle;
            }
        }

        // Count cycles where the lane in turn waits on the packer
        bool waiting = false;
        for (int l = 0; l < LANES; ++l) {
            if ((valid >> l) & 1) {
                size_t next = accepted % tones.size();
                if (!queue[l].empty() && queue[l].front() == next) waiting = true;
            }
        }
        if (waiting && !taken) {
            ++full_stall;
            ++stall_run;
            if (stall_run > longest_stall) longest_stall = stall_run;
        } else {
            stall_run = 0;
        }

        // Compare report beats
        if (top->rpt_valid && ready && !in_reset) {
            const Beat &want = expected[beat_index];
            bool match = top->rpt_last == want.last;
            for (int i = 0; i < 8; ++i) match = match && top->rpt_data[i] == want.data[i];
            if (!match) {
                ++errors;
                if (errors <= 5) {
                    printf("  mismatch at beat %zu cycle %ld: last %d want %d\n    got  ", beat_index, cycle,
                           (int)top->rpt_last, (int)want.last);
                    for (int i = 7; i >= 0; --i) printf("%08x", top->rpt_data[i]);
                    printf("\n    want ");
                    for (int i = 7; i >= 0; --i) printf("%08x", want.data[i]);
                    printf("\n");
                }
            }
            if (report_start < 0) report_start = cycle;
            ++report_beats;
            if (want.last) {
                double rate = (double)report_beats / (double)(cycle - report_start + 1);
                if (rate > best_rate) best_rate = rate;
                if (rate < worst_rate) worst_rate = rate;
                report_start = -1;
                report_beats = 0;
            }
            ++beat_index;
            if (beat_index % 200 == 0) printf("  %zu of %zu beats checked at cycle %ld\n", beat_index, expected.size(), cycle);
        }
        if (reset_at >= 0 && cycle == reset_at && beat_index > 0) cut_beats = (long)beat_index;

        // Count cycles with the angle ring full, and the longest delta pass
        if (top->rootp->report_tb__DOT__u_packer__DOT__ring_full) ++full_cycles;
        int streamer_state = top->rootp->report_tb__DOT__u_streamer__DOT__state;
        if (streamer_state >= 3 && streamer_state <= 6) {
            ++delta_cycles;
            if (delta_cycles > delta_longest) delta_longest = delta_cycles;
        } else {
            delta_cycles = 0;
        }

        top->clk = 1;
        top->eval();
        ++cycle;
    }

    bool timed_out = beat_index < expected.size();
    if (timed_out) printf("  timed out after %ld cycles with %zu of %zu beats\n", cycle, beat_index, expected.size());
    printf("cycles %ld, tones accepted %ld (first at %ld, last at %ld)\n", cycle, accepted, first_accept, last_accept);
    if (accepted > 1) printf("FIGURE packer_cycles_per_tone %.3f\n", (double)(last_accept - first_accept) / (double)(accepted - 1));
    printf("FIGURE report_beats_per_cycle best %.3f worst %.3f\n", best_rate, worst_rate);
    printf("lane stall cycles %ld, longest %ld\n", full_stall, longest_stall);
    if (reset_at >= 0) printf("beats before the reset %ld\n", cut_beats);
    printf("ring full for %ld cycles\n", full_cycles);
    printf("FIGURE longest_delta_pass_cycles %ld\n", delta_longest);
    bool full_missing = expect_full && full_cycles == 0;
    if (full_missing) printf("  the ring never filled\n");
    bool pass = !timed_out && errors == 0 && hold_errors == 0 && !full_missing;
    printf("%s %s: %zu beats, %ld mismatches, %ld hold errors\n", pass ? "PASS" : "FAIL", path.c_str(), beat_index,
           errors, hold_errors);
    delete top;
    return pass ? 0 : 1;
}
