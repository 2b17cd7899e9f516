// ============================================================================
// tb_bench.cpp  Sample records, model alignment and comparison
// ============================================================================

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <fstream>
#include <limits>
#include <sstream>
#include <string>
#include <vector>

#include "fce_model.h"
#include "stimulus_hash.h"

namespace {

// ============================================================================
// Constants
// ============================================================================

constexpr int     kPorts          = fce::kPorts;
constexpr int64_t kSamplePs       = 40000;
constexpr int64_t kNever          = std::numeric_limits<int64_t>::max();
constexpr int     kLatencyRange   = 64;      // candidate input offsets, samples
constexpr int     kWindowTail     = 48;      // samples compared after the latest arrival
constexpr int     kWindowMinimum  = 16;
constexpr int     kMuteSearch     = 110;     // mute candidates after the first faulty sample
constexpr int     kChangeSearch   = 8;       // mute starts either side of a release change
constexpr int64_t kSkewLimitPs    = 100;
constexpr int64_t kPeriodLimitPs  = 100;
constexpr int     kReportLimit    = 8;

using Words = std::array<uint32_t, kPorts>;
using Offsets = std::array<int64_t, kPorts>;

struct Output {
  int64_t time;
  uint32_t word;
};

// Switches and overruns belong to the datapath epoch in which they happen
struct Switch {
  int epoch;
  uint32_t start;
  int bank;
  fce::ProfileBank contents;
  bool keep;
};

struct Overrun {
  int epoch;
  uint32_t boundary;
};

struct Range {
  int64_t start, stop;     // source sample indices with data
};

struct Fault {
  int port;
  int64_t from_ps, to_ps;
  std::string kind;
};

struct Mute {
  int port;
  int64_t from, to;        // samples n, to is the first enabled sample
  int64_t shift = 0;       // source samples added to the offset from sample moved on
  int64_t moved = kNever;
};

// A new R or d written by the host, with the mute length and the latency
// change in source samples that its settings give
struct ReleaseChange {
  int port;
  int64_t time_ps;
  int shift;
  int length;
};

struct Bench {
  std::string tables;
  std::vector<fce::ProfileBank> profiles;
  std::array<fce::ProfileBank, 2> banks{};
  std::vector<Switch> switches;
  std::vector<Overrun> overruns;
  std::vector<std::pair<int64_t, int64_t>> datapath_resets;   // asserted, released, pin times

  uint64_t data_seed = 1;
  std::array<int, kPorts> data_request{};                      // 1 start, 2 stop
  std::array<std::vector<Range>, kPorts> data;
  std::array<std::vector<int64_t>, kPorts> source_time;
  std::array<std::vector<int64_t>, kPorts> inverted;          // sample indices sent inverted, ascending
  std::array<std::vector<Output>, kPorts> outputs;
  int64_t first_nonzero_ps = -1;
  int64_t nonzero_after_ps = 0;

  std::vector<std::pair<int64_t, int64_t>> blanks;
  std::vector<Fault> faults;
  std::vector<ReleaseChange> release_changes;
  std::vector<Mute> mutes;                                     // epoch 0, found by the search

  int corrupt_index = -1;
  uint32_t corrupt_value = 0;
  int corrupt_expected = -1;

  std::array<uint64_t, kPorts> model_output_saturations{};
  uint64_t model_coef_saturations = 0;
  std::vector<uint64_t> model_coef_counts;                    // by boundary of the last epoch
  std::array<int64_t, kPorts> compared_with_data{};
  bool step_check_plain = false;                               // continuity check on plain switches too
};

Bench bench;

int epoch_at(int64_t time_ps) {
  int epoch = 0;
  for (const auto& r : bench.datapath_resets)
    if (time_ps >= r.first) ++epoch;
  return epoch;
}

// ============================================================================
// Profile text
// ============================================================================

bool parse_integer(const std::string& text, int64_t* value) {
  try {
    const bool negative = text[0] == '-';
    size_t used = 0;
    *value = int64_t(std::stoull(text.substr(negative ? 1 : 0), &used, 0));
    if (negative) *value = -*value;
    return used == text.size() - (negative ? 1 : 0);
  } catch (const std::exception&) {
    return false;
  }
}

bool read_profile(const std::string& path, fce::ProfileBank* bank) {
  std::ifstream file(path);
  if (!file) {
    std::printf("profile: cannot open %s\n", path.c_str());
    return false;
  }

  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    const size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key)) continue;

    std::vector<int64_t> value;
    std::string token;
    double doppler_hz = 0.0;
    bool good = true;
    while (fields >> token) {
      int64_t v = 0;
      if ((key == "tap" && value.size() == 2) || (key == "los" && value.size() == 1)) {
        try {
          size_t used = 0;
          doppler_hz = std::stod(token, &used);
          if (used != token.size()) good = false;
        } catch (const std::exception&) {
          good = false;
        }
        value.push_back(0);
        continue;
      }
      if (!parse_integer(token, &v)) good = false;
      value.push_back(v);
    }

    auto in = [](int64_t v, int64_t lo, int64_t hi) { return v >= lo && v <= hi; };
    if (good && key == "seed" && value.size() == 1) {
      fce::set_seed(*bank, uint64_t(value[0]));
    } else if (good && key == "tap" && value.size() == 3 && in(value[0], 0, 5)) {
      fce::set_amplitude(*bank, int(value[0]), uint32_t(value[1]));
      fce::set_doppler(*bank, int(value[0]), fce::doppler_increment(doppler_hz));
    } else if (good && (key == "rrx" || key == "rtx") && value.size() == 4 &&
               in(value[0], 0, 3) && in(value[1], 0, 3)) {
      const fce::Coef c{int32_t(value[2]), int32_t(value[3])};
      if (key == "rrx") fce::set_rrx(*bank, int(value[0]), int(value[1]), c);
      else              fce::set_rtx(*bank, int(value[0]), int(value[1]), c);
    } else if (good && key == "output" && value.size() == 3 && in(value[0], 0, 3)) {
      fce::set_gain(*bank, int(value[0]), int32_t(value[1]));
      fce::set_noise_level(*bank, int(value[0]), uint32_t(value[2]));
    } else if (good && key == "delay" && value.size() == 8 && in(value[0], 0, 3) && in(value[1], 0, 3)) {
      for (int l = 0; l < fce::kTaps; ++l)
        fce::set_delay(*bank, int(value[0]), int(value[1]), l, uint32_t(value[2 + l]));
    } else if (good && key == "los" && value.size() == 2 && in(value[0], 0, 5) && std::fabs(doppler_hz) <= 1000.0) {
      fce::set_los_increment(*bank, int(value[0]), fce::los_increment(doppler_hz));
    } else if (good && key == "lmat" && value.size() == 5 && in(value[0], 0, 5) && in(value[1], 0, 3) &&
               in(value[2], 0, 3) && in(value[3], -131072, 131071) && in(value[4], -131072, 131071)) {
      fce::set_los(*bank, int(value[0]), int(value[1]), int(value[2]),
                   fce::Coef{int32_t(value[3]), int32_t(value[4])});
    } else if (good && key == "word" && value.size() == 2 && in(value[0], 0, fce::kProfileWords - 1)) {
      bank->word[size_t(value[0])] = uint32_t(value[1]);
    } else {
      std::printf("profile: %s line %d not understood\n", path.c_str(), number);
      return false;
    }
  }
  return true;
}

