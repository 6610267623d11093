// Testbench of cbf_angle_engine

#include <cstdio>
#include <cstdlib>
#include <cstdint>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vcbf_angle_engine.h"
#include "Vcbf_angle_engine___024root.h"
#include "verilated.h"

struct Tone {
  std::string source;
  int line;
  uint32_t v_data[18];
  uint32_t lambda1;
  uint32_t lambda2;
  uint32_t meta;
  uint32_t angles[7];
  uint32_t angle_bits;
};

// Parse a hex string into little-endian 32-bit words
static bool parse_hex(const std::string& text, uint32_t* words, int count) {
  memset(words, 0, sizeof(uint32_t) * count);
  int nibble = 0;
  for (int position = (int)text.size() - 1; position >= 0; --position, ++nibble) {
    char c = text[position];
    int value;
    if (c >= '0' && c <= '9') value = c - '0';
    else if (c >= 'a' && c <= 'f') value = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') value = c - 'A' + 10;
    else return false;
    if (nibble / 8 >= count) {
      if (value != 0) return false;
      continue;
    }
    words[nibble / 8] |= (uint32_t)value << (4 * (nibble % 8));
  }
  return true;
}

static bool read_cases(const char* path, std::vector<Tone>& tones) {
  std::ifstream file(path);
  if (!file) {
    printf("ERROR cannot open %s\n", path);
    return false;
  }
  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    ++number;
    if (text.empty() || text[0] == '#') continue;
    std::istringstream fields(text);
    std::string data, l1, l2, meta, angles, bits;
    if (!(fields >> data >> l1 >> l2 >> meta >> angles >> bits)) {
      printf("ERROR %s:%d: unparsed line\n", path, number);
      return false;
    }
    Tone tone;
    tone.source = path;
    tone.line = number;
    uint32_t word;
    bool good = parse_hex(data, tone.v_data, 18) && parse_hex(angles, tone.angles, 7);
    good = good && parse_hex(l1, &tone.lambda1, 1) && parse_hex(l2, &tone.lambda2, 1);
    good = good && parse_hex(meta, &tone.meta, 1) && parse_hex(bits, &word, 1);
    if (!good) {
      printf("ERROR %s:%d: bad hex field\n", path, number);
      return false;
    }
    tone.angle_bits = word;
    tones.push_back(tone);
  }
  printf("read %s: %zu tones so far\n", path, tones.size());
  return true;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<Tone> tones;
  unsigned seed = 1;
  int stall_percent = 30;
  int gap_per_mille = 200;
  int throughput_tones = 20;
  int burst = 0;
  long reset_every = 0;
  for (int i = 1; i < argc; ++i) {
    if (!strncmp(argv[i], "+seed=", 6)) seed = atoi(argv[i] + 6);
    else if (!strncmp(argv[i], "+stall=", 7)) stall_percent = atoi(argv[i] + 7);
    else if (!strncmp(argv[i], "+gap=", 5)) gap_per_mille = atoi(argv[i] + 5);
    else if (!strncmp(argv[i], "+burst=", 7)) burst = atoi(argv[i] + 7);
    else if (!strncmp(argv[i], "+reset_every=", 13)) reset_every = atol(argv[i] + 13);
    else if (argv[i][0] != '+' && !read_cases(argv[i], tones)) {
      printf("FAIL\n");
      return 1;
    }
  }
  if (tones.empty()) {
    printf("ERROR no tones to run\n");
    printf("FAIL\n");
    return 1;
  }
  if ((int)tones.size() < 2 * throughput_tones) throughput_tones = (int)tones.size() / 2;

  std::mt19937 random(seed);
  Vcbf_angle_engine* dut = new Vcbf_angle_engine;
  Vcbf_angle_engine___024root* root = dut->rootp;

  // Reset
  dut->clk = 0;
  dut->rst = 1;
  dut->v_valid = 0;
  dut->out_ready = 0;
  for (int i = 0; i < 4; ++i) {
    dut->clk = 1; dut->eval();
    dut->clk = 0; dut->eval();
  }
  dut->rst = 0;
  dut->eval();

  size_t sent = 0;
  size_t checked = 0;
  int errors = 0;
  long cycle = 0;
  long first_accept = -1;
  long last_throughput_accept = -1;
  long load_edge = -1;
  long load_to_quantize = -1;
  bool load_to_quantize_varies = false;
  long burst_left = 0;
  long engine_stalls = 0;
  long resets = 0;
  size_t dropped = 0;
  std::deque<long> accept_cycles;
  long latency = -1;
  bool held_valid = false;
  uint32_t held_bits = 0;
  uint32_t held_meta = 0;
  uint32_t held_angles[7] = {0};
  const long limit = (400L + burst) * (long)tones.size() + 10000;

  while (checked < tones.size() && cycle < limit) {
    // Reset in mid-traffic when asked, dropping the tones in flight
    bool force_offer = false;
    if (reset_every > 0 && checked >= (size_t)throughput_tones && cycle % reset_every == 0) {
      dut->rst = 1;
      dut->v_valid = 0;
      for (int i = 0; i < 3; ++i) {
        dut->out_ready = random() % 2;
        dut->clk = 1; dut->eval(); ++cycle;
        dut->clk = 0; dut->eval();
      }
      dut->rst = 0;
      dut->eval();
      if (dut->out_valid || !dut->v_ready) {
        ++errors;
        printf("ERROR after reset at cycle %ld: out_valid %d v_ready %d\n", cycle,
               dut->out_valid, dut->v_ready);
      }
      dropped += sent - checked;
      checked = sent;
      accept_cycles.clear();
      held_valid = false;
      load_edge = -1;
      ++resets;
      force_offer = true;
    }

    // Drive the inputs for this cycle
    bool throughput_phase = sent < (size_t)throughput_tones;
    if (!dut->v_valid && sent < tones.size()) {
      bool offer = force_offer || throughput_phase || (int)(random() % 1000) >= gap_per_mille;
      if (offer) {
        const Tone& tone = tones[sent];
        for (int w = 0; w < 18; ++w) dut->v_data[w] = tone.v_data[w];
        dut->v_lambda1 = tone.lambda1;
        dut->v_lambda2 = tone.lambda2;
        dut->v_meta = tone.meta;
        dut->v_valid = 1;
      }
    }
    // Stall the output at random, in long bursts when asked
    if (checked < (size_t)throughput_tones) {
      dut->out_ready = 1;
    } else if (burst_left > 0) {
      --burst_left;
      dut->out_ready = 0;
    } else {
      dut->out_ready = (int)(random() % 100) >= stall_percent;
      if (burst > 0 && random() % 64 == 0) burst_left = random() % burst;
    }
    dut->eval();

    // Sample handshakes and the loop's control before the edge
    bool accept = dut->v_valid && dut->v_ready;
    bool take = dut->out_valid && dut->out_ready;
    bool loop_load = root->cbf_angle_engine__DOT__u_phi_loop__DOT__load;
    bool quantize = root->cbf_angle_engine__DOT__quantize_cycle;
    if (root->cbf_angle_engine__DOT__stall) ++engine_stalls;

    // Offered output must hold until taken
    if (held_valid) {
      bool steady = dut->out_valid && dut->out_angle_bits == held_bits && dut->out_meta == held_meta;
      for (int w = 0; w < 7; ++w) steady = steady && dut->out_angles[w] == held_angles[w];
      if (!steady) {
        ++errors;
        printf("ERROR output changed while stalled at cycle %ld\n", cycle);
      }
    }
    held_valid = dut->out_valid && !dut->out_ready;
    held_bits = dut->out_angle_bits;
    held_meta = dut->out_meta;
    for (int w = 0; w < 7; ++w) held_angles[w] = dut->out_angles[w];

    if (dut->out_valid && checked == 0 && latency < 0 && !accept_cycles.empty())
      latency = cycle - accept_cycles.front();

    if (take) {
      const Tone& tone = tones[checked];
      if (!accept_cycles.empty()) accept_cycles.pop_front();
      bool same = dut->out_angle_bits == tone.angle_bits;
      for (int w = 0; w < 7; ++w) same = same && dut->out_angles[w] == tone.angles[w];
      same = same && dut->out_lambda1 == tone.lambda1 && dut->out_lambda2 == tone.lambda2;
      same = same && dut->out_meta == tone.meta;
      if (!same) {
        ++errors;
        if (errors <= 10) {
          printf("MISMATCH tone %zu (%s line %d): bits %u expected %u\n", checked,
                 tone.source.c_str(), tone.line, dut->out_angle_bits, tone.angle_bits);
          printf("  got      ");
          for (int w = 6; w >= 0; --w) printf("%08x", dut->out_angles[w]);
          printf("\n  expected ");
          for (int w = 6; w >= 0; --w) printf("%08x", tone.angles[w]);
          printf("\n");
        }
      }
      ++checked;
      if (checked % 200 == 0) printf("checked %zu tones\n", checked);
    }

    // Clock edge
    dut->clk = 1;
    dut->eval();
    ++cycle;
    dut->clk = 0;
    dut->eval();

    if (loop_load) load_edge = cycle;
    if (quantize && load_edge >= 0) {
      long span = cycle - load_edge;
      if (load_to_quantize >= 0 && span != load_to_quantize) load_to_quantize_varies = true;
      load_to_quantize = span;
    }
    if (accept) {
      if (first_accept < 0) first_accept = cycle;
      accept_cycles.push_back(cycle);
      if (sent == (size_t)throughput_tones - 1) last_throughput_accept = cycle;
      ++sent;
      dut->v_valid = 0;
    }
  }

  bool timed_out = checked < tones.size();
  if (timed_out) printf("ERROR timed out after %ld cycles with %zu of %zu tones checked\n",
                        cycle, checked, tones.size());
  if (throughput_tones > 1 && last_throughput_accept > first_accept) {
    printf("FIGURE angle_cycles_per_tone %.1f\n",
           (double)(last_throughput_accept - first_accept) / (throughput_tones - 1));
  }
  printf("FIGURE angle_latency_cycles %ld\n", latency);
  printf("FIGURE load_to_quantized_angle_cycles %ld%s\n", load_to_quantize,
         load_to_quantize_varies ? " (varies)" : "");
  printf("engine stall cycles %ld\n", engine_stalls);
  if (resets > 0) printf("resets %ld, tones dropped in flight %zu\n", resets, dropped);
  printf("tones %zu compared %zu mismatches %d cycles %ld\n", tones.size(), checked - dropped,
         errors, cycle);
  bool pass = !timed_out && errors == 0 && !load_to_quantize_varies;
  printf("%s\n", pass ? "PASS" : "FAIL");
  delete dut;
  return pass ? 0 : 1;
}
