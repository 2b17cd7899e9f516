// ============================================================================
// tb_coef_top.cpp  Coefficient domain smoke test against the model
// ============================================================================

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <string>

#include "Vcoef_top.h"
#include "fce_model.h"
#include "verilated.h"

namespace {

constexpr int kCyclesPerUpdate = 750;
constexpr int kCycleLimit      = 600;

// ============================================================================
// Profiles
// ============================================================================

fce::ProfileBank single_tap_profile() {
  fce::ProfileBank bank;
  fce::set_amplitude(bank, 0, 65536);
  fce::set_doppler(bank, 0, fce::doppler_increment(1000.0));
  for (int r = 0; r < 4; ++r) {
    fce::set_rrx(bank, r, r, fce::Coef{65536, 0});
    fce::set_rtx(bank, r, r, fce::Coef{65536, 0});
  }
  fce::set_seed(bank, 0x0123456789ABCDEFull);
  return bank;
}

// Six taps with full-width Doppler words, dense complex matrices and
// amplitudes up to the top of the range, so every clamp of the product can
// occur. A zero seed checks the C0 replacement.
fce::ProfileBank dense_profile() {
  fce::ProfileBank bank;
  const uint32_t amplitude[6] = {65536, 0x3FFFF, 20000, 0x20000, 150000, 1};
  const uint32_t doppler[6]   = {fce::doppler_increment(1000.0), 0x3FFFFFF, 0, 12345,
                                 fce::doppler_increment(333.3), 1};
  for (int l = 0; l < 6; ++l) {
    fce::set_amplitude(bank, l, amplitude[l]);
    fce::set_doppler(bank, l, doppler[l]);
  }

  uint64_t state = 0x5DEECE66Dull;
  auto draw = [&state]() {
    state = fce::xorshift64(state);
    return int32_t(state >> 40) % 131072;
  };
  for (int r = 0; r < 4; ++r) {
    for (int c = 0; c < 4; ++c) {
      fce::set_rrx(bank, r, c, fce::Coef{draw(), draw()});
      fce::set_rtx(bank, r, c, fce::Coef{draw(), draw()});
    }
  }
  fce::set_rrx(bank, 0, 0, fce::Coef{131071, -131072});
  fce::set_rtx(bank, 3, 3, fce::Coef{-131072, 131071});

  // Line of sight on every tap, increments of both signs up to the largest,
  // and full-scale entries so that the joined sum clamps
  const int32_t increment[6] = {fce::los_increment(500.0), fce::los_increment(-1000.0), 0,
                                (1 << 26) - 1, -(1 << 26) + 1, 1};
  for (int l = 0; l < 6; ++l) {
    fce::set_los_increment(bank, l, increment[l]);
    for (int r = 0; r < 4; ++r)
      for (int t = 0; t < 4; ++t) fce::set_los(bank, l, r, t, fce::Coef{draw(), draw()});
  }
  fce::set_los(bank, 0, 0, 0, fce::Coef{131071, 131071});
  fce::set_los(bank, 3, 2, 1, fce::Coef{-131072, -131072});
  fce::set_seed(bank, 0);
  return bank;
}

// ============================================================================
// Bench
// ============================================================================

struct Entry {
  int32_t h_re, h_im, slope_re, slope_im;
};

bool operator==(const Entry& a, const Entry& b) {
  return a.h_re == b.h_re && a.h_im == b.h_im && a.slope_re == b.slope_re && a.slope_im == b.slope_im;
}

int32_t field(const VlWide<3>& word, int low, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; ++b) {
    const int bit = low + b;
    value |= uint64_t((word[bit / 32] >> (bit % 32)) & 1u) << b;
  }
  return fce::sign_extend(uint32_t(value), width);
}

struct Bench {
  std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  std::unique_ptr<Vcoef_top> top{new Vcoef_top{context.get()}};
  std::array<fce::ProfileBank, 2> banks{};
  std::array<std::array<Entry, 128>, 2> memory{};
  std::array<int, 2> writes{};
  uint64_t cycle = 0;

  void tick() {
    const uint32_t read_address = top->pm_rd_addr;
    const uint32_t los_address = top->lm_rd_addr;
    const bool write = top->cm_wr_en;
    const uint32_t write_address = top->cm_wr_addr;
    const VlWide<3> data = top->cm_wr_data;

    top->clk = 1;
    top->eval();
    if (write) {
      const int half = (write_address >> 7) & 1;
      memory[half][write_address & 127] =
          Entry{field(data, 59, 17), field(data, 42, 17), field(data, 21, 21), field(data, 0, 21)};
      ++writes[half];
    }
    top->pm_rd_data = banks[(read_address >> 8) & 1].word[read_address & 255];
    top->lm_rd_data = banks[(los_address >> 8) & 1].word[fce::kLosWord + (los_address & 255)] & 0x3FFFF;
    top->clk = 0;
    top->eval();
    ++cycle;
  }
};