// ============================================================================
// Input sequences
// ============================================================================

uint32_t source_word(int port, int64_t k) {
  const auto& inverted = bench.inverted[port];
  const uint32_t mask = std::binary_search(inverted.begin(), inverted.end(), k) ? 0xFFFFFFFFu : 0u;
  for (const Range& r : bench.data[port])
    if (k >= r.start && k < r.stop)
      return uint32_t(mix(bench.data_seed ^ (uint64_t(port) << 56) ^ uint64_t(k))) ^ mask;
  return mask;
}

bool sends_data(int port, int64_t k) {
  for (const Range& r : bench.data[port])
    if (k >= r.start && k < r.stop) return true;
  return false;
}

int64_t data_start(int port, int epoch) {
  return size_t(epoch) < bench.data[port].size() ? bench.data[port][size_t(epoch)].start : kNever;
}

fce::Sample to_sample(uint32_t word) {
  return fce::Sample{int16_t(word >> 16), int16_t(word & 0xFFFF)};
}

uint32_t to_word(fce::Sample s) {
  return (uint32_t(uint16_t(s.i)) << 16) | uint16_t(s.q);
}

// ============================================================================
// Model runs
// ============================================================================

// The model from power-up, with the switches and overruns of its epoch
// applied at their boundaries. A datapath reset starts the next epoch.
class Run {
 public:
  Run() : model_(bench.tables), mutes_(bench.mutes) {}

  std::vector<Mute>& mutes() { return mutes_; }
  const fce::ChannelModel& model() const { return model_; }
  int64_t sample() const { return int64_t(model_.sample_index()); }

  void datapath_reset() {
    model_.datapath_reset();
    mutes_.clear();
    coef_counts_.clear();
    ++epoch_;
  }

  // Coefficient clamps counted up to the update of boundary k, by k
  const std::vector<uint64_t>& coef_counts() const { return coef_counts_; }

  bool enabled(int port, int64_t n) const {
    for (const Mute& m : mutes_)
      if (m.port == port && n >= m.from && n < m.to) return false;
    return true;
  }

  int64_t shift(int port, int64_t n) const {
    int64_t total = 0;
    for (const Mute& m : mutes_)
      if (m.port == port && n >= m.moved) total += m.shift;
    return total;
  }

  void step_to(int64_t n_end, const Offsets& offset, uint32_t ports, std::vector<Words>* out) {
    std::array<bool, kPorts> valid{};
    while (sample() < n_end) {
      const int64_t n = sample();
      for (const Switch& s : bench.switches) {
        const uint32_t k = s.start - uint32_t(fce::switch_lead(s.keep));
        if (s.epoch == epoch_ && int64_t(k) * fce::kSamplesPerUpdate == n) {
          model_.write_bank(s.bank, s.contents);
          if (s.keep) model_.accept_continuing(k);
          else        model_.accept_switch(k);
        }
      }
      for (const Overrun& o : bench.overruns)
        if (o.epoch == epoch_ && int64_t(o.boundary) * fce::kSamplesPerUpdate == n) model_.overrun(o.boundary);

      std::array<fce::Sample, kPorts> x{};
      for (int i = 0; i < kPorts; ++i) {
        valid[i] = enabled(i, n);
        if (ports & (1u << i)) x[i] = to_sample(source_word(i, n + offset[i] + shift(i, n)));
      }
      const auto y = model_.step(x, valid);
      if (n % fce::kSamplesPerUpdate == 0) coef_counts_.push_back(model_.coef_saturations());
      if (out) {
        Words w;
        for (int j = 0; j < kPorts; ++j) w[j] = to_word(y[j]);
        out->push_back(w);
      }
    }
  }

 private:
  fce::ChannelModel model_;
  std::vector<Mute> mutes_;
  std::vector<uint64_t> coef_counts_;
  int epoch_ = 0;
};

// ============================================================================
// Output records
// ============================================================================

struct Grid {
  int64_t base_ps = 0;
  int64_t first = 0;        // first pin slot on any port
  int64_t last = -1;
  std::array<std::vector<int64_t>, kPorts> time;   // by slot - first, -1 missing
  std::array<std::vector<int64_t>, kPorts> word;
};

int64_t round_div(int64_t a, int64_t b) {
  return a >= 0 ? (a + b / 2) / b : -((-a + b / 2) / b);
}

Grid build_grid() {
  Grid grid;
  if (bench.outputs[0].empty()) return grid;
  grid.base_ps = bench.outputs[0].front().time;

  int64_t lo = std::numeric_limits<int64_t>::max(), hi = std::numeric_limits<int64_t>::min();
  for (int j = 0; j < kPorts; ++j)
    for (const Output& o : bench.outputs[j]) {
      const int64_t p = round_div(o.time - grid.base_ps, kSamplePs);
      lo = std::min(lo, p);
      hi = std::max(hi, p);
    }
  grid.first = lo;
  grid.last = hi;
  for (int j = 0; j < kPorts; ++j) {
    grid.time[j].assign(size_t(hi - lo + 1), -1);
    grid.word[j].assign(size_t(hi - lo + 1), -1);
    for (const Output& o : bench.outputs[j]) {
      const int64_t p = round_div(o.time - grid.base_ps, kSamplePs);
      grid.time[j][size_t(p - lo)] = o.time;
      grid.word[j][size_t(p - lo)] = o.word;
    }
  }
  return grid;
}

