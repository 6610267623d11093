// Datapath unit testbench driver

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_datapath.h"
#include "verilated.h"

namespace {

struct Words {
    uint32_t w[16];  // four 128-bit beats, 32-bit parts, least significant first
};

struct Command {
    char kind;  // 'B' beat, 'R' reset
    int type;
    int gap;
    uint32_t data[6];
    int length;
};

struct Epoch {
    bool cut;
    std::vector<Words> tones;
};

struct Lane {
    bool ready;
    int busy;
    int next_beat;
    Words words;
    uint64_t tones;
};

int errors = 0;

void fail(uint64_t cycle, const char *format, const std::string &detail) {
    if (errors < 20) {
        std::printf("ERROR cycle %llu: ", static_cast<unsigned long long>(cycle));
        std::printf(format, detail.c_str());
        std::printf("\n");
    }
    ++errors;
}

bool parse_hex(const std::string &text, uint32_t *parts, int count) {
    for (int i = 0; i < count; ++i) parts[i] = 0;
    int nibble = 0;
    for (int i = static_cast<int>(text.size()) - 1; i >= 0; --i, ++nibble) {
        char c = text[i];
        int value;
        if (c >= '0' && c <= '9') value = c - '0';
        else if (c >= 'a' && c <= 'f') value = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F') value = c - 'A' + 10;
        else return false;
        if (nibble / 8 >= count) {
            if (value) return false;
            continue;
        }
        parts[nibble / 8] |= static_cast<uint32_t>(value) << (4 * (nibble % 8));
    }
    return true;
}

std::string hex_words(const Words &words) {
    char text[200];
    std::string out;
    for (int beat = 0; beat < 4; ++beat) {
        std::snprintf(text, sizeof(text), "%s%08x%08x%08x%08x", beat ? " " : "",
                      words.w[4 * beat + 3], words.w[4 * beat + 2], words.w[4 * beat + 1],
                      words.w[4 * beat]);
        out += text;
    }
    return out;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 3) {
        std::printf("usage: %s STIMULUS EXPECTED [SEED]\n", argv[0]);
        return 2;
    }
    unsigned seed = argc > 3 ? static_cast<unsigned>(std::atoi(argv[3])) : 1;
    std::mt19937 random(seed);

    // Read the stimulus
    std::vector<Command> commands;
    int busy_min = 8;
    int busy_max = 8;
    int reset_cycles = 0;
    {
        std::ifstream file(argv[1]);
        if (!file) {
            std::printf("ERROR cannot read %s\n", argv[1]);
            return 2;
        }
        std::string line;
        while (std::getline(file, line)) {
            std::istringstream fields(line);
            std::string kind;
            fields >> kind;
            if (kind.empty() || kind[0] == '#') continue;
            Command command{};
            if (kind == "L") {
                fields >> busy_min >> busy_max;
                continue;
            } else if (kind == "B") {
                std::string data;
                command.kind = 'B';
                fields >> command.type >> command.gap >> data;
                if (!parse_hex(data, command.data, 6)) {
                    std::printf("ERROR unparsed beat: %s\n", line.c_str());
                    return 2;
                }
            } else if (kind == "R") {
                command.kind = 'R';
                fields >> command.gap >> command.length;
            } else {
                std::printf("ERROR unparsed line: %s\n", line.c_str());
                return 2;
            }
            if (fields.fail()) {
                std::printf("ERROR unparsed line: %s\n", line.c_str());
                return 2;
            }
            commands.push_back(command);
        }
    }

