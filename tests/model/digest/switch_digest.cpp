// ============================================================================
// switch_digest.cpp  Output digests of plain switches, restarts and resets
// ============================================================================

#include <array>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <functional>
#include <string>
#include <vector>

#include "fce_model.h"

namespace {

// ============================================================================
// Constants
// ============================================================================

constexpr uint64_t kSamples    = 250 * 48;
constexpr uint64_t kFnvOffset  = 0xCBF29CE484222325ull;
constexpr uint64_t kFnvPrime   = 0x100000001B3ull;
constexpr int      kStreams    = fce::kPorts + 2;    // y0 to y3, noise, H

const char* const kStreamNames[kStreams] = {"y0", "y1", "y2", "y3", "noise", "H"};

// ============================================================================
// Profiles and stimulus
// ============================================================================

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  int64_t range(int64_t low, int64_t high) {
    state_ = mix(state_);
    return low + int64_t(state_ % uint64_t(high - low + 1));
  }

 private:
  uint64_t state_;
};

// Fading, LOS and noise on every tap
fce::ProfileBank profile(uint64_t seed) {
  Random random(seed);
  fce::ProfileBank bank;
  fce::set_seed(bank, uint64_t(random.range(1, INT64_MAX)));
  for (int l = 0; l < fce::kTaps; ++l) {
    fce::set_amplitude(bank, l, uint32_t(random.range(16384, 46341)));
    fce::set_doppler(bank, l, uint32_t(random.range(0, 42949673)));
    fce::set_los_increment(bank, l, int32_t(random.range(-42949673, 42949673)));
    for (int r = 0; r < fce::kPorts; ++r)
      for (int t = 0; t < fce::kPorts; ++t)
        fce::set_los(bank, l, r, t, fce::Coef{int32_t(random.range(-20000, 20000)), int32_t(random.range(-20000, 20000))});
  }
  for (int r = 0; r < fce::kPorts; ++r)
    for (int c = 0; c < fce::kPorts; ++c) {
      const int32_t diagonal = r == c ? 45000 : 0;
      fce::set_rrx(bank, r, c, fce::Coef{diagonal + int32_t(random.range(-12000, 12000)), int32_t(random.range(-12000, 12000))});
      fce::set_rtx(bank, r, c, fce::Coef{diagonal + int32_t(random.range(-12000, 12000)), int32_t(random.range(-12000, 12000))});
    }
  for (int j = 0; j < fce::kPorts; ++j) {
    fce::set_gain(bank, j, int32_t(random.range(-8000, 8000)));
    fce::set_noise_level(bank, j, uint32_t(random.range(0, 8000)));
    for (int i = 0; i < fce::kPorts; ++i)
      for (int l = 0; l < fce::kTaps; ++l) fce::set_delay(bank, j, i, l, uint32_t(random.range(0, 2100)));
  }
  return bank;
}

// ============================================================================
// Scenarios
// ============================================================================

// Requests made before the sample n is stepped
using Requests = std::function<void(fce::ChannelModel&, uint64_t n)>;

struct Scenario {
  const char* name;
  Requests requests;
};

void at(uint64_t n, uint64_t sample, const std::function<void()>& request) {
  if (n == sample) request();
}

const std::vector<Scenario>& scenarios() {
  static const std::vector<Scenario> list = {
      {"switch_chain",
       [](fce::ChannelModel& m, uint64_t n) {
         at(n, 250 * 9, [&] { m.write_bank(1, profile(2)); m.accept_switch(10); });
         at(n, 250 * 19, [&] { m.write_bank(0, profile(3)); m.accept_switch(19); });
         at(n, 250 * 30, [&] { m.write_bank(1, profile(4)); m.accept_switch(31); });
       }},
      {"overrun_inside_switch",
       [](fce::ChannelModel& m, uint64_t n) {
         at(n, 250 * 10, [&] { m.write_bank(1, profile(5)); m.accept_switch(10); });
         at(n, 250 * 14, [&] { m.overrun(14); m.accept_switch(22); });
       }},
      {"restart_after_switch",
       [](fce::ChannelModel& m, uint64_t n) {
         at(n, 250 * 10, [&] { m.write_bank(1, profile(6)); m.accept_switch(11); });
         at(n, 250 * 24, [&] { m.overrun(24); });
       }},
      {"datapath_reset_cancels",
       [](fce::ChannelModel& m, uint64_t n) {
         at(n, 250 * 10, [&] { m.write_bank(1, profile(7)); m.accept_switch(12); });
         at(n, 250 * 15, [&] { m.datapath_reset(); });
       }},
  };
  return list;
}