struct Failures {
  int count = 0;
  void fail(const char* format, uint32_t k, int e, long a, long b) {
    if (count++ < 20) {
      std::printf("FAIL update %u coefficient %d: ", k, e);
      std::printf(format, a, b);
      std::printf("\n");
    }
  }
};

}  // namespace

// ============================================================================
// Scenario
// ============================================================================

int main(int argc, char** argv) {
  std::string tables = "rtl/tables";
  for (int i = 1; i < argc; ++i) {
    const std::string arg = argv[i];
    if (arg.rfind("--tables=", 0) == 0) tables = arg.substr(9);
  }

  Bench bench;
  fce::ChannelModel model(tables);
  Failures failures;

  // Power-up: restart from boundary 0 and a switch accepted at 26. A
  // coefficient reset inside update 52 loses its completion, so the datapath
  // restarts at 53. A reset after the completion of update 64 makes the normal
  // request 65 go unanswered, and the datapath restarts at 66.
  const uint32_t last_update   = 84;
  const uint32_t switch_accept = 26;
  struct Reset { uint32_t update; int cycle; uint32_t withheld; };
  const Reset resets[] = {{52, 200, 52}, {64, 700, 65}};

  bench.banks[0] = single_tap_profile();
  model.write_bank(0, bench.banks[0]);

  auto& top = *bench.top;
  top.rst = 1;
  for (int i = 0; i < 8; ++i) bench.tick();
  top.rst = 0;
  for (int i = 0; i < 8; ++i) bench.tick();

  std::map<uint32_t, std::array<Entry, 96>> rtl_sets;
  std::map<uint32_t, bool> bridge_set;
  uint32_t prepare_at = 0;
  int prepare_bank = 0;
  int active_bank = 0;
  std::map<uint32_t, bool> skipped;
  uint32_t first_start = fce::kSwitchLead;
  uint64_t worst = 0;
  uint64_t saturation_base_rtl = 0;
  uint64_t saturation_base_model = 0;
  uint64_t preparing_cycles = 0;
  uint64_t preparing_longest = 0;

  for (uint32_t k = 0; k <= last_update; ++k) {
    // Host and datapath decisions at boundary k
    if (k == switch_accept) {
      bench.banks[1] = dense_profile();
      model.write_bank(1, bench.banks[1]);
      model.accept_switch(k);
      prepare_at = k;
      prepare_bank = 1 - active_bank;
    }
    for (const Reset& reset : resets) {
      if (k != reset.withheld + 1) continue;
      model.overrun(k);
      prepare_at = k;
      prepare_bank = active_bank;
      for (uint32_t index = k; index < k + fce::kSwitchLead; ++index) skipped[index] = true;
    }
    if (k == prepare_at + fce::kSwitchLead) active_bank = prepare_bank;

    uint8_t command = 0;
    if (k == prepare_at) command = 1;
    if (k == prepare_at + fce::kSwitchLead - 2) command = 2;

    if (command == 2) {
      bridge_set[k + 1] = true;
      saturation_base_rtl = top.saturation_count;
      saturation_base_model = model.coef_saturations();
    }
    if (k == resets[0].update && top.saturation_count != model.coef_saturations())
      failures.fail("saturations %ld before the reset, model %ld", k, -1, long(top.saturation_count),
                    long(model.coef_saturations()));

    // Model boundary k
    for (int t = 0; t < fce::kSamplesPerUpdate; ++t)
      model.step(std::array<fce::Sample, 4>{}, std::array<bool, 4>{});

    // Request k
    top.req_index = k;
    top.req_cmd = command;
    top.req_bank = prepare_bank;
    bench.tick();
    top.req_toggle = !top.req_toggle;
    const int half = (k + 1) & 1;
    bench.writes[half] = 0;
    const uint8_t done_before = top.done_toggle;
    uint64_t done_cycle = 0;
    uint32_t done_index = 0;
    bool withheld = false;
    for (int c = 1; c < kCyclesPerUpdate; ++c) {
      for (const Reset& reset : resets) {
        if (k == reset.update && c == reset.cycle) top.rst = 1;
        if (k == reset.update && c == reset.cycle + 8) top.rst = 0;
        if (k == reset.withheld) withheld = true;
      }
      bench.tick();
      preparing_cycles = top.preparing ? preparing_cycles + 1 : 0;
      preparing_longest = std::max(preparing_longest, preparing_cycles);
      if (!done_cycle && top.done_toggle != done_before) {
        done_cycle = c;
        done_index = top.done_index;
      }
    }

    if (withheld) {
      if (done_cycle) failures.fail("completion %ld of a withheld update (%ld)", k, -1, long(done_cycle), 0);
      continue;
    }
    if (!done_cycle) {
      failures.fail("no completion (%ld, %ld)", k, -1, 0, 0);
      continue;
    }
    if (done_index != k) failures.fail("done_index %ld, expected %ld", k, -1, long(done_index), long(k));
    if (done_cycle > worst) worst = done_cycle;
    if (bench.writes[half] != 96) failures.fail("%ld set writes, expected %ld", k, -1, bench.writes[half], 96);

    // Set k+1 against the model
    std::array<Entry, 96> set{};
    for (int e = 0; e < 96; ++e) set[e] = bench.memory[half][e];
    rtl_sets[k + 1] = set;

    const fce::CoefSet* expected = model.set(k + 1);
    if (!expected) {
      failures.fail("model has no set (%ld, %ld)", k, -1, 0, 0);
      continue;
    }
    if (!skipped.count(k + 1)) {
      for (int e = 0; e < 96; ++e) {
        const Entry want{expected->h[e].re, expected->h[e].im, expected->slope[e].re, expected->slope[e].im};
        if (set[e].h_re != want.h_re) failures.fail("h re %ld, model %ld", k, e, set[e].h_re, want.h_re);
        if (set[e].h_im != want.h_im) failures.fail("h im %ld, model %ld", k, e, set[e].h_im, want.h_im);
        if (set[e].slope_re != want.slope_re)
          failures.fail("slope re %ld, model %ld", k, e, set[e].slope_re, want.slope_re);
        if (set[e].slope_im != want.slope_im)
          failures.fail("slope im %ld, model %ld", k, e, set[e].slope_im, want.slope_im);
      }
    }

    // Sets before the first bridge are zero
    if (k + 1 < first_start) {
      for (int e = 0; e < 96; ++e)
        if (!(set[e] == Entry{0, 0, 0, 0})) failures.fail("nonzero set before the first switch (%ld, %ld)", k, e, 0, 0);
    }
  }

  const uint64_t saturation_end = top.saturation_count;

  // A switch without a prepared profile gets no completion, the next request does
  for (uint32_t k = last_update + 1; k <= last_update + 2; ++k) {
    top.req_index = k;
    top.req_cmd = (k == last_update + 1) ? 2 : 0;
    bench.tick();
    top.req_toggle = !top.req_toggle;
    const uint8_t done_before = top.done_toggle;
    bool done = false;
    for (int c = 1; c < kCyclesPerUpdate; ++c) {
      bench.tick();
      done = done || top.done_toggle != done_before;
    }
    if (done != (k == last_update + 2))
      failures.fail("completion %ld for an unprepared switch test, expected %ld", k, -1, done, k == last_update + 2);
  }

  // Slope of every set from the next set's H, except at a bridge
  int slope_checks = 0;
  for (const auto& [index, set] : rtl_sets) {
    const auto next = rtl_sets.find(index + 1);
    if (next == rtl_sets.end() || bridge_set.count(index)) continue;
    for (int e = 0; e < 96; ++e) {
      const int32_t re = fce::slope(set[e].h_re, next->second[e].h_re);
      const int32_t im = fce::slope(set[e].h_im, next->second[e].h_im);
      if (re != set[e].slope_re) failures.fail("slope %ld, from H %ld (re)", index, e, set[e].slope_re, re);
      if (im != set[e].slope_im) failures.fail("slope %ld, from H %ld (im)", index, e, set[e].slope_im, im);
      ++slope_checks;
    }
  }

  // Bridges carry the slope of the set before
  for (const auto& [index, flag] : bridge_set) {
    const auto set = rtl_sets.find(index);
    const auto before = rtl_sets.find(index - 1);
    if (!flag || set == rtl_sets.end() || before == rtl_sets.end()) continue;
    for (int e = 0; e < 96; ++e)
      if (set->second[e].slope_re != before->second[e].slope_re || set->second[e].slope_im != before->second[e].slope_im)
        failures.fail("bridge slope %ld, set before %ld", index, e, set->second[e].slope_re, before->second[e].slope_re);
  }

  // Counters
  const uint64_t rtl_saturations = saturation_end - saturation_base_rtl;
  const uint64_t model_saturations = model.coef_saturations() - saturation_base_model;
  if (rtl_saturations != model_saturations)
    failures.fail("saturations %ld, model %ld", last_update, -1, long(rtl_saturations), long(model_saturations));
  if (rtl_saturations == 0) failures.fail("no saturation exercised (%ld, %ld)", last_update, -1, 0, 0);
  if (top.max_cycles > kCycleLimit) failures.fail("max_cycles %ld over %ld", last_update, -1, top.max_cycles, kCycleLimit);
  const long preparation_limit = (fce::kSwitchLead - 2) * kCyclesPerUpdate - 8;
  if (preparing_longest == 0 || long(preparing_longest) > preparation_limit)
    failures.fail("preparation took %ld cycles, limit %ld", last_update, -1, long(preparing_longest), preparation_limit);

  std::printf("updates %u, slope checks %d, saturations %lu (model %lu)\n", last_update + 1, slope_checks,
              (unsigned long)rtl_saturations, (unsigned long)model_saturations);
  std::printf("max_cycles %u (request event to completion flip), bench %lu (toggle to flip)\n",
              unsigned(top.max_cycles), (unsigned long)worst);
  std::printf("preparation %lu cycles\n", (unsigned long)preparing_longest);
  if (failures.count) {
    std::printf("FAILED, %d mismatches\n", failures.count);
    return 1;
  }
  std::printf("PASSED\n");
  return 0;
}
