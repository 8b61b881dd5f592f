// Window toggle counter

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "Vbench___024root.h"
#include "verilated.h"
#include "window_probe.h"

static uint64_t plusarg(VerilatedContext* context, const char* name) {
  std::string prefix = std::string(name) + "=";
  const char* match = context->commandArgsPlusMatch(prefix.c_str());
  if (!match || !*match) {
    std::fprintf(stderr, "window: plusarg +%s missing\n", prefix.c_str());
    std::exit(2);
  }
  return std::strtoull(match + prefix.size() + 1, nullptr, 10);
}

static std::string plusarg_text(VerilatedContext* context, const char* name) {
  std::string prefix = std::string(name) + "=";
  const char* match = context->commandArgsPlusMatch(prefix.c_str());
  if (!match || !*match) {
    std::fprintf(stderr, "window: plusarg +%s missing\n", prefix.c_str());
    std::exit(2);
  }
  return std::string(match + prefix.size() + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vbench>(context.get(), "");
  Vbench___024root* root = top->rootp;

  // Window in picoseconds
  const uint64_t begin_ps = plusarg(context.get(), "window_begin_ps");
  const uint64_t end_ps = plusarg(context.get(), "window_end_ps");
  const std::string counts_path = plusarg_text(context.get(), "window_counts");
  int precision = context->timeprecision();
  uint64_t step_ps = 1;
  for (int exponent = precision; exponent > -12; --exponent) step_ps *= 10;
  if (precision < -12) {
    std::fprintf(stderr, "window: time precision 1e%d s is finer than 1 ps\n", precision);
    return 2;
  }

  std::vector<uint64_t> state(PROBE_WORDS, 0);
  std::vector<uint64_t> toggles(PROBE_WORDS * 64, 0);
  std::vector<uint64_t> high_ps(PROBE_WORDS * 64, 0);
  std::vector<uint64_t> changed_ps(PROBE_WORDS * 64, begin_ps);
  bool counting = false;
  bool closed = false;
  uint64_t report_ps = begin_ps;

  // Record one settled time step
  auto sample = [&](uint64_t now_ps) {
    if (closed) return;
    if (now_ps <= begin_ps) {
      for (int word = 0; word < PROBE_WORDS; ++word) state[word] = PROBE_WORD(root, word);
      return;
    }
    if (!counting) {
      counting = true;
      std::printf("window: counting from %.3f ns\n", begin_ps / 1000.0);
      std::fflush(stdout);
    }
    if (now_ps > end_ps) {
      for (int word = 0; word < PROBE_WORDS; ++word) {
        for (int bit = 0; bit < 64; ++bit) {
          size_t index = size_t(word) * 64 + bit;
          if ((state[word] >> bit) & 1) high_ps[index] += end_ps - changed_ps[index];
        }
      }
      closed = true;
      std::printf("window: closed at %.3f ns\n", end_ps / 1000.0);
      std::fflush(stdout);
      return;
    }
    for (int word = 0; word < PROBE_WORDS; ++word) {
      uint64_t value = PROBE_WORD(root, word);
      uint64_t difference = value ^ state[word];
      while (difference) {
        int bit = __builtin_ctzll(difference);
        difference &= difference - 1;
        size_t index = size_t(word) * 64 + bit;
        toggles[index]++;
        if ((state[word] >> bit) & 1) high_ps[index] += now_ps - changed_ps[index];
        changed_ps[index] = now_ps;
      }
      state[word] = value;
    }
    if (now_ps >= report_ps) {
      std::printf("window: %.0f of %.0f ns counted\n", (now_ps - begin_ps) / 1000.0, (end_ps - begin_ps) / 1000.0);
      std::fflush(stdout);
      report_ps += 5000000;
    }
  };

  // Run the bench, sampling after every time step has settled
  while (!context->gotFinish()) {
    top->eval();
    sample(context->time() * step_ps);
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!closed) {
    std::printf("window: the run stopped at %.3f ns, before the window's end at %.3f ns\n",
                context->time() * step_ps / 1000.0, end_ps / 1000.0);
    return 3;
  }

  // Write toggles and high time of every probed bit
  FILE* counts = std::fopen(counts_path.c_str(), "w");
  if (!counts) {
    std::fprintf(stderr, "window: cannot write %s\n", counts_path.c_str());
    return 2;
  }
  std::fprintf(counts, "window_ps %llu %llu\n", (unsigned long long)begin_ps, (unsigned long long)end_ps);
  for (size_t index = 0; index < size_t(PROBE_BITS); ++index) {
    std::fprintf(counts, "%zu %llu %llu\n", index, (unsigned long long)toggles[index],
                 (unsigned long long)high_ps[index]);
  }
  std::fclose(counts);
  std::printf("window: wrote %d bits to %s\n", PROBE_BITS, counts_path.c_str());
  return 0;
}