int64_t grid_word(const Grid& g, int j, int64_t p) {
  if (p < g.first || p > g.last) return -1;
  return g.word[j][size_t(p - g.first)];
}

int64_t grid_time(const Grid& g, int j, int64_t p) {
  if (p < g.first || p > g.last) return -1;
  return g.time[j][size_t(p - g.first)];
}

int64_t slot_at(const Grid& g, int64_t time_ps) {
  return round_div(time_ps - g.base_ps, kSamplePs);
}

// Largest k whose first bit left the source before time t, or -1
int64_t source_index_before(int port, int64_t t) {
  const auto& times = bench.source_time[port];
  const auto it = std::lower_bound(times.begin(), times.end(), t);
  return int64_t(it - times.begin()) - 1;
}

bool blanked(const Grid& grid, int64_t p) {
  const int64_t t = grid.base_ps + p * kSamplePs;
  for (const auto& b : bench.blanks)
    if (t >= b.first - kSamplePs && t <= b.second + kSamplePs) return true;
  return false;
}

// ============================================================================
// Checks
// ============================================================================

struct Result {
  int failures = 0;
  void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
};

void Result::fail(const char* format, ...) {
  ++failures;
  std::printf("FAIL: ");
  va_list args;
  va_start(args, format);
  std::vprintf(format, args);
  va_end(args);
  std::printf("\n");
}

// One datapath epoch: its model at n = 0, the pin slots it covers and the
// alignment found for it
struct Epoch {
  int index = 0;
  Run base;
  int64_t slot_begin = 0;          // first slot compared
  int64_t slot_end = 0;            // one past the last slot compared
  int64_t pin0 = 0;                // slot of sample n = 0
  Offsets offset{};
  uint32_t known = 0;
  std::vector<Words> expected;
};

// Samples n in [from, limit) compared with the pins, returns the first
// mismatch or limit
int64_t first_mismatch(Run run, int64_t from, int64_t limit, const Grid& grid, const Epoch& e,
                       const Offsets& offset, uint32_t ports) {
  std::vector<Words> y;
  for (int64_t n = run.sample(); n < limit; n += 64) {
    y.clear();
    const int64_t stop = std::min(limit, n + 64);
    run.step_to(stop, offset, ports, &y);
    for (int64_t m = std::max(n, from); m < stop; ++m)
      for (int j = 0; j < kPorts; ++j) {
        const int64_t got = grid_word(grid, j, m + e.pin0);
        if (got >= 0 && got != int64_t(y[size_t(m - n)][j])) return m;
      }
  }
  return limit;
}

int64_t count_mismatches(const std::vector<Words>& expected, const Grid& grid, int64_t pin0,
                         int64_t from, int64_t to) {
  int64_t misses = 0;
  for (int64_t n = std::max<int64_t>(from, 0); n < to && n < int64_t(expected.size()); ++n)
    for (int j = 0; j < kPorts; ++j) {
      const int64_t got = grid_word(grid, j, n + pin0);
      if (got >= 0 && got != int64_t(expected[size_t(n)][j])) ++misses;
    }
  return misses;
}

// ----------------------------------------------------------------------------
// Output alignment from the first noise sample of the epoch
// ----------------------------------------------------------------------------

bool align_outputs(Epoch* e, const Grid& grid, Result* result) {
  std::array<int64_t, kPorts> model_first{-1, -1, -1, -1};
  {
    Run run = e->base;
    std::vector<Words> y;
    // Loading LOS words moves the first profile start later, so the search
    // runs at least to it, however short the compared stretch
    int64_t limit = e->slot_end - e->slot_begin + 4000;
    if (e->index == 0 && !bench.switches.empty())
      limit = std::max(limit, int64_t(bench.switches.front().start) * fce::kSamplesPerUpdate + 4000);
    for (int64_t n = 0; n < limit && *std::min_element(model_first.begin(), model_first.end()) < 0; n += 250) {
      y.clear();
      run.step_to(n + 250, {0, 0, 0, 0}, 0, &y);
      for (int j = 0; j < kPorts; ++j)
        for (size_t m = 0; m < y.size() && model_first[j] < 0; ++m)
          if (y[m][j] != 0) model_first[j] = n + int64_t(m);
    }
  }

  std::array<int64_t, kPorts> pin_offset{};
  for (int j = 0; j < kPorts; ++j) {
    int64_t pin_first = -1;
    for (int64_t p = e->slot_begin; p < e->slot_end; ++p)
      if (grid_word(grid, j, p) > 0) { pin_first = p; break; }
    if (model_first[j] < 0 || pin_first < 0) {
      result->fail("epoch %d output %d: no first nonzero sample (model %" PRId64 ", pins %" PRId64 ")",
                   e->index, j, model_first[j], pin_first);
      return false;
    }
    pin_offset[j] = pin_first - model_first[j];
    std::printf("epoch %d output %d: first nonzero sample n = %" PRId64 "\n", e->index, j, model_first[j]);
  }
  for (int j = 1; j < kPorts; ++j)
    if (pin_offset[j] != pin_offset[0])
      result->fail("outputs not sample-aligned: output %d starts %" PRId64 " samples after output 0",
                   j, pin_offset[j] - pin_offset[0]);
  e->pin0 = pin_offset[0];
  return result->failures == 0;
}

// ----------------------------------------------------------------------------
// Input offsets, one port at a time in the order of their data start
// ----------------------------------------------------------------------------

