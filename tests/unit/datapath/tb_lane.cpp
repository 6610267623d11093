// Lane unit testbench driver

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_lane.h"
#include "verilated.h"

namespace {

bool parse_hex(const std::string &text, uint32_t *parts) {
    for (int i = 0; i < 4; ++i) parts[i] = 0;
    int nibble = 0;
    for (int i = static_cast<int>(text.size()) - 1; i >= 0; --i, ++nibble) {
        char c = text[i];
        int value;
        if (c >= '0' && c <= '9') value = c - '0';
        else if (c >= 'a' && c <= 'f') value = c - 'a' + 10;
        else return false;
        if (nibble >= 32) return false;
        parts[nibble / 8] |= static_cast<uint32_t>(value) << (4 * (nibble % 8));
    }
    return true;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 2) {
        std::printf("usage: %s TONES\n", argv[0]);
        return 2;
    }

    // Read the tones, four beats each
    std::vector<std::vector<uint32_t>> tones;
    {
        std::ifstream file(argv[1]);
        std::string line;
        while (std::getline(file, line)) {
            std::istringstream fields(line);
            std::string kind;
            fields >> kind;
            if (kind != "T") continue;
            std::vector<uint32_t> words(16);
            for (int beat = 0; beat < 4; ++beat) {
                std::string data;
                fields >> data;
                if (!parse_hex(data, &words[4 * beat])) {
                    std::printf("ERROR unparsed tone: %s\n", line.c_str());
                    return 2;
                }
            }
            tones.push_back(words);
        }
    }
    if (tones.empty()) {
        std::printf("ERROR no tones in %s\n", argv[1]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_lane>(context.get());
    std::mt19937 random(5);
    int errors = 0;

    auto edge = [&]() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    };

    // Reset of the minimum length, gate forced on
    top->rst = 1;
    top->scan_en = 0;
    top->wake = 0;
    top->load_valid = 0;
    top->out_ready = 0;
    for (int i = 0; i < 5; ++i) edge();
    top->rst = 0;

    size_t sent = 0;
    size_t received = 0;
    int issue_cycle = -1;
    bool seen_busy = true;
    uint64_t gate_off = 0;
    uint64_t cycle = 0;
    uint64_t last_progress = 0;
    int idle_pause = 0;

    while (received < tones.size() && cycle - last_progress < 100000) {
        // Dispatch like the channel buffer: wake at issue, beats three edges later
        bool start = false;
        if (issue_cycle < 0 && sent < tones.size() && top->load_ready && seen_busy) {
            if (idle_pause > 0) {
                --idle_pause;
            } else {
                start = true;
                issue_cycle = 0;
            }
        }
        int step = issue_cycle;
        top->wake = step >= 0 && step <= 6;
        top->load_valid = step >= 3 && step <= 6;
        if (top->load_valid) {
            int beat = step - 3;
            top->load_beat = beat;
            for (int i = 0; i < 4; ++i) top->load_data[i] = tones[sent][4 * beat + i];
        }
        bool ready_phase = (cycle / 3000) % 2 == 0;
        top->out_ready = ready_phase ? (random() % 8 != 0) : (random() % 64 == 0);
        top->eval();
        gate_off += top->cover_gate_off;

        bool taken = top->out_valid && top->out_ready;
        uint32_t meta = top->out_meta;
        edge();
        ++cycle;
        (void)start;

        if (!top->load_ready) seen_busy = true;
        if (issue_cycle >= 0) {
            if (issue_cycle == 3) seen_busy = false;
            ++issue_cycle;
            if (issue_cycle == 7) {
                issue_cycle = -1;
                ++sent;
                last_progress = cycle;
                // Leave the lane idle now and then, so its gate closes
                if (random() % 16 == 0) idle_pause = 600;
            }
        }
        if (taken) {
            if (received >= tones.size() || meta != tones[received][12]) {
                if (errors < 10) {
                    std::printf("ERROR cycle %llu: record %zu meta %08x, expected %08x\n",
                                static_cast<unsigned long long>(cycle), received, meta,
                                received < tones.size() ? tones[received][12] : 0);
                }
                ++errors;
            }
            ++received;
            last_progress = cycle;
        }
    }

    std::printf("tones sent %zu, records received %zu\n", sent, received);
    std::printf("COVER gate_off %llu\n", static_cast<unsigned long long>(gate_off));
    if (received != tones.size()) {
        std::printf("ERROR %zu records missing\n", tones.size() - received);
        ++errors;
    }
    if (gate_off == 0) {
        std::printf("ERROR the lane gate never closed\n");
        ++errors;
    }
    std::printf("cycles %llu, errors %d\n", static_cast<unsigned long long>(cycle), errors);
    top->final();
    return errors ? 1 : 0;
}