struct Digest {
  std::array<uint64_t, kStreams> value{};
  std::array<uint64_t, kStreams> count{};
};

void fnv(uint64_t* digest, uint32_t word) {
  for (int b = 0; b < 4; ++b) {
    *digest ^= (word >> (8 * b)) & 0xFF;
    *digest *= kFnvPrime;
  }
}

Digest run(const std::string& tables, const Scenario& scenario, uint64_t stimulus) {
  fce::ChannelModel model(tables);
  model.write_bank(0, profile(1));
  Digest d;
  d.value.fill(kFnvOffset);
  const std::array<bool, fce::kPorts> valid{true, true, true, true};

  // Samples are counted here, because a datapath reset clears the model's own
  for (uint64_t step = 0; step < kSamples; ++step) {
    scenario.requests(model, step);
    const uint64_t n = model.sample_index();
    std::array<fce::Sample, fce::kPorts> x{};
    for (int i = 0; i < fce::kPorts; ++i) {
      const uint64_t word = mix(stimulus ^ (uint64_t(i) << 56) ^ step);
      x[size_t(i)] = fce::Sample{int16_t(word >> 16), int16_t(word)};
    }
    const auto y = model.step(x, valid);
    for (int j = 0; j < fce::kPorts; ++j) {
      fnv(&d.value[size_t(j)], (uint32_t(uint16_t(y[size_t(j)].i)) << 16) | uint16_t(y[size_t(j)].q));
      fnv(&d.value[fce::kPorts], uint32_t(model.noise()[size_t(j)].re));
      fnv(&d.value[fce::kPorts], uint32_t(model.noise()[size_t(j)].im));
    }

    // H[k + 2] is computed in update k
    if (n % fce::kSamplesPerUpdate == 0) {
      const auto* h = model.matrix(uint32_t(n / fce::kSamplesPerUpdate) + 2);
      fnv(&d.value[fce::kPorts + 1], h ? 1 : 0);
      if (h)
        for (const auto& c : *h) {
          fnv(&d.value[fce::kPorts + 1], uint32_t(c.re));
          fnv(&d.value[fce::kPorts + 1], uint32_t(c.im));
        }
    }
  }

  for (int j = 0; j < fce::kPorts; ++j) d.count[size_t(j)] = model.output_saturations(j);
  d.count[fce::kPorts] = model.interpolator_clamps();
  d.count[fce::kPorts + 1] = model.coef_saturations();
  return d;
}

}  // namespace

int main(int argc, char** argv) {
  std::string tables;
  uint64_t stimulus = 0x5EED0000D16E5702ull;
  for (int a = 1; a < argc; ++a) {
    const std::string arg = argv[a];
    if (arg == "--tables" && a + 1 < argc) {
      tables = argv[++a];
    } else if (arg == "--stimulus" && a + 1 < argc) {
      stimulus = std::strtoull(argv[++a], nullptr, 0);
    } else {
      std::fprintf(stderr, "usage: switch_digest --tables DIR [--stimulus SEED]\n");
      return 2;
    }
  }
  if (tables.empty()) {
    std::fprintf(stderr, "usage: switch_digest --tables DIR [--stimulus SEED]\n");
    return 2;
  }

  try {
    for (const auto& scenario : scenarios()) {
      const Digest d = run(tables, scenario, stimulus);
      for (int s = 0; s < kStreams; ++s)
        std::printf("%-24s %-6s %016" PRIx64 " %" PRIu64 "\n", scenario.name, kStreamNames[s], d.value[size_t(s)],
                    d.count[size_t(s)]);
    }
  } catch (const std::exception& e) {
    std::printf("switch_digest: FAIL: %s\n", e.what());
    return 1;
  }
  return 0;
}