bool align_inputs(Epoch* e, const Grid& grid, int64_t reference_n, Result* result) {
  const int64_t t_reference = grid_time(grid, 0, reference_n + e->pin0);
  if (t_reference < 0) {
    result->fail("epoch %d: no output sample at n = %" PRId64, e->index, reference_n);
    return false;
  }
  Offsets lowest{}, highest{}, start{};
  for (int i = 0; i < kPorts; ++i) {
    highest[i] = source_index_before(i, t_reference) - reference_n;
    lowest[i] = highest[i] - kLatencyRange + 1;
    start[i] = data_start(i, e->index);
  }

  std::array<int, kPorts> order{0, 1, 2, 3};
  std::sort(order.begin(), order.end(), [&](int a, int b) { return start[a] < start[b]; });

  // Samples before any input data can arrive depend on noise and profile only
  {
    int64_t quiet_end = e->slot_end - e->pin0;
    for (int i = 0; i < kPorts; ++i)
      if (start[i] != kNever) quiet_end = std::min(quiet_end, start[i] - highest[i]);
    const int64_t quiet_begin = std::max<int64_t>(0, e->slot_begin - e->pin0);
    Run quiet = e->base;
    std::vector<Words> y;
    quiet.step_to(quiet_end, {0, 0, 0, 0}, 0, &y);
    const int64_t misses = count_mismatches(y, grid, e->pin0, quiet_begin, quiet_end);
    std::printf("epoch %d: samples %" PRId64 " to %" PRId64 " before any input data, %" PRId64 " mismatches\n",
                e->index, quiet_begin, quiet_end - 1, misses);
    if (misses) result->fail("epoch %d: %" PRId64 " mismatches before any input data", e->index, misses);
  }

  const int64_t n_last = e->slot_end - 1 - e->pin0;
  int64_t snapshot_n = n_last;
  for (int i = 0; i < kPorts; ++i)
    if (start[i] != kNever) snapshot_n = std::min(snapshot_n, start[i] - highest[i] - 1);
  snapshot_n = std::max<int64_t>(snapshot_n, 0);
  Run snapshot = e->base;
  snapshot.step_to(snapshot_n, {0, 0, 0, 0}, 0, nullptr);

  for (int position = 0; position < kPorts; ++position) {
    const int i = order[position];
    if (start[i] == kNever) continue;

    const int64_t earliest = start[i] - highest[i];
    int64_t end = start[i] - lowest[i] + kWindowTail;
    if (position + 1 < kPorts && start[order[position + 1]] != kNever) {
      const int next = order[position + 1];
      end = std::min(end, start[next] - highest[next]);
    }
    end = std::min(end, n_last + 1);
    for (const Fault& f : bench.faults)
      if (epoch_at(f.from_ps) == e->index)
        end = std::min(end, source_index_before(f.port, f.from_ps) - highest[f.port]);
    for (const ReleaseChange& r : bench.release_changes)
      if (epoch_at(r.time_ps) == e->index)
        end = std::min(end, source_index_before(r.port, r.time_ps) - highest[r.port]);
    if (end - (start[i] - lowest[i]) < kWindowMinimum) {
      result->fail("input %d: window of %" PRId64 " samples too short to find its offset",
                   i, end - earliest);
      return false;
    }

    std::vector<int64_t> matches;
    int64_t best = -1, best_misses = std::numeric_limits<int64_t>::max();
    for (int64_t candidate = lowest[i]; candidate <= highest[i]; ++candidate) {
      Run run = snapshot;
      auto trial = e->offset;
      trial[i] = candidate;
      std::vector<Words> y;
      run.step_to(end, trial, e->known | (1u << i), &y);
      int64_t misses = 0;
      for (int64_t n = earliest; n < end; ++n)
        for (int j = 0; j < kPorts; ++j) {
          const int64_t got = grid_word(grid, j, n + e->pin0);
          if (got >= 0 && got != int64_t(y[size_t(n - snapshot_n)][j])) ++misses;
        }
      if (misses == 0) matches.push_back(candidate);
      if (misses < best_misses) { best_misses = misses; best = candidate; }
    }
    if (matches.size() != 1) {
      result->fail("input %d: %zu offsets match over samples %" PRId64 " to %" PRId64
                   " (best %" PRId64 " with %" PRId64 " misses)",
                   i, matches.size(), earliest, end - 1, best, best_misses);
      return false;
    }
    e->offset[i] = matches.front();
    e->known |= 1u << i;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Mute and enable of each input fault
// ----------------------------------------------------------------------------

// The input must match the model with the port muted from some sample near
// the first faulty one until the sample it is enabled again, and with the
// offset it had before.
void find_mutes(Epoch* e, const Grid& grid, Result* result) {
  const int64_t n_end = e->slot_end - e->pin0;
  std::vector<Fault> faults;
  for (const Fault& f : bench.faults)
    if (epoch_at(f.from_ps) == e->index) faults.push_back(f);
  std::sort(faults.begin(), faults.end(),
            [](const Fault& a, const Fault& b) { return a.from_ps < b.from_ps; });

  for (const Fault& f : faults) {
    const int i = f.port;
    const int64_t n_fault = source_index_before(i, f.from_ps) - e->offset[i];
    const int64_t n_clear = source_index_before(i, f.to_ps) + 1 - e->offset[i];
    if (n_fault < 8 || n_fault >= n_end) {
      result->fail("input %d: %s outside the record", i, f.kind.c_str());
      continue;
    }

    Run base = e->base;
    base.mutes() = bench.mutes;
    base.step_to(n_fault - 8, e->offset, e->known, nullptr);
    int64_t mute_at = -1, reach = -1;
    for (int64_t c = n_fault - 4; c <= n_fault + kMuteSearch; ++c) {
      Run run = base;
      run.mutes().push_back(Mute{i, c, kNever});
      const int64_t m = first_mismatch(run, n_fault - 8, n_end, grid, *e, e->offset, e->known);
      if (m > reach) { reach = m; mute_at = c; }
    }
    if (mute_at < 0 || reach <= n_clear) {
      result->fail("input %d: outputs after the %s at n = %" PRId64 " match no muted input"
                   " beyond n = %" PRId64 " (a tap may reach samples from before the fault)",
                   i, f.kind.c_str(), n_fault, reach);
      continue;
    }

    int64_t enable_at = kNever, best_reach = reach;
    for (int64_t c = std::max(mute_at + 1, reach - 2); c <= reach && reach < n_end; ++c) {
      Run run = base;
      run.mutes().push_back(Mute{i, mute_at, c});
      const int64_t m = first_mismatch(run, n_fault - 8, n_end, grid, *e, e->offset, e->known);
      if (m > best_reach) { best_reach = m; enable_at = c; }
    }
    bench.mutes.push_back(Mute{i, mute_at, enable_at});

    // A stopped clock strands the last complete samples in the receive
    // pipeline, so the mute may start a sample or two before the fault.
    std::printf("input %d: %s from n = %" PRId64 " to %" PRId64 ", muted from n = %" PRId64
                " (%+" PRId64 " samples from the first faulty one), enabled at n = %" PRId64
                " (%" PRId64 " samples after the fault cleared)\n",
                i, f.kind.c_str(), n_fault, n_clear, mute_at, mute_at - n_fault,
                enable_at == kNever ? -1 : enable_at, enable_at == kNever ? -1 : enable_at - n_clear);
    if (mute_at - n_fault > 100)
      result->fail("input %d: muted %" PRId64 " samples after the fault", i, mute_at - n_fault);
    if (enable_at == kNever)
      result->fail(reach < n_end ? "input %d: no enable point after the %s matches"
                                 : "input %d: not enabled again after the %s", i, f.kind.c_str());
  }
}

// ----------------------------------------------------------------------------
// Mute and latency change of each receive release change
// ----------------------------------------------------------------------------

// The outputs must match the model with the input muted for exactly the
// change's length and its offset moved by exactly the change's shift, from a
// start searched near the write. The testbench's tick monitor pins the start
// itself. Where no such mute matches, the mute, move and start that the
// outputs follow furthest are reported.
void find_release_changes(Epoch* e, const Grid& grid, Result* result) {
  const int64_t n_end = e->slot_end - e->pin0;
  std::vector<ReleaseChange> changes;
  for (const ReleaseChange& r : bench.release_changes)
    if (epoch_at(r.time_ps) == e->index) changes.push_back(r);
  std::sort(changes.begin(), changes.end(),
            [](const ReleaseChange& a, const ReleaseChange& b) { return a.time_ps < b.time_ps; });

  for (size_t c = 0; c < changes.size(); ++c) {
    const ReleaseChange& r = changes[c];
    const int i = r.port;
    const int64_t n_write = source_index_before(i, r.time_ps) - e->offset[i];
    int64_t limit = n_end;
    if (c + 1 < changes.size()) {
      const ReleaseChange& next = changes[c + 1];
      limit = std::min(limit, source_index_before(next.port, next.time_ps) - e->offset[next.port] - kChangeSearch);
    }
    if (n_write - kChangeSearch < 8 || n_write + kChangeSearch >= limit) {
      result->fail("input %d: release change at %" PRId64 " ns outside the record", i, r.time_ps / 1000);
      continue;
    }

    const int64_t from = n_write - kChangeSearch - 8;
    Run base = e->base;
    base.mutes() = bench.mutes;
    base.step_to(from, e->offset, e->known, nullptr);
    auto reach_of = [&](const Mute& m) {
      Run run = base;
      run.mutes().push_back(m);
      return first_mismatch(run, from, limit, grid, *e, e->offset, e->known);
    };

    Mute best{i, 0, 0};
    int64_t reach = -1;
    for (int64_t start = n_write - kChangeSearch; start <= n_write + kChangeSearch; ++start) {
      const Mute m{i, start, start + r.length, r.shift, start};
      const int64_t m_reach = reach_of(m);
      if (m_reach > reach) {
        reach = m_reach;
        best = m;
      }
    }
    bench.mutes.push_back(best);
    if (reach >= limit) {
      std::printf("input %d: release change at %" PRId64 " ns (n = %" PRId64 "), muted from n = %" PRId64
                  " for %d samples, offset change %+d samples\n",
                  i, r.time_ps / 1000, n_write, best.from, r.length, r.shift);
      continue;
    }
    result->fail("input %d: no mute of %d samples with an offset change of %+d samples matches the outputs"
                 " after the release change at %" PRId64 " ns (best from n = %" PRId64 ", first mismatch at n = %"
                 PRId64 ")", i, r.length, r.shift, r.time_ps / 1000, best.from, reach);

    // Any mute of up to 20 samples, a move of one sample either way, at the
    // mute's start or one sample before it
    Mute seen{i, 0, 0};
    int64_t seen_reach = -1;
    for (int64_t start = n_write - kChangeSearch; start <= n_write + kChangeSearch; ++start)
      for (int length = 0; length <= 20; ++length)
        for (int shift = -1; shift <= 1; ++shift)
          for (int lead = 0; lead <= (length ? 1 : 0); ++lead) {
            const Mute m{i, start, start + length, shift, start - lead};
            const int64_t m_reach = reach_of(m);
            if (m_reach > seen_reach) {
              seen_reach = m_reach;
              seen = m;
            }
          }
    std::printf("input %d: the outputs follow a mute of %" PRId64 " samples from n = %" PRId64
                " with an offset change of %+" PRId64 " samples from n = %" PRId64 " %s n = %" PRId64 "\n",
                i, seen.to - seen.from, seen.from, seen.shift, seen.moved,
                seen_reach >= limit ? "to the end of the stretch," : "up to", seen_reach);
  }
}

// ----------------------------------------------------------------------------
// Every sample with the fixed alignment
// ----------------------------------------------------------------------------

void compare(Epoch* e, const Grid& grid, Result* result) {
  const int64_t n_first = std::max<int64_t>(0, e->slot_begin - e->pin0);
  const int64_t n_end = e->slot_end - e->pin0;
  Run run = e->base;
  run.mutes() = e->index == 0 ? bench.mutes : std::vector<Mute>{};
  run.step_to(n_end, e->offset, e->known, &e->expected);
  if (e->index == 0 && bench.corrupt_expected >= 0 && n_end - 1 - bench.corrupt_expected >= 0) {
    e->expected[size_t(n_end - 1 - bench.corrupt_expected)][0] ^= 1;
    std::printf("expected value of output 0 at n = %" PRId64 " corrupted\n",
                n_end - 1 - bench.corrupt_expected);
  }

  for (int j = 0; j < kPorts; ++j) {
    int64_t compared = 0, misses = 0;
    for (int64_t n = n_first; n < n_end; ++n) {
      const int64_t got = grid_word(grid, j, n + e->pin0);
      if (got < 0) continue;
      ++compared;
      if (got != int64_t(e->expected[size_t(n)][j]) && misses++ < kReportLimit) {
        const fce::Sample g = to_sample(uint32_t(got)), x = to_sample(e->expected[size_t(n)][j]);
        std::printf("output %d n = %" PRId64 ": got (%d, %d) expected (%d, %d)\n", j, n, g.i, g.q, x.i, x.q);
      }
    }
    std::printf("epoch %d output %d: %" PRId64 " samples compared from n = %" PRId64 ", %" PRId64
                " mismatches\n", e->index, j, compared, n_first, misses);
    if (misses) result->fail("output %d: %" PRId64 " mismatches", j, misses);
    bench.model_output_saturations[size_t(j)] = run.model().output_saturations(j);
  }
  bench.model_coef_saturations = run.model().coef_saturations();
  bench.model_coef_counts = run.coef_counts();

  // Output latency after each gap
  for (const auto& b : bench.blanks) {
    if (b.second < grid.base_ps + e->slot_begin * kSamplePs || b.second >= grid.base_ps + e->slot_end * kSamplePs)
      continue;
    const int64_t from = slot_at(grid, b.second) + 2 - e->pin0;
    int64_t to = n_end;
    for (const auto& other : bench.blanks)
      if (other.first > b.second) to = std::min(to, slot_at(grid, other.first) - e->pin0);
    const int64_t here = count_mismatches(e->expected, grid, e->pin0, from, to);
    std::printf("after the output gap at %" PRId64 " ns: samples %" PRId64 " to %" PRId64
                ", %" PRId64 " mismatches\n", b.second / 1000, from, to - 1, here);
    for (int64_t shift = -4; here != 0 && shift <= 4; ++shift)
      if (shift != 0 && count_mismatches(e->expected, grid, e->pin0 + shift, from - shift, to - shift) == 0)
        result->fail("output latency changed by %" PRId64 " samples after the gap at %" PRId64 " ns",
                     shift, b.second / 1000);
  }

  int64_t last_start = 0;
  for (int i = 0; i < kPorts; ++i)
    if (data_start(i, e->index) != kNever) last_start = std::max(last_start, data_start(i, e->index) - e->offset[i]);
  std::printf("epoch %d: last input data start n = %" PRId64 ", compared to n = %" PRId64
              ", %" PRId64 " samples after it\n", e->index, last_start, n_end - 1, n_end - 1 - last_start);

  // Samples compared while every input sends data
  std::array<int64_t, kPorts> with_data{};
  for (int64_t n = n_first; n < n_end; ++n) {
    bool every = true;
    for (int i = 0; i < kPorts && every; ++i)
      every = (e->known & (1u << i)) && sends_data(i, n + e->offset[i]);
    if (!every) continue;
    for (int j = 0; j < kPorts; ++j)
      if (grid_word(grid, j, n + e->pin0) >= 0) ++with_data[size_t(j)];
  }
  for (int j = 0; j < kPorts; ++j) bench.compared_with_data[size_t(j)] += with_data[size_t(j)];
  std::printf("epoch %d: %" PRId64 ", %" PRId64 ", %" PRId64 " and %" PRId64
              " samples compared with data on every input\n", e->index,
              with_data[0], with_data[1], with_data[2], with_data[3]);
}

// ----------------------------------------------------------------------------
// Latency
// ----------------------------------------------------------------------------

void report_latency(const Epoch& e, const Grid& grid, bool equal_arrival, Result* result) {
  const int64_t n_first = std::max<int64_t>(0, e.slot_begin - e.pin0);
  const int64_t n_end = e.slot_end - e.pin0;
  std::array<double, kPorts> mean{};
  for (int i = 0; i < kPorts; ++i) {
    if (!(e.known & (1u << i))) continue;
    double sum = 0.0;
    int64_t count = 0, lo = kNever, hi = -kNever;
    for (int64_t n = n_first; n < n_end; ++n) {
      const int64_t k = n + e.offset[i];
      const int64_t t_out = grid_time(grid, 0, n + e.pin0);
      if (k < 0 || k >= int64_t(bench.source_time[i].size()) || t_out < 0) continue;
      const int64_t latency = t_out - bench.source_time[i][size_t(k)];
      sum += double(latency);
      lo = std::min(lo, latency);
      hi = std::max(hi, latency);
      ++count;
    }
    mean[i] = count ? sum / double(count) : 0.0;
    std::printf("%sinput %d: offset %" PRId64 ", latency %.3f ns (%.3f samples), range %.3f to %.3f ns\n",
                e.index ? "after the datapath reset " : "", i, e.offset[i], mean[i] / 1000.0,
                mean[i] / double(kSamplePs), double(lo) / 1000.0, double(hi) / 1000.0);
  }
  if (equal_arrival && e.known == 0xF) {
    const double spread = *std::max_element(mean.begin(), mean.end()) -
                          *std::min_element(mean.begin(), mean.end());
    std::printf("latency spread between inputs %.3f ns\n", spread / 1000.0);
    if (spread > double(kSamplePs) / 2) result->fail("latency differs between inputs by %.3f ns", spread / 1000.0);
  }
}

// ----------------------------------------------------------------------------
// Outputs while the datapath is held in reset
// ----------------------------------------------------------------------------

// Between the two epochs a pin carries zero or a sample that epoch 0 had
// already computed. Samples in flight are taken only within the latency
// range, so that the model cannot run on into a profile start.
void check_reset_gap(const Epoch& first, Run run, const Grid& grid, int64_t slot_stop, Result* result) {
  std::vector<Words> y;
  run.step_to(std::min(slot_stop, first.slot_end + kLatencyRange) - first.pin0, first.offset, first.known, &y);
  int64_t zero = 0, in_flight = 0, other = 0;
  for (int64_t p = first.slot_end; p < slot_stop; ++p)
    for (int j = 0; j < kPorts; ++j) {
      const int64_t got = grid_word(grid, j, p);
      const size_t index = size_t(p - first.slot_end);
      if (got < 0) continue;
      if (got == 0) {
        ++zero;
      } else if (index < y.size() && got == int64_t(y[index][j])) {
        ++in_flight;
      } else if (other++ < kReportLimit) {
        const fce::Sample g = to_sample(uint32_t(got));
        std::printf("output %d slot %" PRId64 " during the datapath reset: got (%d, %d)\n", j, p, g.i, g.q);
      }
    }
  std::printf("datapath reset: slots %" PRId64 " to %" PRId64 ", %" PRId64 " zero, %" PRId64
              " from before the reset, %" PRId64 " other\n",
              first.slot_end, slot_stop - 1, zero, in_flight, other);
  if (other) result->fail("%" PRId64 " output samples during the datapath reset are neither zero nor"
                          " from before it", other);
}

// ----------------------------------------------------------------------------
// Coefficient step at a continuing switch
// ----------------------------------------------------------------------------

// Largest change of any coefficient part from sample n - 1 to n
int64_t coefficient_step(const std::array<fce::Coef, fce::kCoefficients>& before,
                         const std::array<fce::Coef, fce::kCoefficients>& after) {
  int64_t step = 0;
  for (int e = 0; e < fce::kCoefficients; ++e)
    step = std::max({step, int64_t(std::llabs(int64_t(after[size_t(e)].re) - before[size_t(e)].re)),
                     int64_t(std::llabs(int64_t(after[size_t(e)].im) - before[size_t(e)].im))});
  return step;
}

// The fading goes on across S: the step into sample 250 S is no larger than
// the interpolation steps inside updates S - 1 and S, which carry the move to
// the new fields. A plain switch restarts the oscillators and jumps at S.
void check_continuity(const Epoch& e, Result* result) {
  const int64_t n_end = e.slot_end - e.pin0;
  for (const Switch& s : bench.switches) {
    if (s.epoch != e.index || &s == &bench.switches.front() || !(s.keep || bench.step_check_plain)) continue;
    const uint32_t k = s.start - uint32_t(fce::switch_lead(s.keep));
    bool restarted = false;
    for (const Overrun& o : bench.overruns)
      restarted |= o.epoch == e.index && o.boundary > k && o.boundary <= s.start;
    const int64_t at = int64_t(s.start) * fce::kSamplesPerUpdate;
    const int64_t from = at - 3 * fce::kSamplesPerUpdate;
    if (restarted || (e.index == 0 && !bench.datapath_resets.empty() && at >= n_end)) {
      std::printf("switch at %u: cancelled by an overrun or a datapath reset before S\n", s.start);
      continue;
    }
    if (from < 1 || at + fce::kSamplesPerUpdate > n_end) {
      result->fail("switch at %u: updates S - 3 to S not all compared", s.start);
      continue;
    }
    Run run = e.base;
    run.mutes() = e.index == 0 ? bench.mutes : std::vector<Mute>{};
    run.step_to(from, e.offset, e.known, nullptr);
    auto last = run.model().coefficients();
    int64_t ordinary = 0, inside = 0, step_at = 0;
    for (int64_t n = from + 1; n < at + fce::kSamplesPerUpdate; ++n) {
      run.step_to(n + 1, e.offset, e.known, nullptr);
      const auto& now = run.model().coefficients();
      const int64_t step = coefficient_step(last, now);
      last = now;
      if (n == at)                                     step_at = step;
      else if (n > at - fce::kSamplesPerUpdate)        inside = std::max(inside, step);
      else                                             ordinary = std::max(ordinary, step);
    }
    std::printf("%s switch at %u: coefficient step %" PRId64 " into sample 250 S, at most %" PRId64
                " inside updates S - 1 and S, at most %" PRId64 " in updates S - 3 and S - 2\n",
                s.keep ? "continuing" : "plain", s.start, step_at, inside, ordinary);
    if (step_at > inside + 1)
      result->fail("coefficient step %" PRId64 " at S = %u above the %" PRId64 " of the interpolation around it",
                   step_at, s.start, inside);
  }
}

// ----------------------------------------------------------------------------
// All checks
// ----------------------------------------------------------------------------

void check_pins(const Grid& grid, Result* result) {
  int64_t worst_skew = 0, worst_period = 0, gaps = 0;
  for (int j = 0; j < kPorts; ++j) {
    int64_t previous = -1;
    for (int64_t p = grid.first; p <= grid.last; ++p) {
      const int64_t t = grid_time(grid, j, p);
      const int64_t t0 = grid_time(grid, 0, p);
      if (t < 0) {
        if (!blanked(grid, p) && gaps++ < kReportLimit)
          std::printf("tx%d: no sample in slot %" PRId64 "\n", j, p);
        previous = -1;
        continue;
      }
      if (t0 >= 0) worst_skew = std::max(worst_skew, int64_t(std::llabs(t - t0)));
      if (previous >= 0) worst_period = std::max(worst_period, int64_t(std::llabs(t - previous - kSamplePs)));
      previous = t;
    }
  }
  std::printf("transmit pins: inter-port skew %" PRId64 " ps, period deviation %" PRId64 " ps\n",
              worst_skew, worst_period);
  if (worst_skew > kSkewLimitPs) result->fail("inter-port skew %" PRId64 " ps", worst_skew);
  if (worst_period > kPeriodLimitPs) result->fail("transmit sample period off by %" PRId64 " ps", worst_period);
  if (gaps) result->fail("%" PRId64 " missing transmit samples", gaps);
}

int check(int equal_arrival) {
  Result result;
  bench.mutes.clear();
  const Grid grid = build_grid();
  if (grid.last < grid.first) {
    result.fail("no output samples were recorded");
    return result.failures;
  }
  if (bench.switches.empty()) {
    result.fail("no profile switch was recorded");
    return result.failures;
  }
  if (bench.datapath_resets.size() > 1) {
    result.fail("more than one datapath reset in a run");
    return result.failures;
  }
  for (const ReleaseChange& r : bench.release_changes)
    if (epoch_at(r.time_ps) != 0) result.fail("release change after a datapath reset, which the bench does not model");
  check_pins(grid, &result);

  // Epoch 0 ends where the datapath reset is asserted
  Epoch first;
  first.slot_begin = grid.first;
  first.slot_end = grid.last + 1;
  if (!bench.datapath_resets.empty()) first.slot_end = slot_at(grid, bench.datapath_resets[0].first);
  if (!align_outputs(&first, grid, &result)) return result.failures;
  const int64_t profile_sample = int64_t(bench.switches.front().start) * fce::kSamplesPerUpdate;
  if (!align_inputs(&first, grid, profile_sample, &result)) return result.failures;
  find_mutes(&first, grid, &result);
  find_release_changes(&first, grid, &result);
  compare(&first, grid, &result);
  check_continuity(first, &result);
  report_latency(first, grid, equal_arrival, &result);
  if (bench.datapath_resets.empty()) return result.failures;

  // Epoch 1 starts from the model at the reset, with the latency of epoch 0
  Epoch second;
  second.index = 1;
  second.base = first.base;
  second.base.mutes() = bench.mutes;
  second.base.step_to(first.slot_end - first.pin0, first.offset, first.known, nullptr);
  const Run in_flight = second.base;
  second.base.datapath_reset();
  second.slot_begin = slot_at(grid, bench.datapath_resets[0].second);
  second.slot_end = grid.last + 1;
  check_reset_gap(first, in_flight, grid, second.slot_begin, &result);
  if (!align_outputs(&second, grid, &result)) return result.failures;
  const int64_t restart_sample = int64_t(fce::kSwitchLead) * fce::kSamplesPerUpdate;
  if (!align_inputs(&second, grid, restart_sample, &result)) return result.failures;
  for (int i = 0; i < kPorts; ++i) {
    const int64_t expected = first.offset[i] + second.pin0 - first.pin0;
    if ((second.known & (1u << i)) && second.offset[i] != expected)
      result.fail("input %d: latency changed by %" PRId64 " samples after the datapath reset",
                  i, expected - second.offset[i]);
  }
  compare(&second, grid, &result);
  check_continuity(second, &result);
  report_latency(second, grid, equal_arrival, &result);
  return result.failures;
}

}  // namespace

// ============================================================================
// DPI functions
// ============================================================================

extern "C" {

int tb_open(const char* tables, const char* profile, long long data_seed) {
  bench.tables = tables;
  bench.data_seed = uint64_t(data_seed);
  try {
    fce::ChannelModel probe(bench.tables);
  } catch (const std::exception& e) {
    std::printf("model: %s\n", e.what());
    return -1;
  }
  fce::ProfileBank bank;
  if (!read_profile(profile, &bank)) return -1;
  bench.profiles.push_back(bank);
  return 0;
}

int tb_load_profile(const char* path) {
  fce::ProfileBank bank;
  if (!read_profile(path, &bank)) return -1;
  bench.profiles.push_back(bank);
  return int(bench.profiles.size()) - 1;
}

// A profile from the words that a host wrote, for the host link mode
int tb_add_profile_words(const unsigned* words, int count) {
  fce::ProfileBank bank;
  for (int w = 0; w < count && w < fce::kProfileWords; ++w) bank.word[size_t(w)] = words[w];
  bench.profiles.push_back(bank);
  return int(bench.profiles.size()) - 1;
}

unsigned tb_profile_word(int id, int index) {
  if (id == 0 && index == bench.corrupt_index) return bench.corrupt_value;
  return bench.profiles[size_t(id)].word[size_t(index)];
}

void tb_set_corruption(int word_index, unsigned value, int expected_offset) {
  bench.corrupt_index = word_index;
  bench.corrupt_value = value;
  bench.corrupt_expected = expected_offset;
}

void tb_bank_loaded(int bank, int id) {
  bench.banks[size_t(bank)] = bench.profiles[size_t(id)];
}

void tb_switch_started(int start, int bank, long long time_ps) {
  bench.switches.push_back(Switch{epoch_at(time_ps), uint32_t(start), bank, bench.banks[size_t(bank)], false});
}

void tb_keep_switch_started(int start, int bank, long long time_ps) {
  bench.switches.push_back(Switch{epoch_at(time_ps), uint32_t(start), bank, bench.banks[size_t(bank)], true});
}

void tb_step_check_plain() {
  bench.step_check_plain = true;
}

void tb_overrun(int boundary, long long time_ps) {
  bench.overruns.push_back(Overrun{epoch_at(time_ps), uint32_t(boundary)});
}

void tb_datapath_reset(long long asserted_ps, long long released_ps) {
  bench.datapath_resets.emplace_back(asserted_ps, released_ps);
  bench.nonzero_after_ps = released_ps;
  bench.first_nonzero_ps = -1;
}

void tb_blank(long long from_ps, long long to_ps) {
  bench.blanks.emplace_back(from_ps, to_ps);
}

void tb_fault(int port, long long from_ps, long long to_ps, const char* kind) {
  bench.faults.push_back(Fault{port, from_ps, to_ps, kind});
}

void tb_release_change(int port, long long time_ps, int shift, int length) {
  bench.release_changes.push_back(ReleaseChange{port, time_ps, shift, length});
}

// Index of the sample sent with this word, the one nearest to hint (the
// last one sent for a negative hint) among those sent so far, or -1
long long tb_source_index(int port, unsigned word, long long hint) {
  const int64_t sent = int64_t(bench.source_time[size_t(port)].size());
  if (hint < 0) hint = sent - 1;
  for (int64_t distance = 0; distance <= kLatencyRange; ++distance)
    for (const int64_t k : {hint - distance, hint + distance})
      if (k >= 0 && k < sent && source_word(port, k) == word) return k;
  return -1;
}

unsigned tb_source_word(int port, long long index, long long time_ps) {
  auto& times = bench.source_time[port];
  if (index == int64_t(times.size())) times.push_back(time_ps);
  auto& ranges = bench.data[port];
  if (bench.data_request[port] == 1) ranges.push_back(Range{index, kNever});
  if (bench.data_request[port] == 2 && !ranges.empty() && ranges.back().stop == kNever) ranges.back().stop = index;
  bench.data_request[port] = 0;
  return source_word(port, index);
}

void tb_source_corrupt(int port, long long index) {
  auto& inverted = bench.inverted[size_t(port)];
  if (inverted.empty() || inverted.back() < index) inverted.push_back(index);
}

void tb_source_data(int port) {
  bench.data_request[port] = 1;
}

void tb_source_zero(int port) {
  bench.data_request[port] = 2;
}

void tb_restart_pins() {
  for (auto& outputs : bench.outputs) outputs.clear();
  bench.first_nonzero_ps = -1;
}

void tb_sink_sample(int port, long long time_ps, unsigned word, int armed) {
  if (!armed) return;
  bench.outputs[port].push_back(Output{time_ps, word});
  if (word != 0 && bench.first_nonzero_ps < 0 && time_ps > bench.nonzero_after_ps) bench.first_nonzero_ps = time_ps;
}

long long tb_first_nonzero_ps() {
  return bench.first_nonzero_ps;
}

int tb_check(int equal_arrival) {
  try {
    return check(equal_arrival);
  } catch (const std::exception& e) {
    std::printf("FAIL: model: %s\n", e.what());
    return 1;
  }
}

long long tb_model_output_saturations(int port) {
  return (long long)bench.model_output_saturations[size_t(port)];
}

long long tb_model_coef_saturations() {
  return (long long)bench.model_coef_saturations;
}

long long tb_model_coef_saturations_at(int boundary) {
  if (boundary < 0 || size_t(boundary) >= bench.model_coef_counts.size()) return -1;
  return (long long)bench.model_coef_counts[size_t(boundary)];
}

long long tb_compared_with_data(int port) {
  return (long long)bench.compared_with_data[size_t(port)];
}

}