    // Read the expected tones, epoch by epoch
    std::vector<Epoch> epochs;
    {
        std::ifstream file(argv[2]);
        if (!file) {
            std::printf("ERROR cannot read %s\n", argv[2]);
            return 2;
        }
        std::string line;
        while (std::getline(file, line)) {
            std::istringstream fields(line);
            std::string kind;
            fields >> kind;
            if (kind.empty() || kind[0] == '#') continue;
            if (kind == "EPOCH") {
                std::string mode;
                fields >> mode;
                epochs.push_back(Epoch{mode == "cut", {}});
            } else if (kind == "T" && !epochs.empty()) {
                Words words{};
                for (int beat = 0; beat < 4; ++beat) {
                    std::string data;
                    fields >> data;
                    if (!parse_hex(data, &words.w[4 * beat], 4)) {
                        std::printf("ERROR unparsed tone: %s\n", line.c_str());
                        return 2;
                    }
                }
                epochs.back().tones.push_back(words);
            } else {
                std::printf("ERROR unparsed line: %s\n", line.c_str());
                return 2;
            }
        }
    }
    if (epochs.empty()) {
        std::printf("ERROR no epoch in %s\n", argv[2]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_datapath>(context.get());
    // Lane count from the bench parameter
    int lane_count = 0;
    {
        const char *env = std::getenv("CBF_LANES");
        lane_count = env ? std::atoi(env) : 4;
    }

    std::vector<Lane> lane(lane_count);
    auto lane_reset = [&]() {
        for (auto &entry : lane) {
            entry.ready = false;
            entry.busy = 0;
            entry.next_beat = 0;
            entry.tones = 0;
        }
    };
    lane_reset();

    uint64_t cycle = 0;
    size_t command_index = 0;
    size_t epoch_index = 0;
    std::vector<uint64_t> received(1, 0);
    std::vector<std::vector<size_t>> lane_received(1, std::vector<size_t>(lane_count, 0));
    int gap_left = commands.empty() ? 0 : commands[0].gap;
    bool offering = false;
    bool in_reset = false;
    uint64_t last_progress = 0;

    // Reset bookkeeping, edges counted from the first one that samples reset
    int reset_edge = -1;
    int reset_length = 0;
    bool new_epoch_pending = false;

    uint64_t cover_ring_stall = 0;
    uint64_t cover_queue_wait = 0;
    uint64_t cover_write_blocked = 0;
    uint64_t cover_gate_off = 0;
    uint64_t cover_partial_word_read = 0;
    uint64_t cover_ring_used_max = 0;

    top->clk = 0;
    top->core_rst_n = 0;
    top->scan_en = 0;
    top->ch_valid = 0;
    top->ch_type = 0;
    for (int i = 0; i < 6; ++i) top->ch_data[i] = 0;
    top->load_ready = 0;
    top->eval();

    // Apply an initial reset of the minimum length
    auto begin_reset = [&](int length) {
        in_reset = true;
        reset_edge = 0;
        reset_length = length;
        top->core_rst_n = 0;
    };
    begin_reset(5);
    bool initial = true;

    const uint64_t limit = 20000000;
    while (cycle < limit) {
        // Drive the inputs for this cycle
        if (!in_reset && !offering && command_index < commands.size()) {
            Command &command = commands[command_index];
            if (gap_left > 0) {
                --gap_left;
            } else if (command.kind == 'B') {
                offering = true;
                top->ch_type = command.type;
                for (int i = 0; i < 6; ++i) top->ch_data[i] = command.data[i];
            } else if (command.kind == 'R') {
                begin_reset(command.length);
                ++command_index;
                gap_left = command_index < commands.size() ? commands[command_index].gap : 0;
                new_epoch_pending = true;
            }
        }

        // Offer the first beat after a reset throughout the reset, so the
        // edge at which it moves is checked.
        if (in_reset && !offering && command_index < commands.size() &&
            commands[command_index].kind == 'B' && reset_edge >= 2) {
            Command &command = commands[command_index];
            offering = true;
            gap_left = 0;
            top->ch_type = command.type;
            for (int i = 0; i < 6; ++i) top->ch_data[i] = command.data[i];
        }
        top->ch_valid = offering;
        uint32_t ready_bits = 0;
        for (int i = 0; i < lane_count; ++i) ready_bits |= lane[i].ready ? (1u << i) : 0;
        top->load_ready = ready_bits;
        top->eval();

        // Sample the transfers of this edge
        bool beat_moves = top->ch_valid && top->ch_ready;
        uint32_t load_valid = top->load_valid;
        int load_beat = top->load_beat;
        uint32_t load_data[4];
        for (int i = 0; i < 4; ++i) load_data[i] = top->load_data[i];

        // Count coverage before the edge
        if (!in_reset) {
            cover_ring_stall += top->cover_ring_stall;
            cover_queue_wait += top->cover_queue_wait;
            cover_write_blocked += top->cover_write_blocked;
            cover_gate_off += top->cover_gate_off;
            cover_partial_word_read += top->cover_partial_word_read;
            if (top->cover_ring_used > cover_ring_used_max) cover_ring_used_max = top->cover_ring_used;
        }

        // Rising edge
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle;

        // Lane models
        for (int i = 0; i < lane_count; ++i) {
            Lane &entry = lane[i];
            if (in_reset && reset_edge >= 3) continue;
            if (load_valid & (1u << i)) {
                last_progress = cycle;
                if (load_beat != entry.next_beat) {
                    fail(cycle, "lane beat out of order%s", "");
                }
                if (load_beat == 0) {
                    if (!entry.ready) fail(cycle, "beat 0 sent to a busy lane%s", "");
                    entry.ready = false;
                    entry.busy = busy_min + static_cast<int>(random() % (busy_max - busy_min + 1));
                }
                for (int i2 = 0; i2 < 4; ++i2) entry.words.w[4 * load_beat + i2] = load_data[i2];
                entry.next_beat = (load_beat + 1) & 3;
                if (load_beat == 3) {
                    Epoch &epoch = epochs[epoch_index];
                    size_t index = lane_received[epoch_index][i] * lane_count + i;
                    if (index >= epoch.tones.size()) {
                        fail(cycle, "unexpected tone %s", hex_words(entry.words));
                    } else if (hex_words(entry.words) != hex_words(epoch.tones[index])) {
                        fail(cycle, "tone mismatch\n  got    %s",
                             hex_words(entry.words) + "\n  expect " +
                                 hex_words(epoch.tones[index]) + "\n  tone " +
                                 std::to_string(index) + " lane " + std::to_string(i));
                    }
                    ++lane_received[epoch_index][i];
                    ++received[epoch_index];
                }
            } else if (!entry.ready && entry.next_beat == 0) {
                if (entry.busy > 0) --entry.busy;
                if (entry.busy == 0) entry.ready = true;
            }
        }

        // Check the reset cycle numbers
        if (in_reset) {
            int edge = reset_edge;
            int release = reset_length;
            if (edge >= 2 && edge <= release + 4 && beat_moves) {
                fail(cycle, "a beat moved at reset edge %s", std::to_string(edge));
            }
            if (edge >= 1 && edge <= release + 3 && top->ch_ready) {
                fail(cycle, "ch_ready high after reset edge %s", std::to_string(edge));
            }
            if (edge >= 2 && edge <= release + 1 && !(top->rst_ingest && top->rst_chanbuf)) {
                fail(cycle, "unit reset low after reset edge %s", std::to_string(edge));
            }
            if (edge == release + 2 && (top->rst_ingest || top->rst_chanbuf)) {
                fail(cycle, "unit reset still high after reset edge %s", std::to_string(edge));
            }
            if (edge == release + 4 && !top->ch_ready) {
                fail(cycle, "ch_ready low after reset edge %s", std::to_string(edge));
            }
            if (edge == release + 5) {
                if (offering && !beat_moves) {
                    fail(cycle, "first beat did not move at reset edge %s", std::to_string(edge));
                }
                if (!initial) {
                    std::printf("reset of %d edges checked at cycle %llu\n", release,
                                static_cast<unsigned long long>(cycle));
                }
                in_reset = false;
                initial = false;
            }
            ++reset_edge;
            if (reset_edge == release) top->core_rst_n = 1;

            // Lanes are in reset with the rest of the block
            if (edge == 2) {
                lane_reset();
                if (new_epoch_pending) {
                    Epoch &epoch = epochs[epoch_index];
                    if (!epoch.cut) {
                        fail(cycle, "reset inside an epoch not marked as cut%s", "");
                    }
                    ++epoch_index;
                    received.push_back(0);
                    lane_received.push_back(std::vector<size_t>(lane_count, 0));
                    new_epoch_pending = false;
                    if (epoch_index >= epochs.size()) {
                        std::printf("ERROR more resets than epochs\n");
                        return 1;
                    }
                }
            }
            if (edge == release + 2) {
                for (auto &entry : lane) entry.ready = true;
            }
        }

        if (beat_moves) {
            offering = false;
            ++command_index;
            gap_left = command_index < commands.size() ? commands[command_index].gap : 0;
            last_progress = cycle;
        }

        // Stop once every command is done and the last epoch is complete
        if (!in_reset && command_index >= commands.size() && epoch_index == epochs.size() - 1 &&
            received[epoch_index] >= epochs[epoch_index].tones.size()) {
            break;
        }
        if (cycle - last_progress > 200000) {
            std::printf("ERROR no progress for 200000 cycles\n");
            ++errors;
            break;
        }
    }

    if (cycle >= limit) {
        std::printf("ERROR cycle limit reached\n");
        ++errors;
    }
    for (size_t e = 0; e < epochs.size(); ++e) {
        uint64_t count = e < received.size() ? received[e] : 0;
        std::printf("epoch %zu: %llu of %zu tones received%s\n", e,
                    static_cast<unsigned long long>(count), epochs[e].tones.size(),
                    epochs[e].cut ? " (cut by reset)" : "");
        if (!epochs[e].cut && count != epochs[e].tones.size()) {
            std::printf("ERROR epoch %zu incomplete\n", e);
            ++errors;
        }
    }
    std::printf("COVER ring_stall %llu\n", static_cast<unsigned long long>(cover_ring_stall));
    std::printf("COVER ring_used_max %llu\n", static_cast<unsigned long long>(cover_ring_used_max));
    std::printf("COVER queue_wait %llu\n", static_cast<unsigned long long>(cover_queue_wait));
    std::printf("COVER write_blocked %llu\n", static_cast<unsigned long long>(cover_write_blocked));
    std::printf("COVER gate_off %llu\n", static_cast<unsigned long long>(cover_gate_off));
    std::printf("COVER partial_word_read %llu\n",
                static_cast<unsigned long long>(cover_partial_word_read));
    std::printf("cycles %llu, errors %d\n", static_cast<unsigned long long>(cycle), errors);
    top->final();
    return errors ? 1 : 0;
}
